#!/usr/bin/env python3
"""Cells of a synthesized RTL change."""

import argparse
import collections
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$\[\]\.]*)\s*\($")
PIN = re.compile(r"^\s*\.([A-Za-z_][A-Za-z0-9_]*)\s*\((.*)\)\s*,?\s*$")
PORT = re.compile(r"^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?([A-Za-z_][A-Za-z0-9_]*)\s*;")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg", "endmodule"}


def read_lef_pins(paths):
    """Output pins and block masters of the given LEFs."""
    outputs = collections.defaultdict(set)
    blocks = set()
    for path in paths:
        master = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = words[1]
                elif words[0] == "CLASS" and master and len(words) > 1 and words[1] == "BLOCK":
                    blocks.add(master)
                elif words[0] == "PIN" and master:
                    pin = words[1]
                elif words[0] == "DIRECTION" and master and pin and words[1].startswith("OUTPUT"):
                    outputs[master].add(pin)
                elif words[0] == "END" and len(words) > 1 and words[1] == master:
                    master = None
    if not outputs:
        raise SystemExit("change_cells: no output pins in the LEFs")
    return outputs, blocks


def bare(name):
    return name.strip().lstrip("\\").strip()


def read_netlist(path):
    """Instances as {name: (master, {pin: net})} and the output ports' nets."""
    instances = {}
    outputs = []
    current = None
    with open(path) as handle:
        for line in handle:
            match = INSTANCE.match(line)
            if match and match.group(1) not in KEYWORDS:
                current = bare(match.group(2))
                instances[current] = (match.group(1), {})
                continue
            if current is not None:
                pin = PIN.match(line)
                if pin:
                    net = bare(pin.group(2))
                    if net:
                        instances[current][1][pin.group(1)] = net
                    continue
                if line.strip().startswith(");"):
                    current = None
                continue
            port = PORT.match(line)
            if port and port.group(1) == "output":
                width = port.group(2)
                if width:
                    high, low = (int(x) for x in width.strip()[1:-1].split(":"))
                    outputs += [f"{port.group(3)}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]
                else:
                    outputs.append(port.group(3))
    if not instances:
        raise SystemExit(f"change_cells: no instances in {path}")
    return instances, outputs


class Netlist:
    def __init__(self, path, lef_outputs, blocks):
        self.instances, self.outputs = read_netlist(path)
        self.driver = {}
        self.loads = collections.defaultdict(list)
        unknown = set()
        for name, (master, pins) in self.instances.items():
            if master not in lef_outputs and master not in blocks:
                unknown.add(master)
            for pin, net in pins.items():
                if pin in lef_outputs.get(master, ()):
                    self.driver[net] = name
                else:
                    self.loads[net].append((name, pin))
        if unknown:
            raise SystemExit(f"change_cells: {path}: no LEF for {', '.join(sorted(unknown))}")
        self.blocks = blocks
        self.lef_outputs = lef_outputs

    def is_boundary(self, name):
        master, pins = self.instances[name]
        return master in self.blocks or "CLK" in pins

    def registers(self):
        return {name for name in self.instances if self.is_boundary(name)}

    def input_nets(self, name):
        master, pins = self.instances[name]
        return [net for pin, net in pins.items() if pin not in self.lef_outputs.get(master, ()) and pin != "CLK"]

    def cone(self, nets):
        """Gates between the given nets and the registers, macros and input ports ahead of them."""
        seen = set()
        stack = list(nets)
        visited = set()
        while stack:
            net = stack.pop()
            if net in visited:
                continue
            visited.add(net)
            name = self.driver.get(net)
            if name is None or name in seen or self.is_boundary(name):
                continue
            seen.add(name)
            stack.extend(self.input_nets(name))
        return seen

    def endpoints_after(self, sources):
        """Registers and macros that the given registers reach through gates alone."""
        found = set()
        stack = []
        for name in sources:
            master, pins = self.instances[name]
            stack += [net for pin, net in pins.items() if pin in self.lef_outputs.get(master, ())]
        visited = set()
        while stack:
            net = stack.pop()
            if net in visited:
                continue
            visited.add(net)
            for load, _pin in self.loads.get(net, ()):
                if self.is_boundary(load):
                    found.add(load)
                else:
                    master, pins = self.instances[load]
                    stack += [n for p, n in pins.items() if p in self.lef_outputs.get(master, ())]
        return found


def matching(names, prefixes):
    return {name for name in names if any(name.startswith(prefix) for prefix in prefixes)}


def groups_of(netlist, new_registers, args):
    """Endpoints of each group of the change, in the order in which cells are counted"""
    registers = netlist.registers()
    sources = matching(registers, args.fanout_of)
    if not sources:
        raise SystemExit(f"change_cells: no register begins with {' or '.join(args.fanout_of)}")
    readers = matching(registers, args.read_registers)
    if not readers:
        raise SystemExit(f"change_cells: no register begins with {' or '.join(args.read_registers)}")
    return [
        ("new registers' inputs", new_registers),
        ("result registers to their loads", netlist.endpoints_after(sources) - new_registers),
        ("read-back", readers - new_registers),
    ]


def exclusive_cells(netlist, groups):
    """Gates that only the groups' endpoints read, each counted in the first group that reads it"""
    changed = set().union(*(endpoints for _label, endpoints in groups))
    other_nets = [net for name in netlist.registers() - changed for net in netlist.input_nets(name)]
    other_nets += netlist.outputs
    shared = netlist.cone(other_nets)
    counted = set()
    result = []
    for label, endpoints in groups:
        cells = netlist.cone([net for name in endpoints for net in netlist.input_nets(name)]) - shared - counted
        counted |= cells
        result.append((label, len(endpoints), cells))
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True, help="netlist of the RTL before the change")
    parser.add_argument("--after", required=True, help="netlist of the changed RTL")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--fanout-of", nargs="+", required=True,
                        help="register name prefixes whose loads the change moves")
    parser.add_argument("--read-registers", nargs="+", required=True,
                        help="register name prefixes of the read data")
    parser.add_argument("--cells", help="list of the change's cells, written here")
    args = parser.parse_args()

    lef_outputs, blocks = read_lef_pins(args.lef)
    before = Netlist(args.before, lef_outputs, blocks)
    after = Netlist(args.after, lef_outputs, blocks)
    print(f"change_cells: {len(before.instances)} cells before, {len(after.instances)} after")

    # New registers, by name
    new_registers = after.registers() - before.registers()
    gone = before.registers() - after.registers()
    for name in sorted(new_registers):
        print(f"change_cells: new register {name} ({after.instances[name][0]})")
    if not new_registers:
        raise SystemExit("change_cells: the change adds no register")
    if gone:
        raise SystemExit(f"change_cells: registers removed by the change: {', '.join(sorted(gone))}")

    # Gates of each group, before and after
    counts_before = exclusive_cells(before, groups_of(before, set(), args))
    counts_after = exclusive_cells(after, groups_of(after, new_registers, args))
    print(f"{'Group':34s} {'Endpoints':>9s} {'Before':>7s} {'After':>7s} {'Change':>7s}")
    total = len(new_registers)
    print(f"{'new registers':34s} {len(new_registers):9d} {0:7d} {len(new_registers):7d} {len(new_registers):+7d}")
    masters = collections.Counter(after.instances[name][0] for name in new_registers)
    for (label, _, cells_before), (_, endpoints, cells_after) in zip(counts_before, counts_after):
        change = len(cells_after) - len(cells_before)
        total += change
        print(f"{label:34s} {endpoints:9d} {len(cells_before):7d} {len(cells_after):7d} {change:+7d}")
        if change:
            masters.update(after.instances[name][0] for name in cells_after)
            masters.subtract(before.instances[name][0] for name in cells_before)
    print(f"{'total':34s} {'':9s} {'':7s} {'':7s} {total:+7d}")
    for master, count in sorted(masters.items()):
        if count:
            print(f"change_cells: by master {master} {count:+d}")
    if args.cells:
        with open(args.cells, "w") as handle:
            for name in sorted(new_registers):
                handle.write(f"register {after.instances[name][0]} {name}\n")
            for label, _, cells in counts_after:
                for name in sorted(cells):
                    handle.write(f"{label.split()[0]} {after.instances[name][0]} {name}\n")
    print(f"change_cells: the change takes {total} cells")
    return 0


if __name__ == "__main__":
    sys.exit(main())
