#!/usr/bin/env python3
# Fault: one scan flop out of shift mode

import re
import sys

from damage import edit


# Tie the scan enable of the activation writer's act_ready flop low, which breaks its chain in shift
def tie(text):
    pattern = re.compile(r"(SDFHx1_ASAP7_75t_\w+ \\act_writer\.act_ready\$_DFF_P_ .*?\.SE\()[^)]*\)", re.S)
    return pattern.subn(r"\g<1>1'b0)", text, count=1)


edit(sys.argv[1] if len(sys.argv) > 1 else "build/flow/results/asap7/dds/base/6_final.v", tie, "scan enable of one flop tied low")
