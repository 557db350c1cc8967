#!/usr/bin/env python3
"""Memory clock gate duty and clock pin power on the workload run."""

import argparse
import json
import pathlib
import re
import subprocess
import sys
import time

RUN = "+test=workload"
LINE = re.compile(r"gate_duty: (\S+) gated (\d+) cycles (\d+)")

# Gate groups: checker path, macro, clock pin, gate count and the plan's duty
GROUPS = [
    ("bank rclk", r"\.g_bank\[\d+\]\.bank\.read_check$", "fakeregfile_128x64", "rclk", 16, "about 50%"),
    ("bank wclk", r"\.g_bank\[\d+\]\.bank\.write_check$", "fakeregfile_128x64", "wclk", 16, "1.4% to 5.6%"),
    ("offset buffers", r"\.g_offset\[\d+\]\.buffer\.check$", "fakeram_256x128", "clk", 2, "about 50%"),
    ("parameter memory", r"\.params\.check$", "fakeram7_64x256", "clk", 1, "near 0%"),
]
GATES = sum(group[4] for group in GROUPS)
PREFIX = {"f": 1e-15, "p": 1e-12, "n": 1e-9, "u": 1e-6, "m": 1e-3, "": 1.0}


def fail(message):
    print(f"gate_duty: FAIL: {message}")
    sys.exit(1)


def parse_liberty(path):
    # Split into words, strings and punctuation after removing comments and line continuations
    text = re.sub(r"/\*.*?\*/", " ", path.read_text(), flags=re.S).replace("\\\n", " ")
    tokens = re.findall(r'"[^"]*"|[(){}:;,]|[^\s(){}:;,"]+', text) + ["}"]
    root, end = parse_group(tokens, 0, "file", [])
    if end != len(tokens):
        raise ValueError(f"text after the library group at word {end}")
    return root


def parse_group(tokens, pos, kind, args):
    group = {"kind": kind, "args": args, "attrs": {}, "groups": []}
    while tokens[pos] != "}":
        name, mark = tokens[pos], tokens[pos + 1]
        if mark == ":":
            group["attrs"][name] = tokens[pos + 2].strip('"')
            pos += 3
        elif mark == "(":
            end = tokens.index(")", pos)
            values = [token.strip('"') for token in tokens[pos + 2:end] if token != ","]
            pos = end + 1
            if tokens[pos] == "{":
                child, pos = parse_group(tokens, pos + 1, name, values)
                group["groups"].append(child)
                continue
            group["attrs"][name] = values
        else:
            raise ValueError(f"unexpected '{mark}' after '{name}'")
        if tokens[pos] == ";":
            pos += 1
    return group, pos + 1


def children(group, kind, name=None):
    return [child for child in group["groups"] if child["kind"] == kind and (name is None or name in child["args"])]


def cycle_energy_pj(lib_dir, macro, pin_name):
    # Read the clock pin's rise and fall energy, the largest over input slew
    path = lib_dir / f"{macro}.lib"
    if not path.is_file():
        fail(f"{path} is missing")
    try:
        root = parse_liberty(path)
    except (ValueError, IndexError) as error:
        fail(f"{path} is not readable Liberty: {error}")
    library = children(root, "library", macro)
    cells = children(library[0], "cell", macro) if library else []
    pins = children(cells[0], "pin", pin_name) if cells else []
    if not pins or pins[0]["attrs"].get("clock") != "true":
        fail(f"{path} has no clock pin {pin_name} in cell {macro}")

    # Convert pF x V^2 to pJ
    capacitance = library[0]["attrs"].get("capacitive_load_unit", [])
    voltage = re.fullmatch(r"([\d.]+)([a-z]?)V", library[0]["attrs"].get("voltage_unit", ""))
    unit = re.fullmatch(r"([a-z]?)f", capacitance[1].lower()) if len(capacitance) == 2 else None
    if not voltage or not unit:
        fail(f"{path}: no capacitive_load_unit or voltage_unit")
    scale = float(capacitance[0]) * PREFIX[unit.group(1)] * (float(voltage.group(1)) * PREFIX[voltage.group(2)]) ** 2 / 1e-12

    energy = {}
    for edge in ("rise_power", "fall_power"):
        tables = [table for power in children(pins[0], "internal_power") for table in children(power, edge)]
        values = [float(value) for table in tables for row in table["attrs"].get("values", []) for value in row.split(",")]
        if not values:
            fail(f"{path}: pin {pin_name} has no {edge} values")
        energy[edge] = max(values) * scale
    return energy["rise_power"], energy["fall_power"]


def run_workload(args, design, log):
    # Build the file list: models, design, bench, then the counters' bind
    if RUN not in design["bench"]["plusargs"]:
        fail(f"the bench list has no {RUN} run")
    # The description's paths count from the project's root, where make runs
    project = pathlib.Path.cwd()
    sources = [model.resolve() for model in args.models]
    sources += [(project / name).resolve() for name in design["files"] + design["bench"]["files"]]
    sources.append(args.bind.resolve())
    for path in sources:
        if not path.is_file():
            fail(f"{path} is missing")
    files = args.build / "files.f"
    files.write_text("\n".join(map(str, sources)) + "\n")

    # Run the workload
    print(f"gate_duty: running {RUN} with {len(sources)} files")
    if log.exists():
        log.unlink()
    start = time.time()
    status = subprocess.run([*args.simulate.split(), "zero", design["bench"]["top"], str(files), str(log),
                             RUN]).returncode
    print(f"gate_duty: simulation ended with status {status} in {time.time() - start:.1f} s")
    if status != 0:
        fail(f"the simulation failed with status {status}, see {log}")


def read_gates(log):
    # Collect the counters' lines and check every one
    if not log.is_file():
        fail(f"{log} is missing")
    lines = log.read_text(errors="replace").splitlines()
    if "BENCH PASS" not in lines:
        fail(f"{log} has no BENCH PASS line")
    gates = {}
    for line in lines:
        if not line.startswith("gate_duty:"):
            continue
        match = LINE.fullmatch(line.strip())
        if not match:
            fail(f"unparsed line in {log}: {line.strip()}")
        path, gated, cycles = match.group(1), int(match.group(2)), int(match.group(3))
        if path in gates:
            fail(f"{path} is reported twice")
        if cycles == 0:
            fail(f"{path} counted no clk cycles")
        if gated > cycles:
            fail(f"{path} has more gated edges than clk cycles")
        gates[path] = (gated, cycles)
    if len(gates) != GATES:
        fail(f"{len(gates)} gates reported in {log}, {GATES} expected")
    return gates


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", default="design.json", type=pathlib.Path)
    parser.add_argument("--liberty", required=True, type=pathlib.Path, help="folder of the kit's macro Liberty views")
    parser.add_argument("--build", required=True, type=pathlib.Path, help="folder for the simulation")
    parser.add_argument("--log", type=pathlib.Path, help="read this workload log instead of running the simulation")
    parser.add_argument("--models", nargs="+", default=[], type=pathlib.Path, help="macro and clock gate models")
    parser.add_argument("--bind", type=pathlib.Path, default=pathlib.Path("tests/gate_duty_bind.sv"))
    parser.add_argument("--simulate", help="simulator hook: HOOK zero TOP FILELIST LOG PLUSARGS")
    args = parser.parse_args()

    design = json.loads(args.design.read_text())
    period_ns = next(clock["period_ns"] for clock in design["clocks"] if clock["port"] == "clk")
    frequency_ghz = 1 / period_ns

    # Measure or read the workload
    args.build = args.build.resolve()
    args.build.mkdir(parents=True, exist_ok=True)
    if args.log:
        log = args.log
    elif args.simulate and args.models:
        log = args.build / "workload.log"
        run_workload(args, design, log)
    else:
        fail("give --log, or --simulate with --models")
    gates = read_gates(log)
    print(f"gate_duty: {len(gates)} gates read from {log}")
    print("gate_duty: window is every clk cycle of the workload run after the first release of rst_n")

    # Read each group's clock pin energy, a rise and a fall for every gated cycle
    print(f"gate_duty: clk {frequency_ghz:.3f} GHz ({period_ns} ns)")
    energy = {}
    for _, _, macro, pin, _, _ in GROUPS:
        rise, fall = cycle_energy_pj(args.liberty, macro, pin)
        energy[macro, pin] = rise + fall
        print(f"gate_duty: {macro} {pin}: {rise:.3f} pJ rise, {fall:.3f} pJ fall, "
              f"{(rise + fall) * frequency_ghz:.3f} mW ungated")

    # Sort the gates into groups
    members = {group[0]: [] for group in GROUPS}
    for path in sorted(gates, key=lambda path: [int(part) if part.isdigit() else part
                                                 for part in re.split(r"(\d+)", path)]):
        found = [group for group in GROUPS if re.search(group[1], path)]
        if len(found) != 1:
            fail(f"{path} belongs to no gate group")
        members[found[0][0]].append(path)
    for name, _, _, _, count, _ in GROUPS:
        if len(members[name]) != count:
            fail(f"{len(members[name])} gates in {name}, {count} expected")

    # Report each gate
    print()
    print(f"{'gate':52s} {'group':16s} {'gated':>7s} {'cycles':>7s} {'duty':>7s} {'mW':>7s}")
    for name, _, macro, pin, _, _ in GROUPS:
        for path in members[name]:
            gated, cycles = gates[path]
            duty = gated / cycles
            print(f"{path:52s} {name:16s} {gated:7d} {cycles:7d} {100 * duty:6.2f}% "
                  f"{duty * energy[macro, pin] * frequency_ghz:7.3f}")

    # Report each group and the total
    print()
    print(f"{'group':16s} {'gates':>5s} {'duty':>7s} {'plan':>13s} {'mW':>8s} {'ungated mW':>11s}")
    total = ungated_total = 0.0
    for name, _, macro, pin, count, plan in GROUPS:
        gated = sum(gates[path][0] for path in members[name])
        cycles = sum(gates[path][1] for path in members[name])
        power = sum(gates[path][0] / gates[path][1] for path in members[name]) * energy[macro, pin] * frequency_ghz
        ungated = count * energy[macro, pin] * frequency_ghz
        total += power
        ungated_total += ungated
        print(f"{name:16s} {count:5d} {100 * gated / cycles:6.2f}% {plan:>13s} {power:8.2f} {ungated:11.2f}")
    print(f"{'total':16s} {GATES:5d} {100 * total / ungated_total:6.2f}% {'':>13s} {total:8.2f} {ungated_total:11.2f}")
    print()
    print(f"gate_duty: PASS, {GATES} gates, {total:.2f} mW against {ungated_total:.2f} mW ungated")
    return 0


if __name__ == "__main__":
    sys.exit(main())
