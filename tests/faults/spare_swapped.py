#!/usr/bin/env python3
# Fault: a spare gate taken to another flavour

import re
import sys

from damage import components, edit


# Make the first SLVT spare gate of the final DEF an RVT gate, as a Vt swap that took spares would
def swap(text):
    pattern = re.compile(r"(- spare_\d+_\w+ \w+)_ASAP7_75t_SL ")
    return components(text, lambda body: pattern.subn(r"\1_ASAP7_75t_R ", body, count=1))


edit(sys.argv[1] if len(sys.argv) > 1 else "build/def/final.def", swap, "one SLVT spare gate made RVT")
