#!/usr/bin/env python3
"""Vt mix of a netlist or DEF."""

import argparse
import re
import sys

# The specification's ceiling on SLVT cells, after every stage
SLVT_LIMIT_PCT = 28.0

SUFFIX = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")
NAMES = {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM"}
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
VERILOG_CELL = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$\[\]\.]*)\s*\(")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg", "endmodule"}


def masters_of_def(path):
    """Yield the master of every component of a DEF."""
    with open(path) as handle:
        inside = False
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                return
            if inside:
                words = line.split()
                if len(words) >= 3 and words[0] == "-":
                    yield words[2]
    raise SystemExit(f"vt_mix: {path} has no COMPONENTS section")


def masters_of_verilog(path):
    """Yield the master of every cell instance of a flat netlist."""
    found = False
    with open(path) as handle:
        for line in handle:
            match = VERILOG_CELL.match(line)
            if match and match.group(1) not in KEYWORDS:
                found = True
                yield match.group(1)
    if not found:
        raise SystemExit(f"vt_mix: {path} holds no cell instances")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--stage", required=True)
    parser.add_argument("design", help="flat Verilog netlist or DEF")
    args = parser.parse_args()

    reader = masters_of_def if args.design.endswith(".def") else masters_of_verilog
    counts = {name: 0 for name in NAMES.values()}
    other = 0
    for master in reader(args.design):
        if PHYSICAL.match(master):
            continue
        match = SUFFIX.search(master)
        if match:
            counts[NAMES[match.group(1)]] += 1
        elif not master.startswith("fake"):
            other += 1
    total = sum(counts.values())
    if total == 0:
        raise SystemExit(f"vt_mix: no standard cells in {args.design}")
    if other:
        raise SystemExit(f"vt_mix: {other} cells of {args.design} have no known Vt")

    shares = {name: 100.0 * count / total for name, count in counts.items()}
    print(f"vt_mix: {args.stage}: {total} cells, " + ", ".join(
        f"{name} {counts[name]} ({shares[name]:.1f}%)" for name in ("RVT", "LVT", "SLVT")))
    if shares["SLVT"] > SLVT_LIMIT_PCT:
        print(f"vt_mix: {args.stage}: FAIL, SLVT {shares['SLVT']:.1f}% is over {SLVT_LIMIT_PCT:.0f}%")
        return 1
    print(f"vt_mix: {args.stage}: PASS, SLVT at or below {SLVT_LIMIT_PCT:.0f}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
