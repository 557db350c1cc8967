#!/usr/bin/env python3
"""DRC windows that hold a cell or a rerouted wire of the ReLU ECO, and the drawings that cover them."""

import argparse
import collections
import pathlib
import re
import statistics
import sys

from drc_windows import window_boxes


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
    return cells, nets


def eco_shapes(design, sizes, cells, nets):
    """Boxes of the new cells, and the segments of the rerouted nets' wires, in um."""
    text = open(design).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    boxes = []
    start = text.index("\nCOMPONENTS ")
    for match in re.finditer(r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", text[start:text.index("\nEND COMPONENTS", start)], re.M):
        name, master, x, y = match.groups()
        if name.replace("\\", "") in cells or name in cells:
            width, height = sizes[master]
            boxes.append((float(x) / units, float(y) / units, float(x) / units + width, float(y) / units + height))
    if len(boxes) != len(cells):
        fail(f"{len(boxes)} of {len(cells)} new cells found in {design}")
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
            segments += list(zip(points, points[1:]))
    if routed != len(nets):
        fail(f"{routed} of {len(nets)} rerouted nets found in {design}")
    return boxes, segments


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="design", required=True, help="DEF of the ECO")
    parser.add_argument("--cells", required=True, help="the ECO's list of added cells and routed nets")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("runs", nargs="+", help="output folders of signoff run --only drc")
    args = parser.parse_args()

    # Window grid, from the drawn windows
    drawn = {}
    for run in map(pathlib.Path, args.runs):
        if not (run / "drc").is_dir():
            fail(f"{run} holds no DRC drawing")
        drawn[run.name] = window_boxes(run / "drc")
        if not drawn[run.name]:
            fail(f"{run} holds no window")
    all_boxes = set().union(*drawn.values())
    pitch = statistics.median(box[2] - box[0] for box in all_boxes)
    print(f"eco_windows: window pitch {pitch:.2f} um, from {len(all_boxes)} drawn windows")

    def window(x, y):
        return (int(x // pitch), int(y // pitch))

    # Windows of the new cells and the rerouted wires
    sizes = read_sizes(args.lef)
    cells, nets = eco_objects(args.cells)
    boxes, segments = eco_shapes(args.design, sizes, cells, nets)
    targets = collections.Counter()
    for left, bottom, right, top in boxes:
        for column in range(int(left // pitch), int(right // pitch) + 1):
            for row in range(int(bottom // pitch), int(top // pitch) + 1):
                targets[(column, row)] += 1
    for (x0, y0), (x1, y1) in segments:
        steps = max(1, int(max(abs(x1 - x0), abs(y1 - y0)) / (pitch / 4)))
        for step in range(steps + 1):
            targets[window(x0 + (x1 - x0) * step / steps, y0 + (y1 - y0) * step / steps)] += 0
    print(f"eco_windows: {len(boxes)} new cells and {len(nets)} rerouted nets lie in {len(targets)} windows")

    # Drawings that cover them
    covered = set()
    for name, boxes_drawn in drawn.items():
        windows = {window((box[0] + box[2]) / 2, (box[1] + box[3]) / 2) for box in boxes_drawn}
        hits = set(targets) & windows
        covered |= hits
        print(f"eco_windows: {name}: {len(hits)} of the ECO's windows, {len(covered)} in all")
    missing = sorted(set(targets) - covered)
    for column, row in missing:
        print(f"eco_windows: not drawn: window at x {column * pitch:.2f} um, y {row * pitch:.2f} um")
    print(f"eco_windows: {len(covered)} of {len(targets)} windows of the ECO drawn")
    return 0


if __name__ == "__main__":
    sys.exit(main())
