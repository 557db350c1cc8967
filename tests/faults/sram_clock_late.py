#!/usr/bin/env python3
# Fault: SRAM clock pin late against its driver registers

import re
import sys

from damage import edit


# Move the first slow-corner SRAM clock pin to 40 ps past its drivers' mean arrival
def late(text):
    pattern = re.compile(r"^(report: sram_clock slow \S+ arrival )\S+( drivers \d+ mean (\S+) ps)$", re.M)
    return pattern.subn(lambda match: f"{match.group(1)}{float(match.group(3)) + 40.0:.1f}{match.group(2)}", text, count=1)


edit(sys.argv[1] if len(sys.argv) > 1 else "build/reports/final_timing.rpt", late, "SRAM clock pin 40 ps late at the slow corner")
