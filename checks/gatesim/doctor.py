#!/usr/bin/env python3
"""Doctored copies of a placed or routed netlist, for the gate-level checks' self-tests."""
import argparse
import sys

from netlist import BUFFERS, OUTPUTS, Netlist, next_scan_flop


def skip_flop(netlist, chain, position):
    """The flop after the given one takes its scan input from the given one's scan input.
    The chain is walked in the netlist from its scan_in port, so no chain list is needed."""
    flop, _ = next_scan_flop(netlist, f"scan_in[{chain}]")
    for _ in range(position):
        flop, _ = next_scan_flop(netlist, netlist.instances[flop][1]["QN"])
    following, _ = next_scan_flop(netlist, netlist.instances[flop][1]["QN"])
    netlist.connect(following, "SI", netlist.instances[flop][1]["SI"])


def hold_register(netlist, name):
    """A register that takes its own output as its data input loses its reset and keeps its X"""
    cell, pins, _, _ = netlist.instances[name]
    output = pins.get("QN", pins.get("Q"))
    if not cell.startswith(("SDF", "DFF")) or output is None:
        sys.exit(f"{name} ({cell}) is not a register")
    netlist.connect(name, "D", output)


def hold_x(netlist, port):
    """The register behind an output port loses its reset. Where gates stand between them,
    every register with a synchronous reset within four gates of the port loses it."""
    name, cell, pin = netlist.driver(port)
    while BUFFERS.match(cell):
        name, cell, pin = netlist.driver(netlist.instances[name][1]["A"])
    if cell.startswith(("SDF", "DFF")):
        hold_register(netlist, name)
        return
    held = set()
    gates = [(name, 0)]
    seen = set()
    while gates:
        name, depth = gates.pop()
        if name in seen:
            continue
        seen.add(name)
        for pin, net in netlist.instances[name][1].items():
            if pin in OUTPUTS:
                continue
            driver, cell, _ = netlist.driver(net, missing_ok=True)
            if driver is None:
                continue
            if cell.startswith(("SDF", "DFF")):
                if "_SDFF" in driver:
                    held.add(driver)
            elif depth < 4:
                gates.append((driver, depth + 1))
    if not held:
        sys.exit(f"{port}: no register with a synchronous reset within four gates")
    for name in sorted(held):
        hold_register(netlist, name)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("out")
    parser.add_argument("--skip-flop", nargs=2, type=int, metavar=("CHAIN", "POSITION"))
    parser.add_argument("--hold-x", metavar="PORT", action="append", default=[])
    arguments = parser.parse_args()

    netlist = Netlist(arguments.netlist)
    if arguments.skip_flop:
        skip_flop(netlist, *arguments.skip_flop)
    for port in arguments.hold_x:
        hold_x(netlist, port)
    if not netlist.edits:
        sys.exit("nothing changed")
    netlist.write(arguments.out)
    return 0


if __name__ == "__main__":
    sys.exit(main())
