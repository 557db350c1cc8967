#!/usr/bin/env python3
"""Sign-off DRC drawings placed on the die's window grid, and the windows that they leave undrawn.

The sign-off DRC check cuts the die into a grid of windows of about 10 um (the die's width and height
each divided into whole windows) and draws a fifth of them for a seed. This script places each drawn
window of each drawing on that grid (and fails where a drawn window does not sit on exactly one grid
window), counts the windows that finished drawings passed together, and lists the grid windows that
no drawing reached, with the macros under each. Drawings stopped once their window files were written
(screens) count toward the windows that a seed reaches, never toward the windows passed. With
--require-all it exits 1 while a window that some drawing reached is not passed by a finished one.

Drawings made on an earlier GDS of the layout (--carried, with --carry-from that GDS and --carry-to
the one judged) count toward the windows passed only where the two files hold the same geometry: the
two are compared cell by cell with KLayout's layout comparison, every cell of the library must match,
and a window of an earlier drawing counts where no instance or shape of the top cell that differs
lies within CARRY_MARGIN_UM of its grid window.
"""

import argparse
import json
import math
import pathlib
import re
import sys

import klayout.db as kdb

WINDOW_UM = 10.0  # the nominal window size of the sign-off DRC check
HALO_UM = 0.85  # how far a drawn window's cut vias may reach past its grid window
CARRY_MARGIN_UM = 2.0  # how near a difference between two GDS files keeps a window from being carried
# GDS layers of V1 to V8 in the platform's layer map. A window's GDS cuts these near its edges (up to
# 0.81 um past the grid window in the 711 windows of the drawings of runs 022 to 024, each of which
# this placed on exactly one grid window), while it keeps wires, cells and V0 whole, so the box of
# these vias places the window on the grid.
CUT_LAYERS = (21, 25, 35, 45, 55, 65, 75, 85)


def window_boxes(drc_dir):
    """Box of the cut vias of each window GDS of one drawing, in um."""
    boxes = []
    for path in sorted(drc_dir.glob("window*.gds")):
        layout = kdb.Layout()
        layout.read(str(path))
        top = layout.top_cell()
        if top is None:
            fail(f"{path} has no top cell")
        union = kdb.DBox()
        for index in layout.layer_indexes():
            if layout.get_info(index).layer in CUT_LAYERS:
                box = top.dbbox_per_layer(index)
                if not box.empty():
                    union = union + box
        if union.empty():
            fail(f"{path} holds no via on layers {CUT_LAYERS}")
        boxes.append((path.name, (union.left, union.bottom, union.right, union.top)))
    return boxes


def fail(message):
    print(f"drc_cover: FAIL: {message}")
    sys.exit(1)


def read_sizes(lefs):
    sizes = {}
    for path in lefs:
        name = None
        for line in open(path, errors="replace"):
            match = re.match(r"^\s*MACRO\s+(\S+)", line)
            if match:
                name = match.group(1)
            match = re.match(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)", line)
            if match and name:
                sizes[name] = (float(match.group(1)), float(match.group(2)))
    return sizes


def die_area(text):
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    match = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not match:
        fail("no rectangular DIEAREA in the DEF")
    x0, y0, x1, y1 = (float(value) / units for value in match.groups())
    return units, (x0, y0, x1, y1)


class Grid:
    def __init__(self, die):
        self.x0, self.y0, x1, y1 = die
        self.columns = math.ceil((x1 - self.x0) / WINDOW_UM)
        self.rows = math.ceil((y1 - self.y0) / WINDOW_UM)
        self.pitch_x = (x1 - self.x0) / self.columns
        self.pitch_y = (y1 - self.y0) / self.rows

    def box(self, window):
        column, row = window
        return (self.x0 + column * self.pitch_x, self.y0 + row * self.pitch_y,
                self.x0 + (column + 1) * self.pitch_x, self.y0 + (row + 1) * self.pitch_y)

    def touched(self, box):
        """Grid windows that a box touches, edges included."""
        def span(low, high, origin, pitch, count):
            first = max(0, math.floor((low - origin) / pitch - 1e-9))
            last = min(count - 1, math.floor((high - origin) / pitch + 1e-9))
            return range(first, last + 1)
        return {(column, row)
                for column in span(box[0], box[2], self.x0, self.pitch_x, self.columns)
                for row in span(box[1], box[3], self.y0, self.pitch_y, self.rows)}

    def place(self, drawn_box, where):
        """The one grid window that holds a drawn window's cut vias, within the halo."""
        found = []
        for column in range(self.columns):
            for row in range(self.rows):
                grid_box = self.box((column, row))
                if (drawn_box[0] >= grid_box[0] - HALO_UM and drawn_box[1] >= grid_box[1] - HALO_UM
                        and drawn_box[2] <= grid_box[2] + HALO_UM and drawn_box[3] <= grid_box[3] + HALO_UM):
                    found.append((column, row))
        if len(found) != 1:
            fail(f"{where}: via box {tuple(round(v, 3) for v in drawn_box)} fits {len(found)} grid windows")
        return found[0]


def drawing_verdict(run):
    report = run / "report.json"
    if not report.is_file():
        return "unfinished", None
    data = json.loads(report.read_text())
    checks = data["checks"]
    drc = checks.get("drc") if isinstance(checks, dict) else next((c for c in checks if c.get("name") == "drc"), None)
    if drc is None:
        fail(f"{report} has no drc check")
    return drc["status"], drc["figures"]["drc_violations"]["value"]


def macros(text, units, sizes):
    """Name, master and box of each block placed in the DEF, in um."""
    found = []
    start = text.index("\nCOMPONENTS ")
    for match in re.finditer(r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)",
                             text[start:text.index("\nEND COMPONENTS", start)], re.M):
        name, master, x, y, orient = match.groups()
        if master not in sizes:
            continue
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        x, y = float(x) / units, float(y) / units
        found.append((name, master, (x, y, x + width, y + height)))
    return found


def gds_differences(earlier, later):
    """Boxes, in um, of the top cell's instances and shapes that differ between two GDS files.

    Fails where a cell other than the top one differs, since each of its instances would then differ."""
    layouts = []
    for path in (earlier, later):
        layout = kdb.Layout()
        layout.read(str(path))
        if len(layout.top_cells()) != 1:
            fail(f"{path} has {len(layout.top_cells())} top cells")
        layouts.append(layout)
    first, second = layouts
    top_names = (first.top_cell().name, second.top_cell().name)
    state = {"cell": None, "layout": None}
    boxes = []
    other_cells = set()

    def begin_cell(cell_a, cell_b):
        state["cell"] = (cell_a.name if cell_a else None, cell_b.name if cell_b else None)

    def in_top():
        if state["cell"] == top_names:
            return True
        other_cells.add(str(state["cell"]))
        return False

    def instance(layout):
        def record(array, _properties):
            if in_top():
                box = array.bbox(layout)
                boxes.append((box.left * layout.dbu, box.bottom * layout.dbu, box.right * layout.dbu, box.top * layout.dbu))
        return record

    def shape(layout):
        def record(item, *_rest):
            if in_top():
                box = item.bbox()
                boxes.append((box.left * layout.dbu, box.bottom * layout.dbu, box.right * layout.dbu, box.top * layout.dbu))
        return record

    diff = kdb.LayoutDiff()
    diff.on_begin_cell = begin_cell
    diff.on_instance_in_a_only = instance(first)
    diff.on_instance_in_b_only = instance(second)
    for kind in ("polygon", "path", "box", "edge", "text"):
        setattr(diff, f"on_{kind}_in_a_only", shape(first))
        setattr(diff, f"on_{kind}_in_b_only", shape(second))
    diff.on_cell_in_a_only = lambda cell: None
    diff.on_cell_in_b_only = lambda cell: None
    same = diff.compare(first, second, kdb.LayoutDiff.Verbose)
    if other_cells:
        fail(f"cells other than the top one differ between {earlier} and {later}: {', '.join(sorted(other_cells))}")
    if not same and not boxes:
        fail(f"{earlier} and {later} differ, but in no instance or shape of the top cell")
    return boxes


def overlap(box, other):
    return max(0.0, min(box[2], other[2]) - max(box[0], other[0])) * max(0.0, min(box[3], other[3]) - max(box[1], other[1]))


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--def", dest="design", required=True, help="DEF of the layout, for the die and its macros")
    parser.add_argument("--macro-lef", nargs="*", default=[], help="LEF files of the macros, for their sizes")
    parser.add_argument("--runs", nargs="*", default=[], help="output folders of finished signoff run --only drc")
    parser.add_argument("--screens", nargs="*", default=[], help="output folders of drawings stopped after their window files")
    parser.add_argument("--carried", nargs="*", default=[], help="output folders of finished drawings of the earlier GDS")
    parser.add_argument("--carry-from", help="the earlier GDS that the carried drawings read")
    parser.add_argument("--carry-to", help="the GDS judged, which the other drawings read")
    parser.add_argument("--write-changed", help="file to write the windows within CARRY_MARGIN_UM of a difference between "
                        "--carry-from and --carry-to to, as COLUMN,ROW")
    parser.add_argument("--windows-only", action="store_true", help="list each drawing's windows")
    parser.add_argument("--write-unreached", help="file to write the windows that no drawing reached to, as COLUMN,ROW")
    parser.add_argument("--write-undrawn", help="file to write the windows that a drawing reached and none passed to, as COLUMN,ROW")
    parser.add_argument("--release-screen", help="screen of the release run's own drawing, whose windows --write-undrawn leaves out")
    parser.add_argument("--require-all", action="store_true",
                        help="exit 1 unless every window that a drawing reached is passed by a finished drawing")
    args = parser.parse_args()
    if not args.runs and not args.screens and not args.carried and not args.write_changed:
        fail("no drawing given")
    if (args.carried or args.write_changed) and not (args.carry_from and args.carry_to):
        fail("carried drawings and --write-changed need --carry-from and --carry-to")

    text = open(args.design).read()
    units, die = die_area(text)
    grid = Grid(die)
    blocks = macros(text, units, read_sizes(args.macro_lef)) if args.macro_lef else []
    print(f"drc_cover: die {die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um, grid of {grid.columns} x {grid.rows} "
          f"windows of {grid.pitch_x:.3f} x {grid.pitch_y:.3f} um, {len(blocks)} macros")

    changed = set()
    if args.carried or args.write_changed:
        differences = gds_differences(args.carry_from, args.carry_to)
        for box in differences:
            changed |= grid.touched((box[0] - CARRY_MARGIN_UM, box[1] - CARRY_MARGIN_UM,
                                     box[2] + CARRY_MARGIN_UM, box[3] + CARRY_MARGIN_UM))
        print(f"drc_cover: {len(differences)} instances and shapes of the top cell differ between {args.carry_from} and "
              f"{args.carry_to}; windows within {CARRY_MARGIN_UM} um of them: "
              + (" ".join(f"{c},{r}" for c, r in sorted(changed)) or "none"))

    if args.write_changed:
        with open(args.write_changed, "w") as handle:
            handle.write(f"# Windows of the {grid.columns} x {grid.rows} DRC grid within {CARRY_MARGIN_UM} um of a difference between "
                         f"{pathlib.Path(args.carry_from).name} and {pathlib.Path(args.carry_to).name}, as COLUMN,ROW\n")
            handle.write("# Written by scripts/drc_cover.py --write-changed\n")
            for column, row in sorted(changed):
                handle.write(f"{column},{row}\n")
        print(f"drc_cover: {len(changed)} changed windows written to {args.write_changed}")
        if not args.runs and not args.screens and not args.carried:
            return 0

    reached = set()
    passed = set()
    for kind, folders in (("run", args.runs), ("carried", args.carried), ("screen", args.screens)):
        for run in map(pathlib.Path, folders):
            if not (run / "drc").is_dir():
                fail(f"{run} holds no DRC drawing")
            boxes = window_boxes(run / "drc")
            if not boxes:
                fail(f"{run} holds no window")
            windows = {grid.place(box, f"{run.name}/{name}") for name, box in boxes}
            if len(windows) != len(boxes):
                fail(f"{run.name}: {len(boxes)} window boxes fall on {len(windows)} grid windows")
            new = windows - reached
            reached |= windows
            if kind in ("run", "carried"):
                status, violations = drawing_verdict(run)
                if status == "unfinished":
                    fail(f"{run.name} has no verdict; give an unfinished drawing as a screen")
                verdict = f"{status}, {violations} judged markers"
                if kind == "carried":
                    verdict = f"carried from {pathlib.Path(args.carry_from).name}, {verdict}, {len(windows & changed)} windows changed"
                if status.lower() == "pass" and violations == 0:
                    passed |= windows - changed if kind == "carried" else windows
            else:
                verdict = "screen"
            print(f"drc_cover: {run.name}: {verdict}, {len(windows)} windows, {len(new)} not reached before, "
                  f"{len(reached)} reached, {len(passed)} passed")
            if args.windows_only:
                print("  windows: " + " ".join(f"{c},{r}" for c, r in sorted(windows)))

    every = {(c, r) for c in range(grid.columns) for r in range(grid.rows)}
    print(f"drc_cover: {len(passed)} of {len(every)} windows passed by finished drawings, {len(reached)} reached by any drawing")
    for label, windows in (("reached but not passed", reached - passed), ("never reached", every - reached)):
        print(f"drc_cover: {len(windows)} windows {label}" + (":" if windows else ""))
        for window in sorted(windows):
            box = grid.box(window)
            under = [(name, master, overlap(box, block) / ((box[2] - box[0]) * (box[3] - box[1])))
                     for name, master, block in blocks if overlap(box, block) > 0]
            cover = sum(share for _, _, share in under)
            what = f"{cover:.0%} under {len(under)} macros ({', '.join(sorted({m for _, m, _ in under}))})" if under else "no macro"
            print(f"  window {window[0]},{window[1]} {tuple(round(v, 2) for v in box)}: {what}")
    if args.write_unreached:
        with open(args.write_unreached, "w") as handle:
            handle.write(f"# Windows of the {grid.columns} x {grid.rows} DRC grid that no drawing reached, as COLUMN,ROW\n")
            handle.write(f"# Written by scripts/drc_cover.py from {len(args.runs)} drawings and {len(args.screens)} screens\n")
            for column, row in sorted(every - reached):
                handle.write(f"{column},{row}\n")
        print(f"drc_cover: wrote {len(every - reached)} windows to {args.write_unreached}")
    if args.write_undrawn:
        release = set()
        if args.release_screen:
            release = {grid.place(box, name) for name, box in window_boxes(pathlib.Path(args.release_screen) / "drc")}
            if len(release) == 0:
                fail(f"{args.release_screen} holds no window")
        undrawn = reached - passed - release
        with open(args.write_undrawn, "w") as handle:
            handle.write(f"# Windows of the {grid.columns} x {grid.rows} DRC grid that a drawing reached and no finished drawing passed, "
                         "as COLUMN,ROW\n")
            handle.write(f"# Written by scripts/drc_cover.py from {len(args.runs) + len(args.carried)} drawings and "
                         f"{len(args.screens)} screens, leaving out the {len(release)} windows of the release run's drawing\n")
            for column, row in sorted(undrawn):
                handle.write(f"{column},{row}\n")
        print(f"drc_cover: wrote {len(undrawn)} windows to {args.write_undrawn}")
    if args.require_all and (reached - passed):
        print("drc_cover: FAIL: a window that a drawing reached is not passed by a finished drawing")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
