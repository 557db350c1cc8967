#!/usr/bin/env python3
"""Map of global-routing overflow over the die, from the router's congestion report.

The report lists each over-full gcell edge as a violation with its sources, a comment line with
capacity, usage and congestion (the tracks over), and its bbox. The map bins the congestion into
tiles of the die and prints it as a grid, north at the top, with the tiles over the DEF's SRAMs marked.
"""

import argparse
import pathlib
import re
import sys

VIOLATION = re.compile(r"^violation type: (Horizontal|Vertical) congestion$")
SOURCES = re.compile(r"^\s+srcs: ")
COMMENT = re.compile(r"^\s+comment: capacity:(\d+) usage:(\d+) congestion:(\d+)$")
BBOX = re.compile(r"^\s+bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)$")


def fail(message):
    print(f"congestion_map: FAIL: {message}")
    sys.exit(1)


def read_report(path):
    edges = []
    current = None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip():
            continue
        if m := VIOLATION.match(line):
            current = {"dir": m.group(1)}
        elif SOURCES.match(line) and current is not None:
            pass
        elif (m := COMMENT.match(line)) and current is not None:
            current["over"] = int(m.group(3))
        elif (m := BBOX.match(line)) and current is not None and "over" in current:
            x0, y0, x1, y1 = map(float, m.groups()[:4])
            current["x"], current["y"] = (x0 + x1) / 2, (y0 + y1) / 2
            edges.append(current)
            current = None
        else:
            fail(f"line {number} not understood: {line.strip()}")
    if current is not None:
        fail("the report ends inside a violation")
    return edges


def read_def(path):
    text = path.read_text()
    m = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    d = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not m or not d:
        fail(f"{path} has no UNITS or DIEAREA line")
    unit = int(m.group(1))
    die = [int(v) / unit for v in d.groups()]
    macros = []
    for name, master, x, y, orient in re.findall(
            r"^\s*- (\S+) (fake\S+) .*?\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+) ;", text, re.M):
        macros.append((name, master, int(x) / unit, int(y) / unit, orient))
    return die, macros


def read_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in path.read_text().splitlines():
            if m := re.match(r"^MACRO (\S+)", line):
                name = m.group(1)
            elif (m := re.match(r"^\s+SIZE ([\d.]+) BY ([\d.]+) ;", line)) and name:
                sizes[name] = (float(m.group(1)), float(m.group(2)))
    return sizes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", type=pathlib.Path)
    parser.add_argument("--def", dest="def_file", required=True, type=pathlib.Path)
    parser.add_argument("--lef", nargs="+", required=True, type=pathlib.Path, help="LEF files of the SRAMs")
    parser.add_argument("--columns", type=int, default=24)
    parser.add_argument("--rows", type=int, default=12)
    args = parser.parse_args()
    for path in (args.report, args.def_file, *args.lef):
        if not path.is_file():
            fail(f"{path} is missing")

    edges = read_report(args.report)
    die, macros = read_def(args.def_file)
    width, height = die[2] - die[0], die[3] - die[1]
    tile_w, tile_h = width / args.columns, height / args.rows

    def tile(x, y):
        return (min(args.columns - 1, max(0, int((x - die[0]) / tile_w))),
                min(args.rows - 1, max(0, int((y - die[1]) / tile_h))))

    grid = {}
    for edge in edges:
        key = tile(edge["x"], edge["y"])
        grid[key] = grid.get(key, 0) + edge["over"]
    sizes = read_sizes(args.lef)
    if not macros:
        fail(f"{args.def_file} places no SRAM")
    sram = set()
    for name, master, x, y, orient in macros:
        if master not in sizes:
            fail(f"no LEF gives the size of {master}")
        w, h = sizes[master] if orient in ("N", "S", "FN", "FS") else reversed(sizes[master])
        for column in range(args.columns):
            for row in range(args.rows):
                cx, cy = die[0] + (column + 0.5) * tile_w, die[1] + (row + 0.5) * tile_h
                if x <= cx <= x + w and y <= cy <= y + h:
                    sram.add((column, row))

    total = sum(edge["over"] for edge in edges)
    horizontal = sum(edge["over"] for edge in edges if edge["dir"] == "Horizontal")
    print(f"congestion_map: {len(edges)} gcell edges over capacity, {total} tracks"
          f" ({horizontal} horizontal, {total - horizontal} vertical)")
    print(f"congestion_map: die {width:.2f} x {height:.2f} um in tiles of {tile_w:.2f} x {tile_h:.2f} um,"
          f" north at the top; figures are tracks over, '.' none, 'm' a tile whose centre lies on an SRAM")
    for row in reversed(range(args.rows)):
        cells = []
        for column in range(args.columns):
            over = grid.get((column, row), 0)
            cells.append(f"{over:3d}" if over else ("  m" if (column, row) in sram else "  ."))
        print(f"{die[1] + row * tile_h:7.1f} |" + "".join(cells))
    return 0


if __name__ == "__main__":
    sys.exit(main())
