#!/usr/bin/env python3
# Fault: a 12 nm M4 square in a GDS

import sys

import klayout.db as kdb

# Add the square at a point of the top cell, given in um, and write the result over the file
path, x, y = sys.argv[1], float(sys.argv[2]), float(sys.argv[3])
layout = kdb.Layout()
layout.read(path)
top = layout.top_cells()
if len(top) != 1:
    sys.exit(f"fault: {path} has {len(top)} top cells")
top[0].shapes(layout.layer(40, 0)).insert(kdb.DBox(x, y, x + 0.012, y + 0.012))
layout.write(path)
print(f"fault: 12 nm M4 square at ({x}, {y}) um in {path}")
