#!/usr/bin/env python3
# Fault: an east pin on the west edge

import re

from damage import edit, pin_entry


# Move out_valid from the east edge to the west edge of the placed DEF
def move(text):
    entry = pin_entry("out_valid")
    return entry.subn(lambda match: re.sub(r"\+ FIXED \( \d+ (\d+) \)", r"+ FIXED ( 42 \1 )", match.group(1)), text, count=1)


edit("build/def/place.def", move, "out_valid moved to the west edge")
