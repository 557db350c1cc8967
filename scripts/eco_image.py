#!/usr/bin/env python3
"""Picture of the ReLU ECO's cells over the placed layout."""

import argparse
import re
import struct
import sys
import zlib

ECO_CELL = re.compile(r"^(eco_relu_|relu_retimed|slave\.relu\$|slave\.snap_relu\$|job\.cfg_relu\$|slave\.write_data\\\[9\\\])")
PHYSICAL = re.compile(r"^(FILLER|FILLERxp5|DECAPx\d+|TAPCELL)_ASAP7")

BACKGROUND = (0, 0, 0)
CELL = (110, 110, 110)
MACRO = (170, 220, 130)
ECO = (255, 40, 40)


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


def read_def(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(value) / units for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    start = text.index("\nCOMPONENTS ")
    body = text[start:text.index("\nEND COMPONENTS", start)]
    cells = []
    for match in re.finditer(r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", body, re.M):
        name, master, x, y, orient = match.groups()
        cells.append((name, master, float(x) / units, float(y) / units, orient))
    return die, cells


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        handle.write(chunk(b"IEND", b""))


def draw(cells, sizes, area, width, path):
    x0, y0, x1, y1 = area
    scale = width / (x1 - x0)
    height = int(round((y1 - y0) * scale))
    pixels = bytearray(BACKGROUND * (width * height))

    def fill(left, bottom, right, top, colour, least=0):
        column0 = int((left - x0) * scale)
        column1 = max(int((right - x0) * scale), column0 + least)
        row0 = int((y1 - top) * scale)
        row1 = max(int((y1 - bottom) * scale), row0 + least)
        for row in range(max(row0, 0), min(row1 + 1, height)):
            for column in range(max(column0, 0), min(column1 + 1, width)):
                pixels[(row * width + column) * 3:(row * width + column) * 3 + 3] = bytes(colour)

    eco = []
    for name, master, x, y, orient in cells:
        if PHYSICAL.match(master) or master not in sizes:
            continue
        w, h = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            w, h = h, w
        if ECO_CELL.match(name):
            eco.append((x, y, w, h))
            continue
        fill(x, y, x + w, y + h, MACRO if w > 5 and h > 5 else CELL)
    for x, y, w, h in eco:
        fill(x, y, x + w, y + h, ECO, least=2)
    write_png(path, width, height, pixels)
    return len(eco)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="design", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--image", required=True)
    parser.add_argument("--area", nargs=4, type=float, help="x0 y0 x1 y1 in um; default: the die")
    parser.add_argument("--width", type=int, default=600)
    args = parser.parse_args()

    sizes = read_sizes(args.lef)
    die, cells = read_def(args.design)
    count = draw(cells, sizes, args.area or die, args.width, args.image)
    if count == 0:
        sys.exit("eco_image: no cell of the ECO found")
    print(f"eco_image: {count} cells of the ECO drawn in red in {args.image}")


if __name__ == "__main__":
    main()
