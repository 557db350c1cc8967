#!/usr/bin/env python3
# Fault: one gate of the final netlist changed

import re
import sys

from damage import edit


# Make the buffer that drives out_valid an inverter
def change(text):
    pattern = re.compile(r"^ BUF(x\d+)_ASAP7_75t_(\w+) (\S+ \(\.A\(\S+\),\s+\.Y\(out_valid\)\);)", re.M)
    return pattern.subn(r" INV\1_ASAP7_75t_\2 \3", text, count=1)


edit(sys.argv[1] if len(sys.argv) > 1 else "build/flow/results/asap7/dds/base/6_final.v", change, "the out_valid buffer made an inverter")
