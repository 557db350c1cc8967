#!/usr/bin/env python3
"""ID version cells of a final netlist.

Each of ID bits 15:8 must come from a tie cell of its own (slave.u_id_version.g_bit[N].g_one.tie, a
TIEHI, for a one, or g_zero.tie, a TIELO, for a zero, N being the version bit), matching the version
of the RTL's ID_VALUE. Each cell's output must be a net that loads one gate alone (on one pin or, after
the repairs' pin changes, on several), and that gate's fan-out must reach the D pin of the read data register of that bit (slave.axil_rdata[N + 8])
through gates alone, so that one connection changes the bit in metal.
"""

import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
SEQUENTIAL = re.compile(r"^(SDF|DFF|DHL|DLL|ICG)")
TIE = re.compile(r"^TIE(HI|LO)x\d+_ASAP7_75t_\w+$")


def fail(message):
    print(f"check_id_version: FAIL: {message}")
    sys.exit(1)


def version_bits(package):
    text = open(package).read()
    match = re.search(r"ID_VALUE\s*=\s*\{16'h[0-9A-Fa-f_]+,\s*8'h([0-9A-Fa-f]+)", text)
    if not match:
        fail(f"no ID_VALUE with an 8-bit version field in {package}")
    return int(match.group(1), 16)


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--netlist", required=True, help="final netlist")
    parser.add_argument("--package", default="rtl/dds_pkg.sv", help="RTL package that holds ID_VALUE")
    parser.add_argument("--depth", type=int, default=8, help="gate levels searched from a cell to its register")
    args = parser.parse_args()

    version = version_bits(args.package)
    print(f"check_id_version: version {version} (0x{version:02X}) in {args.package}; reading {args.netlist}")
    cells = {}
    loads = {}
    for match in INSTANCE.finditer(open(args.netlist).read()):
        master, name, body = match.groups()
        if master in ("module", "wire", "input", "output", "assign"):
            continue
        name = name.lstrip("\\")
        pins = {pin: net for pin, net in PIN.findall(body)}
        cells[name] = (master, pins)
        for pin, net in pins.items():
            if pin not in ("Y", "H", "L", "QN", "Q", "CON", "SN", "GCLK"):
                loads.setdefault(net, []).append((name, pin))
    if not cells:
        fail(f"no cell read from {args.netlist}")

    failed = False
    seen_nets = set()
    for bit in range(8):
        value = (version >> bit) & 1
        name = f"slave.u_id_version.g_bit[{bit}].{'g_one' if value else 'g_zero'}.tie"
        other = f"slave.u_id_version.g_bit[{bit}].{'g_zero' if value else 'g_one'}.tie"
        target = f"slave.axil_rdata[{bit + 8}]"
        if name not in cells:
            print(f"check_id_version: bit {bit + 8}: no cell {name}" + (f" (found {other})" if other in cells else ""))
            failed = True
            continue
        master, pins = cells[name]
        kind = TIE.match(master)
        if not kind or kind.group(1) != ("HI" if value else "LO"):
            print(f"check_id_version: bit {bit + 8}: {name} is a {master}, not a tie-{'high' if value else 'low'}")
            failed = True
            continue
        net = pins.get("H" if value else "L")
        users = loads.get(net, [])
        gates = sorted({user for user, _ in users})
        if not net or len(gates) != 1 or net in seen_nets:
            print(f"check_id_version: bit {bit + 8}: {name} drives {net} into {len(gates)} cells"
                  + (", a net of another bit" if net in seen_nets else "") + ", not one gate of its own")
            failed = True
            continue
        seen_nets.add(net)
        gate = gates[0]
        pin = ",".join(sorted(pin for _, pin in users))
        if SEQUENTIAL.match(cells[gate][0]):
            print(f"check_id_version: bit {bit + 8}: {name} drives a register ({gate}), not a gate")
            failed = True
            continue

        # Follow the gate's fan-out through gates to the bit's read data register
        front = [(gate, 1)]
        reached = None
        visited = set()
        while front and not reached:
            current, level = front.pop(0)
            if current in visited or level > args.depth:
                continue
            visited.add(current)
            for out_pin, out_net in cells[current][1].items():
                if out_pin not in ("Y", "CON", "SN"):
                    continue
                for next_cell, next_pin in loads.get(out_net, []):
                    if SEQUENTIAL.match(cells[next_cell][0]):
                        if next_cell.startswith(target) and next_pin == "D":
                            reached = (next_cell, level)
                    else:
                        front.append((next_cell, level + 1))
        if not reached:
            print(f"check_id_version: bit {bit + 8}: {name} -> {gate}/{pin} reaches no D pin of {target} within {args.depth} gates")
            failed = True
            continue
        print(f"check_id_version: bit {bit + 8}: {master} {name} -> {gate}/{pin} ({cells[gate][0]}) -> {reached[0]}/D, "
              f"{reached[1]} gates")
    if failed:
        print("check_id_version: FAIL")
        return 1
    print("check_id_version: PASS, eight version cells, one each, each on its bit's read path")
    return 0


if __name__ == "__main__":
    sys.exit(main())
