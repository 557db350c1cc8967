#!/usr/bin/env python3
"""Cell count by unit."""

import argparse
import collections
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg", "endmodule"}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="flat netlist whose cell names begin with the unit's instance path")
    parser.add_argument("--depth", type=int, default=1, help="levels of the path that name a unit")
    args = parser.parse_args()

    # Count standard cells under each instance path; macros are listed apart
    cells = collections.Counter()
    macros = collections.Counter()
    with open(args.netlist) as handle:
        for line in handle:
            match = INSTANCE.match(line)
            if not match or match.group(1) in KEYWORDS:
                continue
            master, name = match.groups()
            path = name.lstrip("\\").split(".")[:-1]
            unit = ".".join(path[: args.depth]) if path else "(top level)"
            unit = re.sub(r"\[\d+\]", "[*]", unit)
            if master.startswith("fake"):
                macros[unit] += 1
            else:
                cells[unit] += 1
    if not cells:
        raise SystemExit(f"cell_count: no cells in {args.netlist}")

    total = sum(cells.values())
    print(f"{'Unit':40s} {'Cells':>8s} {'Share':>7s} {'Macros':>7s}")
    for unit, count in cells.most_common():
        print(f"{unit:40s} {count:8d} {100.0 * count / total:6.1f}% {macros.get(unit, 0):7d}")
    print(f"{'Total':40s} {total:8d} {100.0:6.1f}% {sum(macros.values()):7d}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
