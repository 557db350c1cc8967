#!/usr/bin/env python3
"""Flow gate on the last stage's report."""

import argparse
import pathlib
import re
import sys

NUMBER = r"(-?\d+(?:\.\d+)?)"
GRID_TOLERANCE_UM = 1e-3

# Items of the gate, each with the key that signoff/pending may list it under
ITEMS = {
    "flow_setup_slack": "setup slack at the slow corner, against its floor",
    "flow_hold_slack": "hold slack at the fast corner, against its floor",
    "flow_unconstrained": "constraint gaps found by check_setup (unconstrained endpoints among them)",
    "flow_sdc_unmatched": "constraint queries that match nothing",
    "flow_placement": "placement legality",
    "flow_macros": "macro legality (overlap, grid, die)",
    "flow_supply": "supply grid and supply pins",
    "flow_unrouted": "signal nets without wires",
    "flow_drc": "routing violations",
}


class ReportError(Exception):
    pass


def read_pending(path):
    """Rows of the pending list whose keys are the project's own."""
    rows = {}
    for line in path.read_text().splitlines():
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        key, _, reason = line.partition(" ")
        if ":" not in key:
            rows[key] = reason.strip()
    return rows


def read_report(path):
    """Lines of the report that the stage report marks as its own."""
    lines = [line[len("report: "):] for line in path.read_text(errors="replace").splitlines()
             if line.startswith("report: ")]
    if not lines:
        raise ReportError(f"{path} has no report lines")
    if lines[-1] != "end":
        raise ReportError(f"{path} stops before its end line")
    return lines


def one(lines, pattern, what):
    """The single line that matches a pattern, as its groups."""
    found = [match for match in (re.fullmatch(pattern, line) for line in lines) if match]
    if len(found) != 1:
        raise ReportError(f"the report has {len(found)} lines for {what}, not one")
    return found[0].groups()


def listed(lines, prefix):
    return [line[len(prefix):].strip() for line in lines if line.startswith(prefix)]


def unclocked_uses(lines):
    """Use of each register clock pin that no clock reaches, as pin: 'unused spare' or 'in use'."""
    uses = {}
    for line in listed(lines, "unclocked register pin:"):
        match = re.fullmatch(r"(\S+) (unused spare|in use)", line)
        if not match:
            raise ReportError(f"unparsed unclocked register pin line '{line}'")
        uses[match.group(1).replace("\\", "")] = match.group(2)
    return uses


def judge_unclocked(count, pins, uses):
    """Unclocked register pins of registers in use; those of unused spare flops pass."""
    pins = [pin.replace("\\", "") for pin in pins]
    if count != len(pins) or set(pins) != set(uses):
        raise ReportError(f"check_setup counts {count} unclocked register pins and lists {len(pins)}, "
                          f"the report sorts {len(uses)}")
    in_use = sorted(pin for pin in pins if uses[pin] != "unused spare")
    print(f"flow_gate: {count} unclocked register pins, {count - len(in_use)} of them on unused spare flops")
    return in_use


def judge(lines, floors):
    """Findings of each item, as key: list of messages. floors holds the least setup and hold slack (ps)."""
    findings = {key: [] for key in ITEMS}

    # Stage
    stage, = one(lines, r"(\S+), clock tree built \d", "the stage")
    print(f"flow_gate: report of stage {stage}")

    # Parasitics, which extraction refuses on a layout with shorts
    parasitics, = one(lines, r"parasitics (extracted|estimated)", "the parasitics")
    if parasitics != "extracted":
        findings["flow_drc"].append("extraction refused the layout: " + "; ".join(listed(lines, "extraction failed,")))
        print("flow_gate: note: slack below is on estimated wires")

    # Slack
    for corner, delay, key in (("slow", "max", "flow_setup_slack"), ("fast", "min", "flow_hold_slack")):
        worst, total = one(lines, rf"{corner}\s+{delay}\s+worst slack\s+{NUMBER} ps, total negative slack\s+{NUMBER} ps",
                           f"{delay} slack at the {corner} corner")
        floor = floors[delay]
        print(f"flow_gate: {corner} {delay}: worst slack {worst} ps (floor {floor:g} ps), total negative slack {total} ps")
        if float(worst) < floor:
            findings[key].append(f"worst slack {worst} ps under the floor of {floor:g} ps, total {total} ps")

    # Constraints
    count, = one(lines, r"unmatched queries (\d+)", "unmatched queries")
    queries = listed(lines, "unmatched query:")
    if int(count) != len(queries):
        raise ReportError(f"{count} unmatched queries counted, {len(queries)} listed")
    findings["flow_sdc_unmatched"] += [f"query {query}" for query in queries]
    count, = one(lines, r"check_setup lines (\d+)", "check_setup")
    setup = [line[len("check_setup: "):] for line in lines if line.startswith("check_setup: ")]
    if int(count) != len(setup):
        raise ReportError(f"{count} check_setup lines counted, {len(setup)} listed")
    sections = []
    for line in setup:
        if not line[:1].isspace():
            sections.append((line.strip().rstrip("."), []))
        elif sections:
            sections[-1][1].append(line.strip())
        else:
            raise ReportError(f"unparsed check_setup line '{line}'")
    unused, placed = one(lines, r"spare flops unused (\d+) of (\d+) placed", "the spare flops")
    print(f"flow_gate: {unused} unused spare flops, told by their tied inputs and open outputs, of {placed} placed")
    uses = unclocked_uses(lines)
    for header, items in sections:
        unclocked = re.search(r"There (?:are|is) (\d+) unclocked register/latch pins?", header)
        if unclocked:
            items = judge_unclocked(int(unclocked.group(1)), items, uses)
            uses = {}
            if not items:
                continue
            header = f"{len(items)} unclocked register pins of registers in use"
        findings["flow_unconstrained"].append(header + (f", such as {items[0]}" if items else ""))
    if uses:
        raise ReportError(f"{len(uses)} unclocked register pins listed that check_setup does not count")

    # Placement
    count, = one(lines, r"placement faults (.+)", "placement faults")
    if not count.isdigit():
        raise ReportError(f"placement check did not finish ({count})")
    if int(count):
        findings["flow_placement"].append(f"{count} placement faults")

    # Macros
    die = [float(value) for value in one(lines, rf"die {NUMBER} {NUMBER} {NUMBER} {NUMBER}", "the die")]
    step_x, origin_x, step_y = (float(value) for value in one(
        lines, rf"macro grid x {NUMBER} from {NUMBER}, y {NUMBER} from 0", "the macro grid"))
    count, = one(lines, r"macros (\d+)", "the macro count")
    macros = []
    for line in listed(lines, "macro "):
        if line.startswith("grid "):
            continue
        words = line.split()
        if len(words) != 8:
            raise ReportError(f"unparsed macro line '{line}'")
        name, master, status, orient = words[:4]
        box = [float(value) for value in words[4:]]
        macros.append((name, box))
        if status not in ("PLACED", "FIRM", "LOCKED", "FIXED", "COVER"):
            findings["flow_macros"].append(f"{name} is {status}")
        if box[0] < die[0] - GRID_TOLERANCE_UM or box[1] < die[1] - GRID_TOLERANCE_UM or \
                box[2] > die[2] + GRID_TOLERANCE_UM or box[3] > die[3] + GRID_TOLERANCE_UM:
            findings["flow_macros"].append(f"{name} lies outside the die")
        off_x = (box[0] - origin_x) / step_x
        off_y = box[1] / step_y
        if abs(off_x - round(off_x)) * step_x > GRID_TOLERANCE_UM or abs(off_y - round(off_y)) * step_y > GRID_TOLERANCE_UM:
            findings["flow_macros"].append(f"{name} at {box[0]:.3f}, {box[1]:.3f} is off the grid")
    if int(count) != len(macros):
        raise ReportError(f"{count} macros counted, {len(macros)} listed")
    for index, (name, box) in enumerate(macros):
        for other, other_box in macros[index + 1:]:
            if box[0] < other_box[2] - GRID_TOLERANCE_UM and other_box[0] < box[2] - GRID_TOLERANCE_UM and \
                    box[1] < other_box[3] - GRID_TOLERANCE_UM and other_box[1] < box[3] - GRID_TOLERANCE_UM:
                findings["flow_macros"].append(f"{name} overlaps {other}")
    print(f"flow_gate: {len(macros)} macros")

    # Supply
    supplies = [re.fullmatch(r"supply (\S+) unconnected shapes (.+)", line) for line in lines if line.startswith("supply ")]
    if not supplies or not all(supplies):
        raise ReportError("the supply grid lines are missing or unparsed")
    for match in supplies:
        net, count = match.groups()
        if not count.isdigit():
            raise ReportError(f"supply check of {net} did not finish ({count})")
        if int(count):
            findings["flow_supply"].append(f"{count} unconnected shapes on {net}")
    count, = one(lines, r"open supply pins (\d+)", "open supply pins")
    if int(count):
        findings["flow_supply"].append(f"{count} supply pins on no net, such as " + ", ".join(listed(lines, "open supply pin:")[:3]))

    # Wiring
    unrouted, nets = one(lines, r"unrouted nets (\d+) of (\d+)", "unrouted nets")
    if int(nets) == 0:
        raise ReportError("the report counts no signal nets")
    if int(unrouted):
        findings["flow_unrouted"].append(f"{unrouted} of {nets} nets, such as " + ", ".join(listed(lines, "unrouted net:")[:3]))
    count, = one(lines, r"routing violations (\d+)", "routing violations")
    if int(count):
        findings["flow_drc"].append(f"{count} violations")
    return findings


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", type=pathlib.Path, help="stage report of the last stage")
    parser.add_argument("--pending", type=pathlib.Path, default=pathlib.Path("signoff/pending"))
    parser.add_argument("--setup-floor", type=float, default=0.0, help="least setup slack at the slow corner (ps)")
    parser.add_argument("--hold-floor", type=float, default=0.0, help="least hold slack at the fast corner (ps)")
    args = parser.parse_args()

    try:
        if not args.report.is_file():
            raise ReportError(f"{args.report} is missing")
        if not args.pending.is_file():
            raise ReportError(f"{args.pending} is missing")
        pending = read_pending(args.pending)
        findings = judge(read_report(args.report), {"max": args.setup_floor, "min": args.hold_floor})
    except ReportError as error:
        print(f"flow_gate: FAIL: {error}")
        return 1

    failed = 0
    for key, what in ITEMS.items():
        items = findings[key]
        if not items:
            print(f"flow_gate: pass: {what}")
            if key in pending:
                print(f"flow_gate: note: the pending row {key} covers nothing that fails and should be removed")
            continue
        verdict = "waived" if key in pending else "FAIL"
        print(f"flow_gate: {verdict}: {what}, {len(items)} findings")
        for item in items[:10]:
            print(f"flow_gate:     {item}")
        if key in pending:
            print(f"flow_gate:     pending as {key}: {pending[key]}")
        else:
            failed += 1
    print(f"flow_gate: {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
