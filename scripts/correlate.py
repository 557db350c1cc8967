#!/usr/bin/env python3
"""Flow and sign-off slack on sign-off's worst endpoints."""

import argparse
import pathlib
import re
import statistics
import sys

# Mode, sign-off corner, flow corner and side of each table
TABLES = (
    ("func", "SS", "slow", "max"),
    ("func", "FF", "fast", "min"),
    ("shift", "SS", "slow", "max"),
    ("shift", "FF", "fast", "min"),
)
CHECKS = {"max": "setup", "min": "hold"}
NUMBER = r"-?\d+(?:\.\d+)?"


class InputError(Exception):
    pass


def read_flow(path):
    """Slack (ps) of each endpoint in a report_checks -format end listing."""
    if not path.is_file():
        raise InputError(f"{path} is missing")
    slacks = {}
    groups = 0
    for number, line in enumerate(path.read_text(errors="replace").splitlines(), 1):
        text = line.strip()
        if not text or set(text) == {"-"} or re.fullmatch(r"Required\s+Actual|Endpoint\s+Delay\s+Delay\s+Slack", text):
            continue
        if re.fullmatch(r"(max|min)_delay/(setup|hold) group \S+", text):
            groups += 1
            continue
        match = re.fullmatch(rf"(\S+) \(\S+\)\s+({NUMBER})\s+({NUMBER})\s+({NUMBER}) \((MET|VIOLATED)\)", text)
        if not match:
            raise InputError(f"{path}:{number}: line not understood: {text}")
        endpoint, slack = match.group(1), float(match.group(4))
        slacks[endpoint] = min(slack, slacks.get(endpoint, slack))
    if not groups or not slacks:
        raise InputError(f"{path} lists no endpoints")
    return slacks


def read_signoff(path, side):
    """Sign-off's (slack in ps, endpoint, startpoint, role) on one side, worst first."""
    if not path.is_file():
        raise InputError(f"{path} is missing")
    rows = []
    ended = False
    for number, line in enumerate(path.read_text(errors="replace").splitlines(), 1):
        fields = line.split("\t")
        if fields[0] == "end":
            ended = True
        if fields[0] != "slack":
            continue
        if len(fields) != 7 or fields[1] not in CHECKS or fields[3] not in ("0", "1") \
                or not re.fullmatch(NUMBER, fields[4]):
            raise InputError(f"{path}:{number}: slack line not understood: {line}")
        if fields[1] == side:
            rows.append((float(fields[4]) * 1000.0, fields[5], fields[6], fields[2]))
    if not ended:
        raise InputError(f"{path} stops before its end line")
    if not rows:
        raise InputError(f"{path} has no {side} slack")
    return sorted(rows)


def table(flow_path, signoff_path, side, count):
    """Rows of one table and its gaps (flow minus sign-off, ps)."""
    flow = read_flow(flow_path)
    rows = []
    for slack, endpoint, startpoint, role in read_signoff(signoff_path, side)[:count]:
        if endpoint not in flow:
            raise InputError(f"{flow_path} has no slack for {endpoint}, sign-off's {role} endpoint at {slack:.1f} ps")
        rows.append((endpoint, startpoint, role, flow[endpoint], slack, flow[endpoint] - slack))
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--flow", required=True, type=pathlib.Path,
                        help="folder of the flow's listings, MODE_CORNER.rpt (corner slow or fast)")
    parser.add_argument("--signoff", required=True, type=pathlib.Path,
                        help="sign-off's timing folder, with MODE/CORNER/sta.tsv")
    parser.add_argument("--count", type=int, default=20, help="endpoints in each table")
    parser.add_argument("--label", default="", help="name of the layout in the headings")
    arguments = parser.parse_args()

    print(f"correlate: {arguments.label} flow {arguments.flow}, sign-off {arguments.signoff}")
    summary = []
    try:
        for mode, signoff_corner, flow_corner, side in TABLES:
            check = CHECKS[side]
            print(f"correlate: reading {mode} {signoff_corner} {check}")
            rows = table(arguments.flow / f"{mode}_{flow_corner}.rpt",
                         arguments.signoff / mode / signoff_corner / "sta.tsv", side, arguments.count)
            print(f"\n{arguments.label} {mode} {check} at {signoff_corner}, worst {len(rows)} endpoints at sign-off (ps)")
            print(f"{'#':>3} {'flow':>8} {'sign-off':>8} {'gap':>6}  endpoint <- startpoint")
            for rank, (endpoint, startpoint, role, flow, signoff, gap) in enumerate(rows, 1):
                print(f"{rank:>3} {flow:8.1f} {signoff:8.1f} {gap:+6.1f}  {endpoint} <- {startpoint}"
                      + ("" if role == check else f" ({role})"))
            gaps = [row[5] for row in rows]
            summary.append((mode, check, signoff_corner, len(rows), min(row[3] for row in rows),
                            min(row[4] for row in rows), statistics.mean(gaps), min(gaps), max(gaps)))
    except InputError as error:
        print(f"correlate: FAIL: {error}")
        return 1

    print(f"\n{arguments.label} summary (ps; gap is flow minus sign-off, above 0 where the flow is optimistic)")
    print(f"{'mode':<6} {'check':<6} {'corner':<6} {'paths':>5} {'flow worst':>10} {'sign-off worst':>14} "
          f"{'mean gap':>8} {'min gap':>7} {'max gap':>7}")
    for mode, check, corner, paths, flow, signoff, mean, low, high in summary:
        print(f"{mode:<6} {check:<6} {corner:<6} {paths:>5} {flow:10.1f} {signoff:14.1f} {mean:+8.2f} {low:+7.2f} {high:+7.2f}")
    print("correlate: done")
    return 0


if __name__ == "__main__":
    sys.exit(main())
