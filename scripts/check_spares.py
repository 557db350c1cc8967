#!/usr/bin/env python3
"""Spare cells of the final layout."""

import argparse
import collections
import fnmatch
import re
import sys

import check_floorplan as floorplan
import spare_cells

floorplan.prefix = "check_spares"
check = floorplan.check
CELL = re.compile(r"^(\w+?)_ASAP7_75t_(R|L|SL)$")


def read_lef_pins(paths):
    """Direction of every signal pin, and the box of the signal pins, of every LEF macro."""
    pins = collections.defaultdict(dict)
    boxes = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for macro, body in re.findall(r"^MACRO (\S+)(.*?)^END \1", text, re.M | re.S):
            points = []
            for pin, pin_body in re.findall(r"^\s*PIN (\S+)(.*?)^\s*END \1", body, re.M | re.S):
                if re.search(r"USE (POWER|GROUND)", pin_body):
                    continue
                direction = re.search(r"DIRECTION (\w+)", pin_body)
                pins[macro][pin] = direction.group(1) if direction else "INPUT"
                for rect in re.findall(r"RECT ([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+)", pin_body):
                    x0, y0, x1, y1 = map(float, rect)
                    points.append(((x0 + x1) / 2, (y0 + y1) / 2))
            if points:
                boxes[macro] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
    return pins, boxes


def read_clock_nets(path):
    """Nets that the DEF marks as clock nets."""
    with open(path) as handle:
        text = handle.read()
    body = re.search(r"^NETS \d+ ;\n(.*?)^END NETS", text, re.M | re.S)
    if not body:
        raise SystemExit(f"check_spares: {path} has no NETS section")
    return {item.split()[1] for item in re.split(r";\s*\n", body.group(1))
            if item.split()[:1] == ["-"] and "+ USE CLOCK" in item}


def regions_of(config):
    """Region settings in order, the core last, as name: (unit pattern, groups, {(cell, flavour): count})."""
    regions = {}
    for name in config.get("SPARE_REGIONS", "").split() + ["core"]:
        key = name.upper()
        if f"SPARE_{key}_CELLS" not in config:
            raise SystemExit(f"check_spares: the settings give no SPARE_{key}_CELLS")
        cells = collections.Counter()
        for entry in config[f"SPARE_{key}_CELLS"].split():
            cell, _, flavours = entry.partition(":")
            for flavour in flavours.split(","):
                cells[(cell, flavour)] += 1
        if name == "core":
            regions[name] = (None, None, cells)
        else:
            regions[name] = (config[f"SPARE_{key}_UNIT"], int(config[f"SPARE_{key}_GROUPS"]), cells)
    return regions


def keep_outs(design, sizes, pin_centres, halo_x, halo_y, reach):
    """Boxes that no spare may touch: macro halos, pin edges, and the channels between facing pin edges."""
    boxes = []
    macros = []
    for name, (master, place) in design.components.items():
        if place is None or not sizes.get(master, (0, 0, ""))[2].startswith("BLOCK"):
            continue
        width, height, _ = sizes[master]
        x0, y0, orient = place
        if orient in ("E", "W", "FE", "FW"):
            check(False, f"macro {floorplan.unescape(name)} stands upright ({orient})")
            continue
        x1, y1 = x0 + width, y0 + height
        boxes.append(("halo", (x0 - halo_x, y0 - halo_y, x1 + halo_x, y1 + halo_y)))
        if master not in pin_centres:
            continue
        px, py = pin_centres[master]
        if orient in ("FN", "S"):
            px = width - px
        if orient in ("FS", "S"):
            py = height - py
        edge = min((("west", px), ("east", width - px), ("south", py), ("north", height - py)), key=lambda e: e[1])[0]
        strip = {"west": (x0 - reach, y0, x0, y1), "east": (x1, y0, x1 + reach, y1),
                 "south": (x0, y0 - reach, x1, y0), "north": (x0, y1, x1, y1 + reach)}[edge]
        boxes.append(("pin edge", strip))
        macros.append((edge, x0, y0, x1, y1))
    for edge, wx0, wy0, wx1, wy1 in macros:
        if edge != "east":
            continue
        for other, ex0, ey0, ex1, ey1 in macros:
            bottom, top = max(wy0, ey0), min(wy1, ey1)
            if other != "west" or ex0 < wx1 or top <= bottom:
                continue
            if any(ox0 >= wx1 and ox1 <= ex0 and oy0 < top and oy1 > bottom for _, ox0, oy0, ox1, oy1 in macros):
                continue
            boxes.append(("channel", (wx1, bottom - reach, ex0, top + reach)))
    return boxes


def within(mix, full):
    """Whether a group's unused spares are a part of a region's group, the rest taken by changes."""
    return all(full.get(key, 0) >= count for key, count in mix.items())


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--config", required=True, help="flow settings (flow/config.mk)")
    parser.add_argument("--final", required=True, help="final DEF")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and macro LEF files")
    args = parser.parse_args()

    config = floorplan.read_config(args.config)
    regions = regions_of(config)
    sizes = floorplan.read_lef_sizes(args.lef)
    lef_pins, pin_centres = read_lef_pins(args.lef)
    print(f"check_spares: reading {args.final}")
    design = floorplan.Def(args.final)
    clock_nets = read_clock_nets(args.final)
    cells = design.cells()
    port_nets = {net for net, _ in design.pins.values() if net}
    unused = spare_cells.unused_spares(cells, port_nets)
    placed_cells = [name for name, (master, _) in design.components.items()
                    if sizes.get(master, (0, 0, ""))[2] in ("CORE", "CORE TIEHIGH", "CORE TIELOW")]

    # Gather the groups by their tie-low nets
    loads = collections.defaultdict(list)
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if pin not in spare_cells.OUTPUT_PINS:
                loads[net].append(name)
    groups = []
    for name, (master, pins) in cells.items():
        if not master.startswith("TIELO"):
            continue
        net = pins.get("L")
        members = sorted(set(loads.get(net, [])))
        if net and members and all(member in unused for member in members):
            groups.append({"low": name, "net": net, "cells": [name] + members})
    open_highs = [name for name, (master, pins) in cells.items() if master.startswith("TIEHI") and not pins.get("H")]
    print(f"check_spares: {len(unused)} unused spare cells, told by their tied inputs and open outputs, "
          f"in {len(groups)} groups, and {len(open_highs)} open tie-high cells")
    check(bool(groups), "the final layout holds spare groups")
    if not groups:
        print(f"check_spares: {len(floorplan.failures)} failed")
        return 1

    # Give each open tie-high cell to the group whose tie-low cell is nearest
    def position(name):
        master, place = design.components[name]
        width, height, _ = sizes.get(master, (0, 0, ""))
        return place[0] + width / 2, place[1] + height / 2

    lows = [(position(group["low"]), group) for group in groups]
    for name in open_highs:
        x, y = position(name)
        (_, group) = min(lows, key=lambda item: abs(item[0][0] - x) + abs(item[0][1] - y))
        group["cells"].append(name)
    grouped = {name for group in groups for name in group["cells"]}
    stray = sorted(unused - grouped)
    check(not stray, f"every unused spare lies in a group ({len(stray)} outside one"
          + (f", such as {floorplan.unescape(stray[0])})" if stray else ")"))

    # Check each spare's pins against its master
    untied, loaded, clocked, bad_master = [], [], [], []
    for group in groups:
        for name in group["cells"]:
            master, pins = cells[name]
            if not CELL.match(master):
                bad_master.append(name)
                continue
            for pin, direction in lef_pins.get(master, {}).items():
                net = pins.get(pin)
                if direction == "OUTPUT":
                    if net and (pin != "L" or not master.startswith("TIELO")):
                        loaded.append(f"{name}/{pin}")
                elif net != group["net"]:
                    untied.append(f"{name}/{pin}")
                if net and net in clock_nets:
                    clocked.append(f"{name}/{pin}")
    for found, what in ((bad_master, "spares are cells of the kit's R, L and SL libraries"),
                        (untied, "every spare input, the flop clocks included, lies on its group's tie-low net"),
                        (loaded, "every spare output is open"),
                        (clocked, "no spare pin lies on a clock net")):
        check(not found, f"{what} ({len(found)} found" + (f", such as {floorplan.unescape(found[0])})" if found else ")"))
    flops = [name for group in groups for name in group["cells"] if cells[name][0].startswith("SDFH")]
    scan_nets = {net for name, (master, pins) in cells.items() if master.startswith("SDFH") and name not in unused
                 for pin, net in pins.items() if pin in ("SI", "QN")}
    chained = [name for name in flops if any(net in scan_nets for net in cells[name][1].values())]
    check(not chained, f"no spare flop lies on a scan chain ({len(flops)} spare flops, {len(chained)} chained)")

    # Sort the groups into regions
    # A region's groups are those of its cells that lie nearest its unit, taken in the settings'
    # order, as the flow chose them; the core takes the groups of its cells that are left.
    for group in groups:
        group["mix"] = collections.Counter(CELL.match(cells[name][0]).groups() for name in group["cells"]
                                           if CELL.match(cells[name][0]))
        xs, ys = zip(*(position(name) for name in group["cells"]))
        group["centre"] = (sum(xs) / len(xs), sum(ys) / len(ys))
        group["region"] = None
    for region, (unit, wanted, mix) in regions.items():
        candidates = [group for group in groups if group["region"] is None and within(group["mix"], mix)]
        if unit is None:
            chosen = candidates
        else:
            unit_places = [position(name) for name in design.components
                           if fnmatch.fnmatchcase(floorplan.unescape(name), unit) and design.components[name][1]]
            check(bool(unit_places), f"{region}: placed cells match {unit}")
            if not unit_places:
                continue
            for group in candidates:
                cx, cy = group["centre"]
                group["distance"] = min(abs(x - cx) + abs(y - cy) for x, y in unit_places)
            chosen = sorted(candidates, key=lambda group: group["distance"])[:wanted]
        for group in chosen:
            group["region"] = region
    odd = [group for group in groups if group["region"] is None]
    check(not odd, f"every group holds the cells of a region ({len(odd)} hold other cells"
          + (f", such as the group of {floorplan.unescape(odd[0]['low'])}: "
             + ", ".join(f"{cell} {flavour} {count}" for (cell, flavour), count in sorted(odd[0]["mix"].items())) + ")"
             if odd else ")"))

    # Count by region, cell and flavour against the settings
    total = collections.Counter()
    for region, (unit, wanted, mix) in regions.items():
        members = [group for group in groups if group["region"] == region]
        found = collections.Counter()
        for group in members:
            found.update(group["mix"])
        total.update(found)
        expected = collections.Counter({key: count * len(members) for key, count in mix.items()})
        print(f"check_spares: {region}: {len(members)} groups, " + ", ".join(
            f"{cell} {flavour} {found[(cell, flavour)]}" for cell, flavour in sorted(mix)))
        if wanted is not None:
            check(len(members) == wanted, f"{region}: {len(members)} groups, {wanted} in the settings")
        taken = expected - found
        check(within(found, expected), f"{region}: each group holds "
              + ", ".join(f"{count} {cell} {flavour}" for (cell, flavour), count in sorted(mix.items()))
              + " less the spares that changes have taken")
        print(f"check_spares: {region}: spares taken by changes: "
              + (", ".join(f"{cell} {flavour} {count}" for (cell, flavour), count in sorted(taken.items())) or "none"))
    spares = sum(total.values())
    share = 100.0 * spares / len(placed_cells)
    target = float(config["SPARE_SHARE"])
    tolerance = float(config["SPARE_SHARE_TOLERANCE"])
    by_flavour = collections.Counter()
    for (cell, flavour), count in total.items():
        by_flavour[flavour] += count
    print(f"check_spares: {spares} spare cells in {len(groups)} groups, "
          + ", ".join(f"{flavour} {by_flavour[flavour]}" for flavour in ("R", "L", "SL")))
    check(abs(share - target) <= tolerance,
          f"spares are {share:.2f}% of {len(placed_cells)} cells, within {tolerance:g} points of {target:g}%")

    # Keep-outs
    halo_x = float(config["MACRO_ROWS_HALO_X"])
    halo_y = float(config["MACRO_ROWS_HALO_Y"])
    reach = float(config["SPARE_PIN_REACH"])
    boxes = keep_outs(design, sizes, pin_centres, halo_x, halo_y, reach)
    inside = collections.Counter()
    for name in grouped:
        master, (x0, y0, _) = design.components[name][0], design.components[name][1]
        width, height, _ = sizes[master]
        for kind, (bx0, by0, bx1, by1) in boxes:
            if x0 < bx1 - 1e-3 and bx0 < x0 + width - 1e-3 and y0 < by1 - 1e-3 and by0 < y0 + height - 1e-3:
                inside[kind] += 1
                break
    print(f"check_spares: keep-outs: {sum(1 for kind, _ in boxes if kind == 'halo')} macro halos, "
          f"{sum(1 for kind, _ in boxes if kind == 'pin edge')} pin edges, "
          f"{sum(1 for kind, _ in boxes if kind == 'channel')} channels")
    check(not inside, "no spare lies in a macro halo, on a pin edge or in a channel ("
          + (", ".join(f"{count} in a {kind}" for kind, count in inside.items()) if inside else "none") + ")")

    # Utilization with and without the spares
    left, bottom = min(row[0] for row in design.rows), min(row[1] for row in design.rows)
    right, top = max(row[0] + row[2] for row in design.rows), max(row[1] for row in design.rows) + 0.27
    core_area = (right - left) * (top - bottom)
    filled = 0.0
    spare_area = 0.0
    for name, (master, _) in design.components.items():
        width, height, kind = sizes.get(master, (0, 0, ""))
        if kind == "CORE SPACER":
            continue
        filled += width * height
        if name in grouped:
            spare_area += width * height
    print(f"check_spares: utilization of the core {100 * filled / core_area:.1f}% with the spares, "
          f"{100 * (filled - spare_area) / core_area:.1f}% without: cells, taps and macros fill {filled:.1f} of "
          f"{core_area:.1f} um2, the spares {spare_area:.1f} um2")

    print(f"check_spares: {len(floorplan.failures)} failed")
    return 1 if floorplan.failures else 0


if __name__ == "__main__":
    sys.exit(main())
