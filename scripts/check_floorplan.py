#!/usr/bin/env python3
"""Floorplan and scan check."""

import argparse
import collections
import re
import sys

import spare_cells

# Targets of the specification's Physical plan and Test sections
ASPECT = 2.0
UTILIZATION_TOLERANCE_PCT = 1.5
MIN_ROW_PIECE_UM = 14.0
CHAINS = 16
CLOCK_CHAINS = 15
SIGNAL_LAYERS = ("M2", "M7")
EDGE_REACH_UM = 5.0
BANK, BUFFER, PARAM = "fakeregfile_128x64", "fakeram_256x128", "fakeram7_64x256"
SIDES = (
    ("west", ("act_*", "prm_*")),
    ("east", ("out_*",)),
    ("south", ("axil_*", "clk", "axi_clk", "rst_n", "axi_rst_n", "scan_*")),
)

failures = []
prefix = "check_floorplan"


def check(condition, message):
    """Record and print one result."""
    print(f"{prefix}: {'pass' if condition else 'FAIL'}: {message}")
    if not condition:
        failures.append(message)


def read_config(path):
    """Read the plain assignments of the flow settings."""
    values = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^(?:override\s+)?(?:export\s+)?([A-Z0-9_]+)\s*[:?]?=\s*(.*?)\s*$", line)
            if match:
                values[match.group(1)] = match.group(2)
    return values


def read_lef_sizes(paths):
    """Size and class of every LEF macro."""
    sizes = {}
    for path in paths:
        name = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    sizes[name] = [0.0, 0.0, ""]
                elif name and words[0] == "CLASS":
                    sizes[name][2] = " ".join(words[1:]).rstrip(" ;")
                elif name and words[0] == "SIZE":
                    sizes[name][0] = float(words[1])
                    sizes[name][1] = float(words[3])
                elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
    return sizes


class Def:
    """The parts of a DEF that the checks read."""

    def __init__(self, path):
        self.units = 1000.0
        self.die = None
        self.rows = []
        self.components = {}
        self.pins = {}
        self.nets = {}
        with open(path) as handle:
            text = handle.read()
        match = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
        if match:
            self.units = float(match.group(1))
        match = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
        if not match:
            raise SystemExit(f"check_floorplan: {path} has no DIEAREA")
        self.die = [int(value) / self.units for value in match.groups()]
        for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+)", text, re.M):
            x, y, count, step = (int(value) for value in match.groups())
            self.rows.append((x / self.units, y / self.units, count * step / self.units))
        self._components(self._section(text, "COMPONENTS", path))
        self._pins(self._section(text, "PINS", path))
        self._nets(self._section(text, "NETS", path))

    @staticmethod
    def _section(text, name, path):
        match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}", text, re.M | re.S)
        if not match:
            raise SystemExit(f"check_floorplan: {path} has no {name} section")
        return match.group(1)

    def _components(self, body):
        for item in body.split(";"):
            words = item.split()
            if len(words) < 3 or words[0] != "-":
                continue
            status = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", item)
            place = None
            if status:
                place = (int(status.group(2)) / self.units, int(status.group(3)) / self.units, status.group(4))
            self.components[words[1]] = (words[2], place)

    def _pins(self, body):
        for item in re.split(r"\n\s*- ", "\n" + body):
            words = item.split()
            if not words:
                continue
            name = words[0]
            net = re.search(r"\+ NET (\S+)", item)
            layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", item)
            place = re.search(r"\+ (PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", item)
            special = "+ SPECIAL" in item
            if special:
                continue
            point = None
            if place and layer:
                x = int(place.group(2)) + (int(layer.group(2)) + int(layer.group(4))) / 2
                y = int(place.group(3)) + (int(layer.group(3)) + int(layer.group(5))) / 2
                point = (x / self.units, y / self.units, layer.group(1))
            self.pins[name] = (net.group(1) if net else None, point)

    def cells(self):
        """Every component with a master, as name: (master, {pin: net})."""
        cells = {name: (master, {}) for name, (master, _) in self.components.items()}
        for net, terminals in self.nets.items():
            for component, pin in terminals:
                if component in cells:
                    cells[component][1][pin] = net
        return cells

    def _nets(self, body):
        for item in re.split(r";\s*\n", body):
            words = item.split()
            if len(words) < 2 or words[0] != "-":
                continue
            self.nets[words[1]] = re.findall(r"\( (\S+) (\S+) \)", item)


def unescape(name):
    return name.replace("\\", "")


def floorplan_checks(design, sizes, config):
    """Outline, utilization, rows and taps."""
    left, bottom, right, top = design.die
    width, height = right - left, top - bottom
    check(abs(width / height - ASPECT) < 0.005 and width > height,
          f"die {width:.2f} x {height:.2f} um is 2:1 with the long side east-west")

    margin = float(config.get("CORE_MARGIN", "0"))
    core = (left + margin, bottom + margin, right - margin, top - margin)
    row_box = (min(r[0] for r in design.rows), min(r[1] for r in design.rows),
               max(r[0] + r[2] for r in design.rows), max(r[1] for r in design.rows) + 0.27)
    check(all(abs(a - b) < 0.06 for a, b in zip(core, row_box)),
          f"rows span the core {core[0]:.2f},{core[1]:.2f} to {core[2]:.2f},{core[3]:.2f}")
    core_area = (core[2] - core[0]) * (core[3] - core[1])

    cell_area = 0.0
    macro_area = 0.0
    for master, _ in design.components.values():
        if master not in sizes:
            check(False, f"master {master} has a LEF size")
            continue
        width_um, height_um, kind = sizes[master]
        if kind.startswith("BLOCK"):
            macro_area += width_um * height_um
        elif kind == "CORE":
            cell_area += width_um * height_um
    target = float(config["FLOOR_UTILIZATION"])
    utilization = 100.0 * (cell_area + macro_area) / core_area
    check(abs(utilization - target) <= UTILIZATION_TOLERANCE_PCT,
          f"utilization at the floorplan {utilization:.1f}% is within {UTILIZATION_TOLERANCE_PCT}% of {target:.0f}%")

    short = [row for row in design.rows if row[2] < MIN_ROW_PIECE_UM]
    check(not short, f"no row piece is under {MIN_ROW_PIECE_UM:.0f} um ({len(short)} found)")
    return core


def macro_boxes(design, sizes):
    """Master, box and orientation of every placed macro."""
    macros = {}
    for name, (master, place) in design.components.items():
        if sizes.get(master, (0, 0, ""))[2].startswith("BLOCK"):
            if place is None:
                check(False, f"macro {unescape(name)} is placed")
                continue
            width_um, height_um, _ = sizes[master]
            macros[name] = (master, place[0], place[1], place[0] + width_um, place[1] + height_um, place[2])
    return macros


def macro_checks(design, sizes, core, config):
    """Macro places, orientations, keep-outs."""
    macros = macro_boxes(design, sizes)
    counts = collections.Counter(master for master, *_ in macros.values())
    check(counts == {BANK: 16, BUFFER: 2, PARAM: 1}, f"19 macros of the plan ({dict(counts)})")

    core_left, core_bottom, core_right, core_top = core
    for name, (master, x0, y0, x1, y1, orient) in macros.items():
        inside = x0 >= core_left - 1e-3 and y0 >= core_bottom - 1e-3 and x1 <= core_right + 1e-3 and y1 <= core_top + 1e-3
        on_grid = abs(round(x0 / 0.054) * 0.054 - x0) < 1e-3 and abs(round(y0 / 0.048) * 0.048 - y0) < 1e-3
        if not (inside and on_grid):
            check(False, f"{unescape(name)} lies in the core on the site and M4 track grid")
    names = list(macros)
    overlaps = [(a, b) for i, a in enumerate(names) for b in names[i + 1:]
                if macros[a][1] < macros[b][3] - 1e-3 and macros[b][1] < macros[a][3] - 1e-3
                and macros[a][2] < macros[b][4] - 1e-3 and macros[b][2] < macros[a][4] - 1e-3]
    check(not overlaps, f"macros do not overlap ({len(overlaps)} pairs)")

    # Bank rows: pairs of a mirrored and a plain bank facing a channel
    for row_name, flush in (("north", core_top), ("south", core_bottom)):
        row = sorted((m for m in macros.values() if m[0] == BANK and
                      abs((m[4] if row_name == "north" else m[2]) - flush) < 1e-3), key=lambda m: m[1])
        check(len(row) == 8, f"{row_name} bank row holds 8 banks flush with the {row_name} edge ({len(row)})")
        orients = [m[5] for m in row]
        check(orients == ["FN", "N"] * 4, f"{row_name} bank row alternates mirrored and plain banks ({' '.join(orients)})")
        channels = [row[i + 1][1] - row[i][3] for i in range(0, len(row) - 1, 2)]
        check(all(gap >= MIN_ROW_PIECE_UM for gap in channels),
              f"{row_name} bank pairs face channels of {MIN_ROW_PIECE_UM:.0f} um or more ({', '.join(f'{g:.2f}' for g in channels)})")

    buffers = sorted((m for m in macros.values() if m[0] == BUFFER), key=lambda m: m[1])
    if len(buffers) == 2:
        west, east = buffers
        check(west[5] == "FN" and east[5] == "N" and east[1] - west[3] >= MIN_ROW_PIECE_UM,
              f"offset buffers are a mirrored pair facing a channel ({west[5]} {east[5]}, {east[1] - west[3]:.2f} um)")
        check(abs(west[4] - core_top) < 1e-3 and abs(east[4] - core_top) < 1e-3 and west[1] - core_left < EDGE_REACH_UM,
              "offset buffers stand in the north-west corner")
    for master, x0, y0, x1, y1, orient in macros.values():
        if master == PARAM:
            check(orient == "N" and abs(y1 - core_top) < 1e-3 and core_right - x1 < 0.5,
                  f"parameter memory is flush with the north-east corner, pins west ({orient})")

    # Keep-outs: no standard cell within the row halo of a macro
    halo_x = float(config.get("MACRO_ROWS_HALO_X", "0"))
    halo_y = float(config.get("MACRO_ROWS_HALO_Y", "0"))
    intruders = 0
    for name, (master, place) in design.components.items():
        if place is None or sizes.get(master, (0, 0, "BLOCK"))[2].startswith("BLOCK"):
            continue
        width_um, height_um, _ = sizes[master]
        for _, x0, y0, x1, y1, _ in macros.values():
            if (place[0] < x1 + halo_x - 1e-3 and place[0] + width_um > x0 - halo_x + 1e-3
                    and place[1] < y1 + halo_y - 1e-3 and place[1] + height_um > y0 - halo_y + 1e-3):
                intruders += 1
                break
    check(intruders == 0, f"no cell within the macro keep-outs ({intruders} found)")
    return macros


def pin_checks(design, macros):
    """Pin sides, and no pin over a macro."""
    left, bottom, right, top = design.die
    south_banks = [m[1] for m in macros.values() if m[0] == BANK and m[2] - bottom < EDGE_REACH_UM]
    south_end = min(south_banks) if south_banks else right
    wrong = []
    for name, (_, point) in design.pins.items():
        port = unescape(name)
        side = next((s for s, patterns in SIDES if any(re.fullmatch(p.replace("*", ".*"), port) for p in patterns)), None)
        if point is None or side is None:
            wrong.append(f"{port} unplaced or without a side")
            continue
        x, y, _ = point
        found = {"west": abs(x - left) < 0.5, "east": abs(x - right) < 0.5, "south": abs(y - bottom) < 0.5}[side]
        if side == "south":
            found = found and x <= south_end
        if side == "east":
            found = found and abs(y - (top + bottom) / 2) <= 0.15 * (top - bottom)
        covered = any(m[1] - 1.0 <= x <= m[3] + 1.0 and m[2] - 1.0 <= y <= m[4] + 1.0 or
                      (abs(x - left) < 0.5 and m[1] - left < EDGE_REACH_UM and m[2] - 1.0 <= y <= m[4] + 1.0) or
                      (abs(y - bottom) < 0.5 and m[2] - bottom < EDGE_REACH_UM and m[1] - 1.0 <= x <= m[3] + 1.0)
                      for m in macros.values())
        if not found or covered:
            wrong.append(f"{port} at {x:.2f},{y:.2f}")
    check(not wrong, f"{len(design.pins)} ports on their edges, none over a macro"
          + (f" ({len(wrong)} wrong, such as {', '.join(wrong[:4])})" if wrong else ""))

    # Signal pins on the signal layers
    lowest, highest = (int(layer[1:]) for layer in SIGNAL_LAYERS)
    off_layer = [f"{unescape(name)} on {point[2]}" for name, (_, point) in design.pins.items()
                 if point is not None and not (re.fullmatch(r"M\d", point[2]) and lowest <= int(point[2][1:]) <= highest)]
    check(not off_layer, f"port shapes on {SIGNAL_LAYERS[0]} to {SIGNAL_LAYERS[1]}"
          + (f" ({len(off_layer)} off them, such as {', '.join(off_layer[:4])})" if off_layer else ""))


def scan_checks(design):
    """Chains from scan_in[n] to scan_out[n], balanced, each on one clock."""
    loads = collections.defaultdict(list)
    drivers = {}
    pin_net = {}
    for net, terminals in design.nets.items():
        for component, pin in terminals:
            pin_net[(component, pin)] = net
            loads[net].append((component, pin))
    masters = {name: master for name, (master, _) in design.components.items()}
    port_net = {unescape(name): net for name, (net, _) in design.pins.items()}
    net_port = {net: port for port, net in port_net.items()}
    flops = {name for name, master in masters.items() if master.startswith("SDFH")}
    others = [name for name, master in masters.items() if re.match(r"^(DFF|SDFL)", master)]
    check(not others, f"every register is a scan flop ({len(others)} non-scan flops)")

    # Leave out the unused spare flops, told by their tied inputs and open outputs
    # A spare flop that a change has wired in is a scan flop like any other.
    unused, placed = spare_cells.spare_flops(design.cells(), port_net.values())
    print(f"{prefix}: {len(unused)} unused spare flops of {placed} placed stay off the chains and scan_en")
    flops -= unused

    def through_buffers(net, wanted):
        """Follow a net through buffers and inverter pairs to the cells and ports that it reaches."""
        reached, front, seen = [], [(net, False)], set()
        while front:
            current, inverted = front.pop()
            if current is None or (current, inverted) in seen:
                continue
            seen.add((current, inverted))
            if net_port.get(current) is not None and not inverted:
                reached.append(("PIN", net_port[current]))
            for component, pin in loads[current]:
                master = masters.get(component, "")
                if re.match(r"^(BUF|HB)", master) and pin == "A":
                    front.append((pin_net.get((component, "Y")), inverted))
                elif re.match(r"^INV", master) and pin == "A":
                    front.append((pin_net.get((component, "Y")), not inverted))
                elif component != "PIN" and (wanted is None or pin == wanted) and not inverted:
                    reached.append((component, pin))
        return reached

    def clock_root(component):
        net = pin_net.get((component, "CLK"))
        for _ in range(64):
            if net is None:
                return None
            if net in net_port:
                return net_port[net]
            driver = next(((c, p) for c, p in design.nets.get(net, []) if p in ("Y", "GCLK")), None)
            if driver is None:
                return None
            pin = "CLK" if driver[1] == "GCLK" else "A"
            net = pin_net.get((driver[0], pin))
        return None

    lengths = []
    chained = set()
    for index in range(CHAINS):
        net = port_net.get(f"scan_in[{index}]")
        order = []
        end = None
        while net is not None:
            reached = through_buffers(net, "SI")
            nexts = [c for c, p in reached if c != "PIN" and c in flops]
            ports = [p for c, p in reached if c == "PIN"]
            if ports:
                end = ports[0]
            if len(nexts) != 1:
                break
            order.append(nexts[0])
            net = pin_net.get((nexts[0], "QN"))
            if len(order) > len(flops):
                break
        roots = collections.Counter(clock_root(flop) for flop in order)
        expected = "clk" if index < CLOCK_CHAINS else "axi_clk"
        check(end == f"scan_out[{index}]" and order and set(roots) == {expected},
              f"chain {index}: scan_in[{index}] to {end}, {len(order)} flops on {dict(roots)}")
        lengths.append(len(order))
        chained.update(order)
    clock_lengths = lengths[:CLOCK_CHAINS]
    check(max(clock_lengths) - min(clock_lengths) <= 1,
          f"chains 0 to {CLOCK_CHAINS - 1} are balanced ({min(clock_lengths)} to {max(clock_lengths)} flops)")
    check(chained == flops, f"every scan flop is on a chain ({len(chained)} of {len(flops)})")

    enables = through_buffers(port_net.get("scan_en"), "SE")
    reached = {c for c, p in enables if c in flops}
    direct = [c for c, p in loads[port_net.get("scan_en")] if c != "PIN"]
    check(reached == flops and len(direct) <= 64,
          f"scan_en reaches every scan flop through a buffer tree ({len(reached)} flops, {len(direct)} loads on the port net)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--config", required=True, help="flow settings (flow/config.mk)")
    parser.add_argument("--floorplan", required=True, help="DEF after the power grid")
    parser.add_argument("--placed", required=True, help="DEF after placement")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and macro LEF files")
    args = parser.parse_args()

    config = read_config(args.config)
    check((config.get("MIN_ROUTING_LAYER"), config.get("MAX_ROUTING_LAYER")) == SIGNAL_LAYERS,
          f"signal layers {config.get('MIN_ROUTING_LAYER')} to {config.get('MAX_ROUTING_LAYER')}")
    sizes = read_lef_sizes(args.lef)

    print(f"check_floorplan: reading {args.floorplan}")
    floorplan = Def(args.floorplan)
    core = floorplan_checks(floorplan, sizes, config)
    print(f"check_floorplan: reading {args.placed}")
    placed = Def(args.placed)
    check(placed.die == floorplan.die, "placement keeps the floorplan's die")
    macros = macro_checks(placed, sizes, core, config)
    pin_checks(placed, macros)
    scan_checks(placed)

    print(f"check_floorplan: {len(failures)} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
