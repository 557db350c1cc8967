#!/usr/bin/env python3
"""DRC markers in windows of the die that the sign-off DRC drawing does not reach.

The sign-off DRC check draws a fifth of the die's windows for a seed, and some windows are drawn by
no seed tried. For each such window this script clips the window's box, with a margin, out of the
layout's GDS, runs the flow's KLayout deck for the kit on the clip, and fails on any marker inside
the window of a rule that sign-off judges. With --unjudged-from, rules whose markers stand in the
violation list of a passing sign-off DRC drawing (one with 0 judged markers) are taken as rules that
sign-off does not judge: their markers are counted and printed, and do not fail.

The clip holds every shape that touches the window's box and margin whole, so that no shape is cut
at its edge, and the tap cells near it. The SRAMs stand in the GDS as empty abstracts, and the
router's wires end on their pins; with --macro-lef, a marker of a layer that lies within a macro's
pin on that layer, as the LEF places it, is the abstract's own and is counted apart.

It judges only the windows that it is given, and only what the deck flags in a clip: shapes beyond
the clip's margin are not seen.
"""

import argparse
import json
import pathlib
import re
import subprocess
import sys
import time

import klayout.db as kdb
import klayout.rdb as krdb

from drc_cover import Grid, die_area

MARGIN_UM = 2.0  # the clip reaches this far past the judged window
TAP_REACH_UM = 15.0  # tap cells this far from the clip come with it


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
    """Write a flat clip of the top cell's box to its own GDS.

    Every shape that touches the box is written whole, so that no shape is cut at the clip's edge,
    and so is every tap cell within TAP_REACH_UM of the box, so that the wells in the box keep their
    taps. The clip is flat, so that each marker of the deck lies in the top cell: a report database
    keeps only one placement of a cell that holds markers.
    """
    dbu_box = kdb.DBox(*box).to_itype(layout.dbu)
    reach = kdb.DBox(*box).enlarged(TAP_REACH_UM, TAP_REACH_UM).to_itype(layout.dbu)
    part = kdb.Layout()
    part.dbu = layout.dbu
    cell = part.create_cell(top.name)
    taps = top.begin_instances_rec_touching(reach)
    taps.targets = "TAPCELL*"
    placed = [(found.inst_cell(), found.trans() * found.inst_trans()) for found in taps.each()]
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        shapes = cell.shapes(part.layer(info.layer, info.datatype))
        shapes.insert(kdb.Region(top.begin_shapes_rec_touching(index, dbu_box)))
        for tap, trans in placed:
            shapes.insert(kdb.Region(tap.begin_shapes_rec(index)).transformed(trans))
    part.write(str(out))
    return len(placed)


def read_pins(lefs):
    """Pin rectangles of each block macro (CLASS BLOCK) of the LEF files, by layer, in um in the macro's
    own frame. Standard cells (CLASS CORE and the rest) are drawn in the GDS and are left out."""
    pins, sizes, classes = {}, {}, {}
    for path in lefs:
        macro = layer = None
        in_pin = False
        for line in open(path, errors="replace"):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro, in_pin = words[1], False
                pins[macro] = []
            elif words[0] == "CLASS" and macro and not in_pin and macro not in classes:
                classes[macro] = words[1].rstrip(";")
            elif words[0] == "SIZE" and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                in_pin = True
            elif words[0] == "OBS":
                in_pin = False
            elif words[0] == "LAYER" and in_pin:
                layer = words[1]
            elif words[0] == "RECT" and in_pin and macro:
                try:
                    pins[macro].append((layer, tuple(float(v) for v in words[1:5])))
                except ValueError:
                    fail(f"{path}: unread RECT line '{line.strip()}'")
    blocks = {macro for macro in pins if classes.get(macro) == "BLOCK"}
    return {macro: pins[macro] for macro in blocks}, {macro: sizes[macro] for macro in blocks}


def placed_pins(text, units, pins, sizes):
    """Pin rectangles of every placed macro of the DEF, as (layer, box in um)."""
    placed = []
    for match in re.finditer(r"^\s*- (\S+) (\S+) \+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", text, re.M):
        name, master, x, y, orient = match.groups()
        if master not in pins:
            continue
        x, y = int(x) / units, int(y) / units
        width, height = sizes[master]
        if orient not in ("N", "FN", "S", "FS"):
            fail(f"{name} stands in orientation {orient}, which is not read")
        for layer, (x0, y0, x1, y1) in pins[master]:
            if orient in ("FN", "S"):
                x0, x1 = width - x1, width - x0
            if orient in ("S", "FS"):
                y0, y1 = height - y1, height - y0
            placed.append((layer, (x + x0, y + y0, x + x1, y + y1)))
    return placed


def inside(inner, outer, slack=0.001):
    return (inner[0] >= outer[0] - slack and inner[1] >= outer[1] - slack and inner[2] <= outer[2] + slack
            and inner[3] <= outer[3] + slack)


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
        category = database.category_by_id(item.category_id())
        # The deck gives one rule (M1.S.2) a blank name and its name only in its description, and
        # writes some names twice and runs their description into them, such as
        # "LIG.LISD.S.7LIG.LISD.S.7 : Min. corner-to-corner spacing ..."
        rule = (category.name().strip() or category.description).split(" :")[0].strip()
        half = len(rule) // 2
        if len(rule) % 2 == 0 and rule[:half] * 2 == rule:
            rule = rule[:half]
        if not rule:
            fail(f"{report}: a marker's rule has neither a name nor a description")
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
    parser.add_argument("--macro-lef", nargs="+", default=[],
                        help="LEF files of the macros that the GDS holds as abstracts; a marker of a layer that lies "
                             "within one of their pins on that layer is the abstract's own, and is not judged")
    parser.add_argument("--unjudged-from", nargs="+", default=[],
                        help="output folders of passing sign-off DRC drawings, whose listed rules are not judged")
    parser.add_argument("--unjudged-file", help="file of rules not judged, one a line, as --write-unjudged writes it")
    parser.add_argument("--write-unjudged", help="write the rules not judged to this file, and judge no window")
    args = parser.parse_args()

    for path in (args.design, args.gds, args.deck):
        if not pathlib.Path(path).is_file():
            fail(f"no file {path}")
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    design = open(args.design).read()
    units, die = die_area(design)
    pins, sizes = read_pins(args.macro_lef)
    abstract_pins = placed_pins(design, units, pins, sizes)
    if args.macro_lef:
        print(f"clip_drc: {len(abstract_pins)} pin shapes of {len(pins)} block macros ({' '.join(sorted(pins))}) "
              f"from {len(args.macro_lef)} LEF files")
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
    if args.unjudged_file:
        listed = {line.strip() for line in open(args.unjudged_file) if line.strip() and not line.startswith("#")}
        if not listed:
            fail(f"{args.unjudged_file} lists no rule")
        print(f"clip_drc: {len(listed - unjudged)} more rules not judged, from {args.unjudged_file}")
        unjudged |= listed
    if args.write_unjudged:
        if not args.unjudged_from:
            fail("--write-unjudged needs passing drawings (--unjudged-from)")
        with open(args.write_unjudged, "w") as handle:
            handle.write(f"# DRC rules that sign-off does not judge, as they stand in the violation lists of passing\n"
                         f"# drawings; written by scripts/clip_drc.py --write-unjudged from {len(args.unjudged_from)} drawings\n")
            handle.write("".join(f"{rule}\n" for rule in sorted(unjudged)))
        print(f"clip_drc: wrote {len(unjudged)} rules to {args.write_unjudged}")
        return 0
    layout, top = read_layout(args.gds)
    failed = False
    for index, window in enumerate(windows):
        box = (window[0] - MARGIN_UM, window[1] - MARGIN_UM, window[2] + MARGIN_UM, window[3] + MARGIN_UM)
        clip_gds = out / f"w{index}.gds"
        taps = clip(layout, top, box, clip_gds)
        start = time.time()
        report = out / f"w{index}.lyrdb"
        run_deck(args.deck, clip_gds, report, out / f"w{index}.log")
        found = [(rule, marker) for rule, marker in markers(report) if overlaps(marker, window)]
        own = [(rule, marker) for rule, marker in found
               if any(rule.startswith(layer + ".") and inside(marker, pin) for layer, pin in abstract_pins)]
        inside_window = [item for item in found if item not in own]
        judged = [(rule, marker) for rule, marker in inside_window if rule not in unjudged]
        for rule, marker in judged[:20]:
            print(f"clip_drc: window {args.windows[index]}: marker {rule} at "
                  f"({marker[0]:.3f}, {marker[1]:.3f}; {marker[2]:.3f}, {marker[3]:.3f})")
        print(f"clip_drc: window {args.windows[index]}: {'FAIL' if judged else 'PASS'}, {len(judged)} judged markers, "
              f"{len(inside_window) - len(judged)} markers of rules that sign-off does not judge, {len(own)} within "
              f"the macros' abstract pins, {taps} tap cells, {time.time() - start:.0f} s")
        failed |= bool(judged)
    print(f"clip_drc: {'FAIL' if failed else 'PASS'} on {len(windows)} windows")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
