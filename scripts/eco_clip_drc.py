#!/usr/bin/env python3
"""New DRC markers of the ReLU ECO in windows that the sign-off DRC drawing does not reach.

The sign-off DRC check draws a fifth of the die's windows for a seed, and windows that lie inside or
mostly inside an SRAM were drawn by none of the seeds tried, though rerouted wires of the ECO cross
them. For those windows this script clips the same box out of the GDS before the ECO (the Vt
recovery layout, signed off) and after it (the ReLU ECO's layout), runs the flow's KLayout deck
for the kit on both clips, and fails on any marker of the after clip, inside the named windows,
that no marker of the same rule in the before clip overlaps. Markers of the kit's deck that the
layout before the ECO has too are not judged here, as the sign-off check leaves the deck's stock
markers unjudged. With --unjudged-from, rules whose markers stand in the violation list of a passing
sign-off DRC drawing (one with 0 judged markers) are taken as rules that sign-off does not judge:
their new markers are counted and printed, and do not fail.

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

from eco_windows import Grid, die_area

MARGIN_UM = 2.0  # the clip reaches this far past the judged windows


def fail(message):
    print(f"eco_clip_drc: FAIL: {message}")
    sys.exit(1)


def clip(gds, box, out):
    layout = kdb.Layout()
    layout.read(str(gds))
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{gds} has {len(tops)} top cells")
    top = tops[0]
    dbu_box = kdb.DBox(*box).to_itype(layout.dbu)
    clipped = layout.cell(layout.clip(top.cell_index(), dbu_box))
    clipped.name = top.name
    top.prune_cell()
    # Flat, so that each marker of the deck lies in the top cell: a report database keeps only one
    # placement of a cell that holds markers.
    clipped.flatten(-1, True)
    for index in [cell.cell_index() for cell in layout.each_cell() if cell.cell_index() != clipped.cell_index()]:
        if layout.is_valid_cell_index(index):
            layout.delete_cell(index)
    if len(layout.top_cells()) != 1 or len(list(layout.each_cell())) != 1:
        fail(f"the clip of {gds} has {len(layout.top_cells())} top cells")
    layout.write(str(out))
    return layout, clipped


def changed_area(before, after, box):
    """um2 of the XOR of the two clips, summed over their layers, inside a box."""
    (layout_a, cell_a), (layout_b, cell_b) = before, after
    window = kdb.Region(kdb.DBox(*box).to_itype(layout_b.dbu))
    layers = {(info.layer, info.datatype) for layout in (layout_a, layout_b)
              for info in (layout.get_info(index) for index in layout.layer_indexes())}
    area = 0.0
    for layer, datatype in sorted(layers):
        index_a, index_b = layout_a.find_layer(layer, datatype), layout_b.find_layer(layer, datatype)
        region_a = kdb.Region(cell_a.begin_shapes_rec(index_a)) if index_a is not None else kdb.Region()
        region_b = kdb.Region(cell_b.begin_shapes_rec(index_b)) if index_b is not None else kdb.Region()
        area += ((region_a ^ region_b) & window).area() * layout_b.dbu ** 2
    return area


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
    parser.add_argument("--def", dest="design", required=True, help="DEF of the layout after the ECO, for the die")
    parser.add_argument("--before", required=True, help="GDS before the ECO")
    parser.add_argument("--after", required=True, help="GDS after the ECO")
    parser.add_argument("--deck", required=True, help="the flow's KLayout DRC deck for the kit")
    parser.add_argument("--windows", nargs="+", required=True, help="grid windows to judge, as COLUMN,ROW")
    parser.add_argument("--out", required=True, help="folder for the clips, reports and logs")
    parser.add_argument("--unjudged-from", nargs="+", default=[],
                        help="output folders of passing sign-off DRC drawings, whose listed rules are not judged")
    args = parser.parse_args()

    for path in (args.design, args.before, args.after, args.deck):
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
        print(f"eco_clip_drc: {len(unjudged)} rules not judged, from the violation lists of {len(args.unjudged_from)} "
              f"passing sign-off drawings: {' '.join(sorted(unjudged))}")
    failed = False
    for index, window in enumerate(windows):
        box = (window[0] - MARGIN_UM, window[1] - MARGIN_UM, window[2] + MARGIN_UM, window[3] + MARGIN_UM)
        found, clips = {}, {}
        for side, gds in (("before", args.before), ("after", args.after)):
            clip_gds = out / f"w{index}_{side}.gds"
            clips[side] = clip(gds, box, clip_gds)
            start = time.time()
            report = out / f"w{index}_{side}.lyrdb"
            run_deck(args.deck, clip_gds, report, out / f"w{index}_{side}.log")
            found[side] = markers(report)
            inside = sum(1 for _, marker in found[side] if overlaps(marker, window))
            print(f"eco_clip_drc: window {args.windows[index]} {side}: {len(found[side])} markers in the clip, "
                  f"{inside} in the window, {time.time() - start:.0f} s")
        print(f"eco_clip_drc: window {args.windows[index]}: {changed_area(clips['before'], clips['after'], window):.3f} um2 "
              f"of layout differ between the clips inside the window")
        new = [(rule, marker) for rule, marker in found["after"] if overlaps(marker, window)
               and not any(rule == old_rule and overlaps(marker, old) for old_rule, old in found["before"])]
        judged = [(rule, marker) for rule, marker in new if rule not in unjudged]
        for rule, marker in new[:20]:
            print(f"eco_clip_drc: window {args.windows[index]}: new marker {rule}"
                  f"{' (not judged by sign-off)' if rule in unjudged else ''} at "
                  f"({marker[0]:.3f}, {marker[1]:.3f}; {marker[2]:.3f}, {marker[3]:.3f})")
        print(f"eco_clip_drc: window {args.windows[index]}: {'FAIL' if judged else 'PASS'}, {len(judged)} new judged markers, "
              f"{len(new) - len(judged)} new markers of rules that sign-off does not judge")
        failed |= bool(judged)
    print(f"eco_clip_drc: {'FAIL' if failed else 'PASS'} on {len(windows)} windows")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
