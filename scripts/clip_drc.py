#!/usr/bin/env python3
"""DRC markers in windows of the die that the sign-off DRC drawing does not reach.

The sign-off DRC check draws a fifth of the die's windows for a seed, and some windows are drawn by
no seed tried. For each such window this script clips the window's box, with a margin, out of the
layout's GDS, runs the flow's KLayout deck for the kit on the clip, and fails on any marker inside
the window of a rule that sign-off judges. With --unjudged-from, rules whose markers stand in the
violation list of a passing sign-off DRC drawing (one with 0 judged markers) are taken as rules that
sign-off does not judge: their markers are counted and printed, and do not fail.

It judges only the windows that it is given, and only what the deck flags in a clip: shapes beyond
the clip's margin are not seen.
"""

import argparse
import json
import pathlib
import subprocess
import sys
import time

import klayout.db as kdb
import klayout.rdb as krdb

from drc_cover import Grid, die_area

MARGIN_UM = 2.0  # the clip reaches this far past the judged window


def fail(message):
    print(f"clip_drc: FAIL: {message}")
    sys.exit(1)

def read_layout(gds):
    layout = kdb.Layout()
    layout.read(str(gds))
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{gds} has {len(tops)} top cells")
    return layout, tops[0]


def clip(layout, top, box, out):
    """Write a flat clip of the top cell's box to its own GDS."""
    dbu_box = kdb.DBox(*box).to_itype(layout.dbu)
    clipped = layout.cell(layout.clip(top.cell_index(), dbu_box))
    # Flat, so that each marker of the deck lies in the top cell: a report database keeps only one
    # placement of a cell that holds markers.
    clipped.flatten(-1, False)
    options = kdb.SaveLayoutOptions()
    options.select_cell(clipped.cell_index())
    layout.write(str(out), options)
    clipped.delete()
    check = kdb.Layout()
    check.read(str(out))
    if len(check.top_cells()) != 1 or len(list(check.each_cell())) != 1:
        fail(f"the clip {out} has {len(check.top_cells())} top cells and {len(list(check.each_cell()))} cells")
    check.top_cells()[0].name = top.name
    check.write(str(out))


def run_deck(deck, gds, report, log):
    command = ["klayout", "-b", "-r", str(deck), "-rd", f"in_gds={gds}", "-rd", f"report_file={report}"]
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0 or not report.is_file():
        fail(f"the deck stopped with exit {result.returncode} on {gds} (see {log})")


def markers(report):
    """(rule, box) of each marker in a KLayout report database of a flat layout, in um."""
    database = krdb.ReportDatabase("")
    database.load(str(report))
    found = []
    for item in database.each_item():
        rule = database.category_by_id(item.category_id()).name()
        cell = database.cell_by_id(item.cell_id())
        if cell is None or list(cell.each_reference()):
            fail(f"{report}: a marker of {rule} lies outside the top cell")
        boxes = []
        for value in item.each_value():
            if value.is_box():
                boxes.append(value.box())
            elif value.is_polygon():
                boxes.append(value.polygon().bbox())
            elif value.is_edge():
                boxes.append(value.edge().bbox())
            elif value.is_edge_pair():
                boxes.append(value.edge_pair().bbox())
            elif value.is_path():
                boxes.append(value.path().bbox())
        if not boxes:
            fail(f"{report}: a marker of {rule} has no shape")
        box = boxes[0]
        for other in boxes[1:]:
            box = box + other
        found.append((rule, (box.left, box.bottom, box.right, box.top)))
    return found


def unjudged_rules(runs):
    """Rules with markers in the violation lists of sign-off DRC drawings that passed with 0 judged markers."""
    rules = set()
    for run in map(pathlib.Path, runs):
        report, listing = run / "report.json", run / "drc" / "violations.txt"
        if not report.is_file() or not listing.is_file():
            fail(f"{run} holds no finished DRC drawing")
        checks = json.loads(report.read_text())["checks"]
        drc = checks.get("drc") if isinstance(checks, dict) else None
        if drc is None or drc["status"] != "pass" or drc["figures"]["drc_violations"]["value"] != 0:
            fail(f"{run}: the DRC drawing did not pass with 0 judged markers")
        for line in open(listing):
            fields = line.split()
            if len(fields) != 5:
                fail(f"{listing}: unread line '{line.strip()[:80]}'")
            rules.add(fields[0])
    return rules


def overlaps(a, b, slack=0.001):
    return a[0] <= b[2] + slack and a[2] >= b[0] - slack and a[1] <= b[3] + slack and a[3] >= b[1] - slack


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--def", dest="design", required=True, help="DEF of the layout, for the die")
    parser.add_argument("--gds", required=True, help="GDS of the layout")
    parser.add_argument("--deck", required=True, help="the flow's KLayout DRC deck for the kit")
    parser.add_argument("--windows", nargs="+", required=True, help="grid windows to judge, as COLUMN,ROW")
    parser.add_argument("--out", required=True, help="folder for the clips, reports and logs")
    parser.add_argument("--unjudged-from", nargs="+", default=[],
                        help="output folders of passing sign-off DRC drawings, whose listed rules are not judged")
    args = parser.parse_args()

    for path in (args.design, args.gds, args.deck):
        if not pathlib.Path(path).is_file():
            fail(f"no file {path}")
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    _, die = die_area(open(args.design).read())
    grid = Grid(die)
    windows = []
    for text in args.windows:
        try:
            column, row = (int(v) for v in text.split(","))
        except ValueError:
            fail(f"window '{text}' is not COLUMN,ROW")
        if not (0 <= column < grid.columns and 0 <= row < grid.rows):
            fail(f"window {text} lies outside the {grid.columns} x {grid.rows} grid")
        windows.append(grid.box((column, row)))

    unjudged = unjudged_rules(args.unjudged_from) if args.unjudged_from else set()
    if args.unjudged_from:
        print(f"clip_drc: {len(unjudged)} rules not judged, from the violation lists of {len(args.unjudged_from)} "
              f"passing sign-off drawings: {' '.join(sorted(unjudged))}")
    layout, top = read_layout(args.gds)
    failed = False
    for index, window in enumerate(windows):
        box = (window[0] - MARGIN_UM, window[1] - MARGIN_UM, window[2] + MARGIN_UM, window[3] + MARGIN_UM)
        clip_gds = out / f"w{index}.gds"
        clip(layout, top, box, clip_gds)
        start = time.time()
        report = out / f"w{index}.lyrdb"
        run_deck(args.deck, clip_gds, report, out / f"w{index}.log")
        inside = [(rule, marker) for rule, marker in markers(report) if overlaps(marker, window)]
        judged = [(rule, marker) for rule, marker in inside if rule not in unjudged]
        for rule, marker in judged[:20]:
            print(f"clip_drc: window {args.windows[index]}: marker {rule} at "
                  f"({marker[0]:.3f}, {marker[1]:.3f}; {marker[2]:.3f}, {marker[3]:.3f})")
        print(f"clip_drc: window {args.windows[index]}: {'FAIL' if judged else 'PASS'}, {len(judged)} judged markers, "
              f"{len(inside) - len(judged)} markers of rules that sign-off does not judge, {time.time() - start:.0f} s")
        failed |= bool(judged)
    print(f"clip_drc: {'FAIL' if failed else 'PASS'} on {len(windows)} windows")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
