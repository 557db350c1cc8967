#!/usr/bin/env python3
# Fault: clk port registers spread beyond their limit

import re

from damage import edit


# Raise the latest clk arrival at the port registers to 40 ps past their mean
def spread(text):
    pattern = re.compile(r"^(report: clock clk port_registers \d+ insertion min \S+ mean (\S+) max )\S+( ps)$", re.M)
    return pattern.subn(lambda match: f"{match.group(1)}{float(match.group(2)) + 40.0:.1f}{match.group(3)}", text)


edit("build/reports/final_timing.rpt", spread, "clk port register arrival spread by 40 ps")
