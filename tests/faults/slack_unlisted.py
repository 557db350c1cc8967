#!/usr/bin/env python3
# Fault: negative setup slack that the pending list does not hold

import re
import sys

from damage import edit


# Set the slow corner's worst setup slack to -12 ps
def cut(text):
    pattern = re.compile(r"^report: slow max worst slack\s+\S+ ps, total negative slack\s+\S+ ps$", re.M)
    return pattern.subn("report: slow max worst slack    -12.0 ps, total negative slack     -96.0 ps", text)


edit(sys.argv[1] if len(sys.argv) > 1 else "build/reports/final_timing.rpt", cut, "setup slack set to -12 ps")
