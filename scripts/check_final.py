#!/usr/bin/env python3
"""Clock trees and pins of the final layout."""

import argparse
import re
import sys

import check_floorplan as floorplan
import spare_cells

# The specification's Timing budget section allows each port register 30 ps from the mean clock
# arrival at the port registers.
PORT_SKEW_PS = 30.0
# The Daydream-DDS specification, section Clock insertion, bounds the clock arrival at each SRAM clock
# pin against the mean arrival at the registers that drive its inputs, at SS and at FF.
SRAM_CLOCK_LIMIT_PS = 25.0
SRAM_CLOCK_PINS = 35
CORNERS = ("slow", "fast")
CLOCKS = ("clk", "axi_clk")
GROUPS = ("registers", "port_registers")
NUMBER = r"(-?\d+(?:\.\d+)?)"


def read_clocks(path):
    """Insertion figures of the report, as (clock, group): (count, min, mean, max)."""
    figures = {}
    with open(path) as handle:
        for line in handle:
            match = re.fullmatch(rf"report: clock (\S+) (\S+) (\d+) insertion min {NUMBER} mean {NUMBER} max {NUMBER} ps\s*",
                                 line)
            if match:
                clock, group, count, *values = match.groups()
                figures[(clock, group)] = (int(count), *map(float, values))
            elif line.startswith("report: clock "):
                floorplan.check(False, f"clock line is read: {line.strip()}")
    return figures


def clock_checks(figures):
    """Insertion and skew of both trees, and the spread at the port registers."""
    means = {}
    for clock in CLOCKS:
        for group in GROUPS:
            if (clock, group) not in figures:
                floorplan.check(False, f"{clock}: the report gives the insertion at its {group.replace('_', ' ')}")
                continue
            count, low, mean, high = figures[(clock, group)]
            print(f"{floorplan.prefix}: {clock}: {count} {group.replace('_', ' ')}, insertion {low:.1f} to {high:.1f} ps, "
                  f"mean {mean:.1f} ps, skew {high - low:.1f} ps")
            if group == "registers":
                means[clock] = mean
                floorplan.check(count > 0, f"{clock} reaches registers through its tree ({count})")
            else:
                spread = max(mean - low, high - mean)
                floorplan.check(count > 0 and spread <= PORT_SKEW_PS,
                                f"{clock} port registers lie within {PORT_SKEW_PS:.0f} ps of their mean arrival "
                                f"({spread:.1f} ps)")
    if len(means) == len(CLOCKS):
        print(f"{floorplan.prefix}: mean insertion of clk {means['clk']:.1f} ps, of axi_clk {means['axi_clk']:.1f} ps, "
              f"apart by {abs(means['clk'] - means['axi_clk']):.1f} ps")


def read_sram_clocks(path):
    """SRAM clock pin figures of the report, as corner: ({pin: (arrival, drivers, mean)}, pin count)."""
    figures = {corner: ({}, 0) for corner in CORNERS}
    with open(path) as handle:
        for line in handle:
            pin_match = re.fullmatch(rf"report: sram_clock (slow|fast) (\S+) arrival {NUMBER} drivers (\d+) mean {NUMBER} ps\s*",
                                     line)
            count_match = re.fullmatch(r"report: sram_clock (slow|fast) pins (\d+)\s*", line)
            undriven_match = re.fullmatch(r"report: sram_clock (slow|fast) (\S+) has no driver registers\s*", line)
            if pin_match:
                corner, pin, arrival, drivers, mean = pin_match.groups()
                figures[corner][0][pin] = (float(arrival), int(drivers), float(mean))
            elif count_match:
                corner, count = count_match.groups()
                figures[corner] = (figures[corner][0], int(count))
            elif undriven_match:
                corner, pin = undriven_match.groups()
                floorplan.check(False, f"{corner}: {pin} has driver registers")
            elif line.startswith("report: sram_clock "):
                floorplan.check(False, f"SRAM clock line is read: {line.strip()}")
    return figures


def sram_clock_checks(figures):
    """Arrival at each SRAM clock pin against the mean of its driver registers, per corner."""
    for corner in CORNERS:
        pins, count = figures[corner]
        floorplan.check(count == SRAM_CLOCK_PINS and len(pins) == SRAM_CLOCK_PINS,
                        f"{corner}: the report gives {SRAM_CLOCK_PINS} SRAM clock pins with driver registers "
                        f"({len(pins)} listed, {count} counted)")
        if not pins:
            continue
        offsets = {}
        for pin, (arrival, drivers, mean) in sorted(pins.items()):
            offsets[pin] = arrival - mean
            print(f"{floorplan.prefix}: {corner}: {pin} arrival {arrival:.1f} ps, {drivers} drivers at {mean:.1f} ps, "
                  f"{offsets[pin]:+.1f} ps")
        early = min(offsets, key=offsets.get)
        late = max(offsets, key=offsets.get)
        print(f"{floorplan.prefix}: {corner}: earliest {early} {offsets[early]:+.1f} ps, "
              f"latest {late} {offsets[late]:+.1f} ps")
        worst = max(abs(offsets[early]), abs(offsets[late]))
        floorplan.check(worst <= SRAM_CLOCK_LIMIT_PS,
                        f"{corner}: SRAM clock pins lie within {SRAM_CLOCK_LIMIT_PS:.0f} ps of their driver registers' "
                        f"mean arrival ({worst:.1f} ps)")


def register_checks(path, final, figures):
    """Every flop of the final layout on a clock tree, or an unused spare on its tie net."""
    with open(path) as handle:
        lines = re.findall(r"^report: spare flops unused (\d+) of (\d+) placed\s*$", handle.read(), re.M)
    floorplan.check(len(lines) == 1, f"the report gives the spare flops once ({len(lines)} lines)")
    if len(lines) != 1:
        return
    reported, placed = map(int, lines[0])
    port_nets = {net for net, _ in final.pins.values() if net}
    unused, named = spare_cells.spare_flops(final.cells(), port_nets)
    flops = sum(1 for master, _ in final.components.values() if spare_cells.FLOP.match(master))
    clocked = sum(figures.get((clock, "registers"), (0,))[0] for clock in CLOCKS)
    print(f"{floorplan.prefix}: {flops} flops: {clocked} on the clk and axi_clk trees, {len(unused)} unused spares "
          f"with their clock pins on tie nets, of {named} spare flops placed")
    floorplan.check(reported == len(unused) and placed == named,
                    f"the report and the final DEF agree on the unused spare flops ({reported} of {placed} and "
                    f"{len(unused)} of {named})")
    floorplan.check(flops == clocked + len(unused),
                    f"every flop is a register of a clock tree or an unused spare ({flops - clocked - len(unused)} "
                    f"others)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", required=True, help="stage report of the final database")
    parser.add_argument("--final", required=True, help="final DEF")
    parser.add_argument("--floorplan", required=True, help="DEF after the power grid")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and macro LEF files")
    args = parser.parse_args()
    floorplan.prefix = "check_final"

    print(f"check_final: reading {args.report}")
    figures = read_clocks(args.report)
    clock_checks(figures)
    sram_clock_checks(read_sram_clocks(args.report))

    # Pins by edge on the final layout
    sizes = floorplan.read_lef_sizes(args.lef)
    print(f"check_final: reading {args.floorplan}")
    planned = floorplan.Def(args.floorplan)
    print(f"check_final: reading {args.final}")
    final = floorplan.Def(args.final)
    floorplan.check(final.die == planned.die, "the final layout keeps the floorplan's die")
    register_checks(args.report, final, figures)
    floorplan.pin_checks(final, floorplan.macro_boxes(final, sizes))

    print(f"check_final: {len(floorplan.failures)} failed")
    return 1 if floorplan.failures else 0


if __name__ == "__main__":
    sys.exit(main())
