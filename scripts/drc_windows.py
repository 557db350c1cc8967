#!/usr/bin/env python3
"""Windows of the sign-off DRC drawings and the die area that they cover together."""

import argparse
import json
import pathlib
import sys

import klayout.db as kdb


def window_boxes(drc_dir):
    """Key of each window GDS of one drawing.

    A window's GDS keeps the die's outline and every wire that crosses the window whole, so the window
    is known by its smallest layer box (vias and cells are cut at its edges), rounded to 0.1 um.
    """
    boxes = set()
    for path in sorted(drc_dir.glob("window*.gds")):
        layout = kdb.Layout()
        layout.read(str(path))
        top = layout.top_cell()
        if top is None:
            raise ValueError(f"{path} has no top cell")
        layer_boxes = [top.dbbox_per_layer(index) for index in layout.layer_indexes()]
        layer_boxes = [box for box in layer_boxes if not box.empty()]
        if not layer_boxes:
            raise ValueError(f"{path} holds no shape")
        box = min(layer_boxes, key=lambda box: box.area())
        boxes.add(tuple(round(value, 1) for value in (box.left, box.bottom, box.right, box.top)))
    return boxes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("runs", nargs="+", help="output folders of signoff run --only drc")
    args = parser.parse_args()

    failed = False
    union = set()
    for run in map(pathlib.Path, args.runs):
        report = run / "report.json"
        drc_dir = run / "drc"
        if not report.is_file() or not drc_dir.is_dir():
            print(f"drc_windows: FAIL: {run} holds no DRC report")
            failed = True
            continue
        checks = json.loads(report.read_text())["checks"]
        drc = checks.get("drc") if isinstance(checks, dict) else next((c for c in checks if c.get("name") == "drc"), None)
        if drc is None:
            print(f"drc_windows: FAIL: {report} has no drc check")
            failed = True
            continue
        boxes = window_boxes(drc_dir)
        if not boxes:
            print(f"drc_windows: FAIL: {drc_dir} holds no window")
            failed = True
            continue
        violations = drc["figures"]["drc_violations"]["value"]
        new = len(boxes - union)
        union |= boxes
        print(f"drc_windows: {run.name}: {drc['status']}, {violations} judged markers, {len(boxes)} windows, "
              f"{new} not drawn before, {len(union)} in all")
    print(f"drc_windows: {len(union)} distinct windows drawn")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
