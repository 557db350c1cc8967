#!/usr/bin/env python3
"""Scan shift simulation of the final netlist."""

import argparse
import collections
import pathlib
import re
import subprocess
import sys
import time

import spare_cells

# Chains of the specification's Test section
CHAINS = 16
CLOCK_CHAINS = 15
SHIFT_PERIOD_NS = 5.0
PASS_LINE = "scan_shift: PASS"

INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.([A-Za-z0-9_]+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)")
VT_SUFFIX = re.compile(r"\b([A-Za-z0-9]+)_ASAP7_75t_(L|SL)\b")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg", "endmodule"}


def fail(message):
    print(f"scan_shift: FAIL: {message}")
    sys.exit(1)


def read_netlist(path):
    """Cells of a flat netlist as name: (master, {pin: net})."""
    text = path.read_text()
    cells = {}
    for master, name, body in INSTANCE.findall(text):
        if master in KEYWORDS:
            continue
        pins = {pin: net.strip() for pin, net in CONNECTION.findall(body)}
        cells[name.strip()] = (master, pins)
    if not cells:
        fail(f"{path} holds no cells")
    return text, cells


def output_nets(text):
    """Nets of the netlist's output ports, which carry the ports' names."""
    nets = set()
    for high, low, name in re.findall(r"^\s*output\s+(?:\[(\d+):(\d+)\]\s+)?(\S+?)\s*;", text, re.M):
        if high:
            nets.update(f"{name}[{bit}]" for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1))
        else:
            nets.add(name)
    if not nets:
        fail("the netlist declares no output port")
    return nets


def trace_chains(cells, outputs, added=0):
    """Length and inversion of each chain from scan_in[n] to scan_out[n]."""
    loads = collections.defaultdict(list)
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if pin not in ("Y", "QN", "GCLK", "H", "L"):
                loads[net].append((name, master, pin))
    flops = {name for name, (master, _) in cells.items() if master.startswith("SDFH")}
    others = [name for name, (master, _) in cells.items() if re.match(r"^(DFF|SDFL|DHL|DLL)", master)]
    if others:
        fail(f"{len(others)} registers are not scan flops, such as {others[0]}")

    # Leave out the unused spare flops, told by their tied inputs and open outputs
    unused, placed = spare_cells.spare_flops(cells, outputs)
    print(f"scan_shift: {len(unused)} unused spare flops of {placed} placed stay off the chains")
    flops -= unused

    def next_stage(net):
        """Follow buffers and inverters to the next scan input or to a scan output."""
        found = []
        front = [(net, 0)]
        seen = set()
        while front:
            current, inversions = front.pop()
            if (current, inversions % 2) in seen:
                continue
            seen.add((current, inversions % 2))
            match = re.fullmatch(r"scan_out\[(\d+)\]", current)
            if match:
                found.append(("port", int(match.group(1)), inversions))
            for name, master, pin in loads.get(current, ()):
                if pin == "A" and re.match(r"^(BUF|HB)", master):
                    front.append((cells[name][1]["Y"], inversions))
                elif pin == "A" and master.startswith("INV"):
                    front.append((cells[name][1]["Y"], inversions + 1))
                elif pin == "SI" and name in flops:
                    found.append(("flop", name, inversions))
        return found

    chains = []
    chained = set()
    for index in range(CHAINS):
        net = f"scan_in[{index}]"
        length = 0
        inversions = 0
        while True:
            found = next_stage(net)
            if len(found) != 1:
                fail(f"chain {index} branches or ends after {length} flops ({len(found)} successors of {net})")
            kind, target, count = found[0]
            inversions += count
            if kind == "port":
                if target != index:
                    fail(f"chain {index} ends at scan_out[{target}]")
                break
            if target in chained:
                fail(f"chain {index} reaches {target} a second time")
            chained.add(target)
            length += 1
            inversions += 1
            net = cells[target][1]["QN"]
        chains.append((length, inversions % 2))
        print(f"scan_shift: chain {index:2d}: {length} flops, {'inverting' if inversions % 2 else 'not inverting'}")

    if chained != flops:
        fail(f"{len(flops - chained)} of {len(flops)} scan flops lie on no chain")
    clock_lengths = [length for length, _ in chains[:CLOCK_CHAINS]]
    # The flow balances the chains to one flop, and an ECO may stitch its own registers in after that
    if max(clock_lengths) - min(clock_lengths) > 1 + added:
        fail(f"chains 0 to {CLOCK_CHAINS - 1} are unbalanced ({min(clock_lengths)} to {max(clock_lengths)} flops, "
             f"{1 + added} allowed)")
    print(f"scan_shift: {len(chained)} scan flops on {CHAINS} chains")
    return chains


def write_inputs(text, chains, build, models, bench):
    """Netlist copy, chain table and file list for the simulator."""
    build.mkdir(parents=True, exist_ok=True)

    # Map every Vt to the kit's RVT models, which alone exist as Verilog
    netlist = build / "dds_final_rvt.v"
    netlist.write_text(VT_SUFFIX.sub(r"\1_ASAP7_75t_R", text))

    longest = max(length for length, _ in chains)
    table = build / "scan_chains.svh"
    table.write_text(
        f"localparam int CHAINS = {CHAINS};\n"
        f"localparam int LONGEST = {longest};\n"
        f"localparam real PERIOD_NS = {SHIFT_PERIOD_NS};\n"
        "localparam int LENGTH [CHAINS] = '{" + ", ".join(str(length) for length, _ in chains) + "};\n"
        "localparam bit INVERTS [CHAINS] = '{" + ", ".join(f"1'b{invert}" for _, invert in chains) + "};\n")

    files = build / "files.f"
    files.write_text("\n".join([f"+incdir+{build}", *map(str, models), str(netlist), str(bench)]) + "\n")
    return files


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, type=pathlib.Path, help="final netlist")
    parser.add_argument("--bench", required=True, type=pathlib.Path, help="shift testbench")
    parser.add_argument("--build", required=True, type=pathlib.Path, help="folder for the simulation")
    parser.add_argument("--models", nargs="+", required=True, type=pathlib.Path, help="cell and macro models")
    parser.add_argument("--simulate", required=True, help="simulator hook: HOOK gate TOP FILELIST LOG")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--added", type=int, default=0, help="registers that an ECO stitched into the chains")
    args = parser.parse_args()

    for path in [args.netlist, args.bench, *args.models]:
        if not path.is_file():
            fail(f"{path} is missing")

    print(f"scan_shift: reading {args.netlist}")
    text, cells = read_netlist(args.netlist)
    print(f"scan_shift: {len(cells)} cells")
    chains = trace_chains(cells, output_nets(text), args.added)
    files = write_inputs(text, chains, args.build.resolve(), [m.resolve() for m in args.models], args.bench.resolve())

    # Run the bench
    log = args.build / "scan_shift.log"
    print(f"scan_shift: simulating, log in {log}")
    start = time.time()
    status = subprocess.run([*args.simulate.split(), "gate", "scan_shift_tb", str(files), str(log),
                             f"+seed={args.seed}"]).returncode
    lines = log.read_text(errors="replace").splitlines() if log.is_file() else []
    for line in lines:
        if line.startswith("scan_shift:"):
            print(line)
    print(f"scan_shift: simulation took {time.time() - start:.0f} s")
    if status != 0 or PASS_LINE not in lines:
        fail(f"the simulation ended with status {status} and no '{PASS_LINE}' line")
    return 0


if __name__ == "__main__":
    sys.exit(main())
