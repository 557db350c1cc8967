#!/usr/bin/env python3
# Fault: two ID version bits on one tie cell

import re
import sys

from damage import edit


# Move the read gate input of version bit 1 onto the tie cell of bit 0
def share(text):
    nets = {}
    for bit in (0, 1):
        match = re.search(rf"TIE(?:HI|LO)x1_ASAP7_75t_\w+ \\slave\.u_id_version\.g_bit\[{bit}\]\.\w+\.tie\s+\(\.[HL]\(([^)]*?)\s*\)\)", text)
        if not match:
            return text, 0
        nets[bit] = match.group(1).strip()
    pattern = re.compile(rf"(\.(?!H\(|L\()\w+\(){re.escape(nets[1])}(\s*\))")
    return pattern.subn(lambda match: match.group(1) + nets[0] + " " + match.group(2).strip(), text)


edit(sys.argv[1] if len(sys.argv) > 1 else "build/flow/results/asap7/dds/base/6_final.v", share,
     "read gate of ID version bit 1 moved onto bit 0's tie cell")
