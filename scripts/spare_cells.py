"""Spare cells told by their connections."""

import collections
import re

# Output pins of the kit's standard cells
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN"}
TIE = re.compile(r"^TIE(HI|LO)x")
FLOP = re.compile(r"^SDFH")


def unused_spares(cells, port_nets=()):
    """Names of the cells whose inputs all lie on tie nets and whose outputs drive nothing.

    cells maps a name to (master, {pin: net}), with None or "" for an open pin, and port_nets holds the
    nets that reach a port. Tie cells are not counted.
    """
    ports = set(port_nets)
    tie_nets = set()
    loads = collections.Counter()
    for master, pins in cells.values():
        for pin, net in pins.items():
            if not net:
                continue
            if pin in OUTPUT_PINS:
                if TIE.match(master):
                    tie_nets.add(net)
            else:
                loads[net] += 1
    found = set()
    for name, (master, pins) in cells.items():
        if TIE.match(master):
            continue
        inputs = [net for pin, net in pins.items() if pin not in OUTPUT_PINS]
        outputs = [net for pin, net in pins.items() if pin in OUTPUT_PINS]
        if inputs and all(net in tie_nets for net in inputs) and \
                all(not net or (loads[net] == 0 and net not in ports) for net in outputs):
            found.add(name)
    return found


def spare_flops(cells, port_nets=()):
    """Unused spare flops, and the number of flops named as spares (the number placed)."""
    unused = {name for name in unused_spares(cells, port_nets) if FLOP.match(cells[name][0])}
    placed = sum(1 for name, (master, _) in cells.items() if FLOP.match(master) and name.startswith("spare_"))
    return unused, placed
