#!/usr/bin/env python3
"""Clock insertion at the registers and the port registers' mean and skew, from a sign-off run.

Reads the run's report.json (its clocks check, for the port registers' mean arrival and skew) and
the functional mode's timing folders of each corner (each register's clock arrival), and prints the
tables of the integration notes and the specification."""

import argparse
import json
import pathlib
import re
import statistics
import sys

CORNERS = ["SS", "TT", "FF"]
CLOCKS = ["clk", "axi_clk"]
NEIGHBOUR_WINDOW_PS = 30.0


def fail(message):
    print(f"clock_figures: FAIL: {message}")
    sys.exit(1)


def arrivals(tsv, clock):
    values = []
    for line in tsv.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "sink" and fields[1] == clock:
            values.append(float(fields[3]) * 1000.0)
    if not values:
        fail(f"{tsv} has no register of {clock}")
    return values


def port_registers(report, corner, clock):
    items = {item["name"]: item for item in report["checks"]["clocks"]["items"]}
    name = f"port_skew/func/{corner}/{clock}"
    if name not in items:
        fail(f"the clocks check has no item {name}")
    text = items[name]["text"]
    match = re.match(r"([\d.]+) ns .* mean ([\d.]+); \d+ of (\d+) port registers", text)
    if not match:
        fail(f"unread item {name}: {text}")
    return float(match.group(2)) * 1000.0, float(match.group(1)) * 1000.0, int(match.group(3))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run", help="output folder of a whole sign-off run")
    args = parser.parse_args()

    run = pathlib.Path(args.run)
    report = json.loads((run / "report.json").read_text())
    rows = []
    for corner in CORNERS:
        tsv = run / "timing" / "func" / corner / "sta.tsv"
        if not tsv.is_file():
            fail(f"no {tsv}")
        row = {"corner": corner}
        for clock in CLOCKS:
            values = arrivals(tsv, clock)
            mean, skew, count = port_registers(report, corner, clock)
            row[clock] = (min(values), statistics.fmean(values), max(values), len(values), mean, skew, count)
        rows.append(row)

    print(f"clock_figures: {run}")
    print("Insertion at the registers, min / mean / max (ps)")
    for row in rows:
        print(f"  {row['corner']}  " + "  ".join(
            f"{clock} {row[clock][0]:.1f} / {row[clock][1]:.1f} / {row[clock][2]:.1f} ({row[clock][3]} registers)"
            for clock in CLOCKS))
    print(f"Port registers' mean arrival, allowed neighbour insertion (mean +- {NEIGHBOUR_WINDOW_PS:.0f} ps) and port skew")
    for row in rows:
        print(f"  {row['corner']}  " + "  ".join(
            f"{clock} {row[clock][4]:.1f} ps, {row[clock][4] - NEIGHBOUR_WINDOW_PS:.0f} to "
            f"{row[clock][4] + NEIGHBOUR_WINDOW_PS:.0f} ps, skew {row[clock][5]:.1f} ps ({row[clock][6]} port registers)"
            for clock in CLOCKS))
    return 0


if __name__ == "__main__":
    sys.exit(main())
