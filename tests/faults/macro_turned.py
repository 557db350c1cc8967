#!/usr/bin/env python3
# Fault: a bank turned in its row

import re

from damage import components, edit


# Mirror bank 11 of the south row, a plain bank, in the placed DEF
def turn(text):
    pattern = re.compile(r"(- bank_array\.g_bank\\\[11\\\]\.bank\.sram fakeregfile_128x64 \+ FIXED \( \d+ \d+ \)) N ;")
    return components(text, lambda body: pattern.subn(r"\1 FN ;", body))


edit("build/def/place.def", turn, "bank 11 mirrored")
