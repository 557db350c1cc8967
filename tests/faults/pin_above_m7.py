#!/usr/bin/env python3
# Fault: a signal pin on M8

from damage import edit, pin_entry


# Put out_valid's pin shape of the placed DEF on M8
def lift(text):
    entry = pin_entry("out_valid")
    return entry.subn(lambda match: match.group(1).replace("+ LAYER M4 ", "+ LAYER M8 "), text, count=1)


edit("build/def/place.def", lift, "out_valid lifted to M8")
