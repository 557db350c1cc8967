#!/usr/bin/env python3
# Fault: the spares of the south-west region removed

import re
import sys

from damage import edit, die_area


# Remove every spare cell of the south-west ninth of the die, with its power and signal connections
def remove(text):
    x0, y0, x1, y1 = die_area(text)
    start = text.index("\nCOMPONENTS ")
    end = text.index("\nEND COMPONENTS", start)
    placed = re.compile(r"^\s*- (spare_\S+) \S+ \+ \S+ \( (\d+) (\d+) \).*?;\n", re.M | re.S)
    names = set()

    def drop(match):
        if int(match.group(2)) < x0 + (x1 - x0) / 3 and int(match.group(3)) < y0 + (y1 - y0) / 3:
            names.add(match.group(1))
            return ""
        return match.group(0)

    body = placed.sub(drop, text[start:end])
    if not names:
        return text, 0
    total = int(re.match(r"\nCOMPONENTS (\d+) ;", body).group(1))
    body = re.sub(r"\nCOMPONENTS \d+ ;", f"\nCOMPONENTS {total - len(names)} ;", body, count=1)
    rest = re.sub(r"\( (spare_\S+) \S+ \)", lambda m: "" if m.group(1) in names else m.group(0), text[end:])
    return text[:start] + body + rest, len(names)


edit(sys.argv[1] if len(sys.argv) > 1 else "build/eco/dds_vt.def", remove, "south-west spare cells removed")
