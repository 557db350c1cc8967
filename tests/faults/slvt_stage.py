#!/usr/bin/env python3
# Fault: a stage over the SLVT ceiling

import re

from damage import components, edit


# Make every LVT cell of the clock tree stage's DEF an SLVT cell
def swap(text):
    pattern = re.compile(r"(- \S+ \S+)_ASAP7_75t_L ")
    return components(text, lambda body: pattern.subn(r"\1_ASAP7_75t_SL ", body))


edit("build/def/cts.def", swap, "LVT cells made SLVT")
