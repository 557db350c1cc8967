#!/usr/bin/env python3
"""DRC windows that hold a cell or a rerouted wire of the ReLU ECO, and the drawings that cover them.

The sign-off DRC check cuts the die into a grid of windows of about 10 um (the die's width and height
each divided into whole windows) and draws a fifth of them for a seed. This script takes that grid
from the die, places each drawn window of each drawing on it (and fails where a drawn window does not
sit on one grid window), lists the grid windows that a new cell or a segment of a rerouted wire
touches, and says which drawings drew each of them. With --require-all it exits 1 while any of them
is not drawn.

With --windows-only it lists the windows of drawings whose window files are written, finished or not,
so that a seed can be judged by the windows it draws.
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
    print(f"eco_windows: FAIL: {message}")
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


def eco_objects(cells_file):
    cells, nets = set(), set()
    for line in open(cells_file):
        fields = line.split()
        if fields and fields[0] == "added":
            cells.add(fields[1])
        elif fields and fields[0] == "net":
            nets.add(fields[1])
    if not cells or not nets:
        fail(f"{cells_file} lists {len(cells)} added cells and {len(nets)} nets")
    return cells, nets


def die_area(text):
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    match = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not match:
        fail("no rectangular DIEAREA in the DEF")
    x0, y0, x1, y1 = (float(value) / units for value in match.groups())
    return units, (x0, y0, x1, y1)


def net_routes(text):
    """Each net's routed wiring as written in a DEF."""
    start = text.index("\nNETS ")
    body = text[start:text.index("\nEND NETS", start)]
    routes = {}
    for block in re.split(r"\n\s*- ", body)[1:]:
        name = block.split(None, 1)[0]
        routes[name] = block.split("+ ROUTED", 1)[1] if "+ ROUTED" in block else ""
    return routes


def eco_shapes(text, units, sizes, cells, nets):
    """Boxes of the new cells, and the segments of the rerouted nets' wires, in um."""
    boxes = []
    start = text.index("\nCOMPONENTS ")
    for match in re.finditer(r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)",
                             text[start:text.index("\nEND COMPONENTS", start)], re.M):
        name, master, x, y, orient = match.groups()
        if name.replace("\\", "") in cells or name in cells:
            width, height = sizes[master]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            boxes.append((name, (float(x) / units, float(y) / units, float(x) / units + width, float(y) / units + height)))
    if len(boxes) != len(cells):
        fail(f"{len(boxes)} of {len(cells)} new cells found in the DEF")
    segments = []
    start = text.index("\nNETS ")
    body = text[start:text.index("\nEND NETS", start)]
    routed = 0
    for block in re.split(r"\n\s*- ", body)[1:]:
        name = block.split(None, 1)[0]
        if name not in nets:
            continue
        routed += 1
        for statement in re.split(r"\+ ROUTED|NEW", block)[1:]:
            points = []
            for x, y in re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", statement):
                if not (re.fullmatch(r"-?\d+|\*", x) and re.fullmatch(r"-?\d+|\*", y)):
                    continue
                last = points[-1] if points else (None, None)
                points.append((last[0] if x == "*" else float(x) / units, last[1] if y == "*" else float(y) / units))
            if len(points) == 1:
                points.append(points[0])
            for (x0, y0), (x1, y1) in zip(points, points[1:]):
                segments.append((name, (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))))
    if routed != len(nets):
        fail(f"{routed} of {len(nets)} rerouted nets found in the DEF")
    return boxes, segments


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


def clipped_length(box, window):
    """Length of a wire segment (a degenerate box) inside a window."""
    x0, y0, x1, y1 = max(box[0], window[0]), max(box[1], window[1]), min(box[2], window[2]), min(box[3], window[3])
    if x1 < x0 or y1 < y0:
        return 0.0
    return (x1 - x0) + (y1 - y0)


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


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--def", dest="design", required=True, help="DEF of the ECO, for the die and the ECO's shapes")
    parser.add_argument("--cells", help="the ECO's list of added cells and routed nets")
    parser.add_argument("--lef", nargs="+", help="LEF files with the cells' sizes")
    parser.add_argument("--before", help="DEF before the ECO: each net whose wiring differs from it counts as rerouted too")
    parser.add_argument("--runs", nargs="+", required=True, help="output folders of signoff run --only drc")
    parser.add_argument("--windows-only", action="store_true",
                        help="list each drawing's windows (finished or not); with --cells, the ECO windows that each adds")
    parser.add_argument("--require-all", action="store_true", help="exit 1 unless every ECO window is drawn")
    args = parser.parse_args()

    text = open(args.design).read()
    units, die = die_area(text)
    grid = Grid(die)
    print(f"eco_windows: die {die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um, grid of {grid.columns} x {grid.rows} "
          f"windows of {grid.pitch_x:.3f} x {grid.pitch_y:.3f} um")

    drawn = {}
    for run in map(pathlib.Path, args.runs):
        if not (run / "drc").is_dir():
            fail(f"{run} holds no DRC drawing")
        boxes = window_boxes(run / "drc")
        if not boxes:
            fail(f"{run} holds no window")
        windows = {grid.place(box, f"{run.name}/{name}") for name, box in boxes}
        if len(windows) != len(boxes):
            fail(f"{run.name}: {len(boxes)} window boxes fall on {len(windows)} grid windows")
        drawn[run.name] = (windows, drawing_verdict(run))

    targets = {}
    if args.cells:
        if not args.lef:
            fail("--cells needs --lef")
        sizes = read_sizes(args.lef)
        cells, nets = eco_objects(args.cells)
        if args.before:
            before, after = net_routes(open(args.before).read()), net_routes(text)
            changed = {name for name, route in after.items() if before.get(name) != route}
            print(f"eco_windows: {len(changed)} nets are new or rerouted against {args.before}, "
                  f"{len(changed - nets)} of them not in {args.cells}")
            nets |= changed
        boxes, segments = eco_shapes(text, units, sizes, cells, nets)
        for name, box in boxes:
            for window in grid.touched(box):
                targets.setdefault(window, set()).add("cell " + name)
        for name, box in segments:
            for window in grid.touched(box):
                targets.setdefault(window, set()).add("net " + name)
        wire = sum(box[2] - box[0] + box[3] - box[1] for _, box in segments)
        print(f"eco_windows: {len(boxes)} new cells and {len(nets)} rerouted nets ({wire:.0f} um of wire) "
              f"touch {len(targets)} windows")
    elif not args.windows_only:
        fail("--cells is needed unless --windows-only")

    covered = set()
    for name, (windows, (status, violations)) in drawn.items():
        new = (windows & set(targets)) - covered
        covered |= new
        verdict = status if violations is None else f"{status}, {violations} judged markers"
        line = f"eco_windows: {name}: {verdict}, {len(windows)} windows"
        if targets:
            line += f", {len(windows & set(targets))} ECO windows, {len(new)} not drawn before, {len(covered)} of {len(targets)} in all"
        print(line)
        if args.windows_only:
            print("  windows: " + " ".join(f"{c},{r}" for c, r in sorted(windows)))
    if not targets:
        return 0

    drawn_all = set().union(*(windows for windows, _ in drawn.values()))
    cells_in = sum(1 for _, box in boxes if grid.touched(box) <= drawn_all)
    wire_in = sum(clipped_length(box, grid.box(window)) for _, box in segments for window in grid.touched(box) & drawn_all)
    wire_shared = sum(clipped_length(box, grid.box(window)) for _, box in segments for window in grid.touched(box))
    print(f"eco_windows: {cells_in} of {len(boxes)} new cells lie in drawn windows alone; "
          f"{wire_in:.0f} of {wire_shared:.0f} um of rerouted wire, counted in each window that it crosses, lies in drawn windows")
    missing = sorted(set(targets) - covered)
    for window in sorted(targets):
        by = [name for name, (windows, _) in drawn.items() if window in windows]
        cells_here = sum(1 for item in targets[window] if item.startswith("cell "))
        nets_here = sum(1 for item in targets[window] if item.startswith("net "))
        print(f"eco_windows: window {window[0]},{window[1]} {tuple(round(v, 2) for v in grid.box(window))}: "
              f"{cells_here} new cells, {nets_here} rerouted nets; drawn by {', '.join(by) if by else 'none'}")
    print(f"eco_windows: {len(covered)} of {len(targets)} ECO windows drawn, {len(missing)} not drawn"
          + (": " + " ".join(f"{c},{r}" for c, r in missing) if missing else ""))
    unfinished = [name for name, (_, (status, _)) in drawn.items() if status == "unfinished"]
    if unfinished:
        print(f"eco_windows: unfinished drawings, whose windows have no verdict: {', '.join(unfinished)}")
    if args.require_all and (missing or unfinished):
        print("eco_windows: FAIL: an ECO window is not drawn by a finished drawing")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
