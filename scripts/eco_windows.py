#!/usr/bin/env python3
"""DRC windows that hold a cell or a rerouted wire of the ReLU ECO, and the drawings that cover them."""

import argparse
import pathlib
import re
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
    parser.add_argument("--runs", nargs="+", required=True, help="output folders of signoff run --only drc")
    args = parser.parse_args()

    # Windows of each drawing
    # The command's window grid is not given, so an object counts as drawn where it touches a drawn
    # window's box, which lies inside that window.
    drawn = {}
    for run in map(pathlib.Path, args.runs):
        if not (run / "drc").is_dir():
            fail(f"{run} holds no DRC drawing")
        drawn[run.name] = window_boxes(run / "drc")
        if not drawn[run.name]:
            fail(f"{run} holds no window")

    sizes = read_sizes(args.lef)
    cells, nets = eco_objects(args.cells)
    boxes, segments = eco_shapes(args.design, sizes, cells, nets)
    print(f"eco_windows: {len(boxes)} new cells and {len(nets)} rerouted nets, "
          f"{sum(length(segment) for segment in segments):.0f} um of their wire")

    covered_cells = set()
    covered_length = 0.0
    counted = set()
    for name, windows in drawn.items():
        for index, box in enumerate(boxes):
            if any(touches(box, window) for window in windows):
                covered_cells.add(index)
        for index, segment in enumerate(segments):
            if index in counted:
                continue
            (x0, y0), (x1, y1) = segment
            box = (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))
            if any(touches(box, window) for window in windows):
                counted.add(index)
                covered_length += length(segment)
        print(f"eco_windows: up to {name}: {len(covered_cells)} of {len(boxes)} new cells and "
              f"{covered_length:.0f} um of rerouted wire in segments that touch a drawn window")
    return 0


def length(segment):
    (x0, y0), (x1, y1) = segment
    return abs(x1 - x0) + abs(y1 - y0)


def touches(box, window):
    return box[0] <= window[2] and box[2] >= window[0] and box[1] <= window[3] and box[3] >= window[1]


if __name__ == "__main__":
    sys.exit(main())
