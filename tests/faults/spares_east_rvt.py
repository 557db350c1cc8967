#!/usr/bin/env python3
# Fault: the east spares RVT only

import re
import sys

from damage import components, edit, die_area


# Make every LVT and SLVT spare cell in the east third of the die RVT
def to_rvt(text):
    x0, _y0, x1, _y1 = die_area(text)
    east = x0 + 2 * (x1 - x0) / 3
    pattern = re.compile(r"^(\s*- spare_\S+ \S+)_ASAP7_75t_(L|SL)( \+ \S+ \( (\d+) \d+ \))", re.M)
    count = [0]

    def swap(match):
        if int(match.group(4)) < east:
            return match.group(0)
        count[0] += 1
        return f"{match.group(1)}_ASAP7_75t_R{match.group(3)}"

    def change(body):
        return pattern.sub(swap, body), count[0]

    return components(text, change)


edit(sys.argv[1] if len(sys.argv) > 1 else "build/eco/dds_vt.def", to_rvt, "east spare cells made RVT")
