#!/usr/bin/env python3
# Fault: an ECO under the RVT floor

import re
import sys

from damage import components, edit


# Make two of every three RVT logic cells of the ECO's DEF LVT cells
def swap(text):
    pattern = re.compile(r"(- \S+ (?!TAPCELL|FILLER|DECAP)\S+)_ASAP7_75t_R ")
    seen = [0]

    def two_of_three(match):
        seen[0] += 1
        return f"{match.group(1)}_ASAP7_75t_L " if seen[0] % 3 else match.group(0)

    def change(body):
        damaged = pattern.sub(two_of_three, body)
        return damaged, seen[0] - seen[0] // 3

    return components(text, change)


edit(sys.argv[1] if len(sys.argv) > 1 else "build/eco/dds_vt.def", swap, "two thirds of the RVT cells made LVT")
