#!/usr/bin/env python3
"""Vt mix of the recovery ECO against the specification's bounds."""

import argparse
import os
import sys

from vt_mix import NAMES, PHYSICAL, SLVT_LIMIT_PCT, SUFFIX, masters_of_def

# The specification's floor on RVT cells after the recovery ECO
RVT_FLOOR_PCT = 35.0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="DEF of the ECO")
    args = parser.parse_args()

    if not os.path.isfile(args.design):
        raise SystemExit(f"check_vt_recovery: FAIL, {args.design} is missing")
    print(f"check_vt_recovery: reading {args.design}")
    counts = {name: 0 for name in NAMES.values()}
    unknown = 0
    for master in masters_of_def(args.design):
        if PHYSICAL.match(master):
            continue
        match = SUFFIX.search(master)
        if match:
            counts[NAMES[match.group(1)]] += 1
        elif not master.startswith("fake"):
            unknown += 1
    total = sum(counts.values())
    if total == 0:
        raise SystemExit(f"check_vt_recovery: FAIL, no standard cells in {args.design}")
    if unknown:
        raise SystemExit(f"check_vt_recovery: FAIL, {unknown} cells of {args.design} have no known Vt")

    rvt = 100.0 * counts["RVT"] / total
    slvt = 100.0 * counts["SLVT"] / total
    print(f"check_vt_recovery: {total} cells, RVT {counts['RVT']} ({rvt:.1f}%), "
          f"LVT {counts['LVT']}, SLVT {counts['SLVT']} ({slvt:.1f}%)")
    failed = 0
    if rvt < RVT_FLOOR_PCT:
        print(f"check_vt_recovery: FAIL, RVT {rvt:.1f}% is under {RVT_FLOOR_PCT:.0f}%")
        failed += 1
    else:
        print(f"check_vt_recovery: pass, RVT at or above {RVT_FLOOR_PCT:.0f}%")
    if slvt > SLVT_LIMIT_PCT:
        print(f"check_vt_recovery: FAIL, SLVT {slvt:.1f}% is over {SLVT_LIMIT_PCT:.0f}%")
        failed += 1
    else:
        print(f"check_vt_recovery: pass, SLVT at or below {SLVT_LIMIT_PCT:.0f}%")
    print(f"check_vt_recovery: {2 - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
