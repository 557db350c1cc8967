#!/usr/bin/env python3
# Read back the hand-off views

import argparse
import collections
import os
import re
import subprocess
import sys

CORNERS = ("slow", "typical", "fast")
DIE = (272.16, 136.08)

# Physical cells, which have no timing view, and the vias that the GDS holds as cells
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
GDS_VIA = re.compile(r"^VIA_")


def parse_args():
    parser = argparse.ArgumentParser(description="Read back the hand-off views of dds")
    parser.add_argument("--views", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--cell-lefs", nargs="+", required=True)
    parser.add_argument("--slow-libs", nargs="+", required=True)
    parser.add_argument("--fast-libs", nargs="+", required=True)
    parser.add_argument("--openroad", default="openroad")
    parser.add_argument("--sta", default="sta")
    parser.add_argument("--timeout", type=int, default=900)
    return parser.parse_args()


class Check:
    def __init__(self):
        self.failures = []

    def fail(self, message):
        print(f"handoff_check: FAIL {message}", flush=True)
        self.failures.append(message)

    def note(self, message):
        print(f"handoff_check: {message}", flush=True)


def run_tool(check, name, command, env, log_path, timeout):
    check.note(f"{name}: running")
    try:
        result = subprocess.run(command, env={**os.environ, **env}, stdout=subprocess.PIPE,
                                stderr=subprocess.STDOUT, text=True, timeout=timeout)
    except FileNotFoundError:
        check.fail(f"{name}: {command[0]} not found")
        return None
    except subprocess.TimeoutExpired:
        check.fail(f"{name}: no result within {timeout} s")
        return None
    with open(log_path, "w") as log:
        log.write(result.stdout)
    lines = result.stdout.splitlines()
    for line in lines:
        if line.startswith("readback: "):
            check.note(f"{name}: {line[len('readback: '):]}")
    errors = [line for line in lines if re.match(r"^(Error|\[ERROR|readback: error)", line)]
    if result.returncode != 0 or errors:
        check.fail(f"{name}: exit {result.returncode}, {errors[0] if errors else 'see ' + log_path}")
        return None
    return lines


def field(lines, pattern):
    for line in lines:
        found = re.search(pattern, line)
        if found:
            return found
    return None


# Largest clock-to-output of each output pin in a Liberty model
def clock_to_output(path):
    delays = {}
    pin = None
    related = None
    kind = None
    in_cell_delay = False
    with open(path) as lib:
        for line in lib:
            stripped = line.strip()
            found = re.match(r'pin\("([^"]+)"\)', stripped)
            if found:
                pin = found.group(1)
                continue
            found = re.match(r'related_pin : "([^"]+)"', stripped)
            if found:
                related = found.group(1)
                continue
            found = re.match(r"timing_type : (\w+)", stripped)
            if found:
                kind = found.group(1)
                continue
            if re.match(r"cell_(rise|fall)\(", stripped):
                in_cell_delay = True
                continue
            if in_cell_delay and stripped.startswith("values("):
                in_cell_delay = False
                if kind == "rising_edge" and related in ("clk", "axi_clk"):
                    value = float(stripped[len('values("'):].split(",")[0].strip('"'))
                    delays[pin] = max(value, delays.get(pin, 0.0))
    return delays


# Instances of each master in the netlist's top module
def netlist_masters(path):
    counts = collections.Counter()
    instance = re.compile(r"^\s+([A-Za-z_]\w*)\s+(\\\S+\s+|[A-Za-z_][\w$]*\s*)\(")
    with open(path) as netlist:
        for line in netlist:
            found = instance.match(line)
            if found and found.group(1) not in ("input", "output", "inout", "wire", "assign"):
                counts[found.group(1)] += 1
    return counts


def check_gds(check, path, netlist_counts):
    try:
        import klayout.db as db
    except ImportError:
        check.fail("gds: the klayout module is missing from this Python")
        return
    check.note("gds: reading")
    layout = db.Layout()
    try:
        layout.read(path)
    except Exception as error:
        check.fail(f"gds: {error}")
        return
    tops = [cell.name for cell in layout.top_cells()]
    if tops != ["dds"]:
        check.fail(f"gds: top cells {tops}, expected dds alone")
        return
    top = layout.top_cell()
    box = top.dbbox()
    check.note(f"gds: top dds, box {box.left:.3f} {box.bottom:.3f} {box.right:.3f} {box.top:.3f} um")
    if abs(box.left) > 1e-3 or abs(box.bottom) > 1e-3 or abs(box.right - DIE[0]) > 1e-3 \
            or abs(box.top - DIE[1]) > 1e-3:
        check.fail(f"gds: box differs from the die 0 0 {DIE[0]} {DIE[1]}")
    gds_counts = collections.Counter()
    for instance in top.each_inst():
        gds_counts[instance.cell.name] += instance.size()
    vias = sum(count for name, count in gds_counts.items() if GDS_VIA.match(name))
    physical = sum(count for name, count in gds_counts.items() if PHYSICAL_ONLY.match(name))
    cells = sum(gds_counts.values()) - vias
    check.note(f"gds: {cells} cell instances, {physical} of them taps, fill and decap, and {vias} vias")
    check.note(f"gds: netlist {sum(netlist_counts.values())} instances of {len(netlist_counts)} masters")
    differ = []
    for name in sorted(set(gds_counts) | set(netlist_counts)):
        if GDS_VIA.match(name):
            continue
        if gds_counts[name] != netlist_counts[name]:
            differ.append(f"{name} gds {gds_counts[name]} netlist {netlist_counts[name]}")
    if differ:
        check.fail(f"gds: {len(differ)} masters differ from the netlist, first {differ[:3]}")
    else:
        check.note(f"gds: every one of {len(netlist_counts)} masters has the netlist's count")


def main():
    args = parse_args()
    check = Check()
    views = os.path.abspath(args.views)
    os.makedirs(args.work, exist_ok=True)
    view = {name: os.path.join(views, name) for name in
            ["dds.lef", "dds.v", "dds_func.sdc", "dds_shift.sdc", "dds.gds"]
            + [f"dds_{corner}.lib" for corner in CORNERS] + [f"dds_{corner}.spef" for corner in CORNERS]}
    here = os.path.dirname(os.path.abspath(__file__))

    # Check that every view is there
    missing = [name for name, path in view.items() if not os.path.isfile(path) or os.path.getsize(path) == 0]
    for name in missing:
        check.fail(f"{name} is missing or empty")
    if missing:
        return finish(check)
    for name, path in view.items():
        check.note(f"{name}: {os.path.getsize(path)} bytes")

    # Read the abstract and models with OpenROAD
    lines = run_tool(check, "openroad", [args.openroad, "-no_init", "-no_splash", "-exit",
                                         os.path.join(here, "readback_abstract.tcl")],
                     {"READBACK_TECH_LEF": args.tech_lef, "READBACK_CELL_LEFS": " ".join(args.cell_lefs),
                      "READBACK_LEF": view["dds.lef"],
                      "READBACK_LIBS": " ".join(view[f"dds_{corner}.lib"] for corner in CORNERS)},
                     os.path.join(args.work, "abstract.log"), args.timeout)
    lef_pins = None
    if lines is not None:
        found = field(lines, r"readback: lef class (\S+) size (\S+) (\S+) signal_pins (\d+) supply_pins (\S+)")
        if not found:
            check.fail("openroad: no size line for the abstract")
        else:
            lef_pins = int(found.group(4))
            if found.group(1) != "BLOCK":
                check.fail(f"lef: class {found.group(1)}, expected BLOCK")
            if abs(float(found.group(2)) - DIE[0]) > 1e-3 or abs(float(found.group(3)) - DIE[1]) > 1e-3:
                check.fail(f"lef: size {found.group(2)} x {found.group(3)}, expected {DIE[0]} x {DIE[1]}")
            supplies = sorted(item.split(":")[0] for item in found.group(5).split(","))
            if supplies != ["VDD", "VSS"]:
                check.fail(f"lef: supply pins {supplies}, expected VDD and VSS")
        for corner in CORNERS:
            found = field(lines, rf"readback: liberty dds_{corner} pins (\d+)")
            if not found:
                check.fail(f"liberty: no pin count for dds_{corner}")
            elif lef_pins is not None and int(found.group(1)) != lef_pins:
                check.fail(f"liberty: dds_{corner} has {found.group(1)} pins, the abstract {lef_pins}")

    # Check that each model is its own corner's
    # Every output must leave the clock later at SS than at TT, and later at TT than at FF. Models
    # written with several corners loaded give the fast one the slow clock-to-output.
    delays = {corner: clock_to_output(view[f"dds_{corner}.lib"]) for corner in CORNERS}
    outputs = sorted(set(delays["slow"]) & set(delays["typical"]) & set(delays["fast"]))
    for corner in CORNERS:
        if len(delays[corner]) != len(outputs):
            check.fail(f"liberty: dds_{corner} has clock-to-output arcs on {len(delays[corner])} outputs, "
                       f"all three corners on {len(outputs)}")
    if not outputs:
        check.fail("liberty: no clock-to-output arc found")
    else:
        unordered = [pin for pin in outputs
                     if not delays["slow"][pin] > delays["typical"][pin] > delays["fast"][pin]]
        worst = max(outputs, key=lambda pin: delays["slow"][pin])
        check.note(f"liberty: {len(outputs)} outputs, largest clock-to-output {worst} "
                   + ", ".join(f"{corner} {delays[corner][worst]:.1f}" for corner in CORNERS) + " ps")
        if unordered:
            check.fail(f"liberty: {len(unordered)} outputs not slower at SS than TT than FF, "
                       f"first {unordered[0]}")

    # Read the netlist, constraints and parasitics with sta, one corner a session
    corner_libs = {"slow": args.slow_libs, "fast": args.fast_libs,
                   "typical": [lib.replace("_FF_", "_TT_") for lib in args.fast_libs]}
    sessions = [("slow", "func"), ("typical", "shift"), ("fast", "func")]
    netlist_ports = None
    for corner, mode in sessions:
        name = f"sta {corner} {mode}"
        lines = run_tool(check, name, [args.sta, "-no_init", "-no_splash", "-exit",
                                       os.path.join(here, "readback_timing.tcl")],
                         {"READBACK_CELL_LIBS": " ".join(corner_libs[corner]), "READBACK_NETLIST": view["dds.v"],
                          "READBACK_SDC": view[f"dds_{mode}.sdc"], "READBACK_SPEF": view[f"dds_{corner}.spef"]},
                         os.path.join(args.work, f"timing_{corner}_{mode}.log"), args.timeout)
        if lines is None:
            continue
        found = field(lines, r"readback: netlist ports (\d+)")
        netlist_ports = int(found.group(1)) if found else None
        if netlist_ports is None or (lef_pins is not None and netlist_ports != lef_pins):
            check.fail(f"{name}: netlist has {netlist_ports} ports, the abstract {lef_pins}")
        warnings = []
        for line in lines:
            black_box = re.search(r"module (\S+) not found", line)
            if not line.startswith("Warning") or (black_box and PHYSICAL_ONLY.match(black_box.group(1))):
                continue
            if any(os.path.basename(view[key]) in line for key in ("dds.v", f"dds_{mode}.sdc", f"dds_{corner}.spef")):
                warnings.append(line)
        if warnings:
            check.fail(f"{name}: {len(warnings)} warnings on the views, first {warnings[0]}")
        found = field(lines, r"readback: spef unannotated drivers (\d+) without load (\d+)")
        if not found:
            check.fail(f"{name}: no parasitic annotation count")
        elif int(found.group(1)) != int(found.group(2)):
            check.fail(f"{name}: {int(found.group(1)) - int(found.group(2))} drivers with loads have no parasitics")
        else:
            check.note(f"{name}: every driver with a load annotated")

    # Compare the GDS's cells with the netlist's
    check_gds(check, view["dds.gds"], netlist_masters(view["dds.v"]))
    return finish(check)


def finish(check):
    if check.failures:
        print(f"handoff_check: FAILED, {len(check.failures)} problems")
        return 1
    print("handoff_check: passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
