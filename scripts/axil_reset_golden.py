#!/usr/bin/env python3
"""The AXI4-Lite reset repair applied by name to a netlist of the layout before it.

Each named register's D pin is given its present D ANDed with the net at the D pin of the reset pin
register, as the RTL's repair gives each valid's next state the axi_rst_n pin. The result is the
golden netlist against which the repaired layout's netlist is proved equal."""

import argparse
import re
import sys

REGISTERS = ["slave.axil_bvalid", "slave.axil_rvalid"]
PIN_REGISTER = "axi_reset.pin_q"
GATE = "AND2x2_ASAP7_75t_R"


def fail(message):
    print(f"axil_reset_golden: FAIL: {message}")
    sys.exit(1)


def instance(text, name):
    """Start, end and body of the one instance whose name begins with name."""
    pattern = re.compile(r"^\s*\S+\s+\\?" + re.escape(name) + r"\S*\s*\((.*?)\);", re.M | re.S)
    found = list(pattern.finditer(text))
    if len(found) != 1:
        fail(f"{len(found)} instances match {name}")
    return found[0]


def d_net(body, name):
    match = re.search(r"\.D\(\s*(\\\S+\s|[^()\s]+)\s*\)", body)
    if not match:
        fail(f"{name} has no D connection")
    return match


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="netlist of the layout before the repair")
    parser.add_argument("golden", help="netlist to write")
    args = parser.parse_args()

    text = open(args.netlist).read()
    pin_net = d_net(instance(text, PIN_REGISTER).group(1), PIN_REGISTER).group(1).strip()
    gates = []
    wires = []
    for number, name in enumerate(REGISTERS):
        match = instance(text, name)
        connection = d_net(match.group(1), name)
        present = connection.group(1).strip()
        cleared = f"axil_reset_golden_{number}"
        start = match.start(1) + connection.start(1)
        end = match.start(1) + connection.end(1)
        text = text[:start] + cleared + (" " if present.startswith("\\") else "") + text[end:]
        wires.append(f"  wire {cleared};\n")
        gates.append(f"  {GATE} axil_reset_golden_and_{number} (.A({present} ), .B({pin_net} ), .Y({cleared}));\n")
        print(f"axil_reset_golden: {name}: D {present} AND {pin_net}")
    close = text.rfind("endmodule")
    if close < 0:
        fail("the netlist has no endmodule")
    text = text[:close] + "".join(gates) + text[close:]
    header = re.search(r"^module\s+dds\s*\(.*?\);\n", text, re.M | re.S)
    if not header:
        fail("the netlist has no module dds")
    text = text[:header.end()] + "".join(wires) + text[header.end():]
    open(args.golden, "w").write(text)
    print(f"axil_reset_golden: {len(gates)} gates added, written to {args.golden}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
