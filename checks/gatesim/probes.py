#!/usr/bin/env python3
"""Registers of the top's netlist that the MBIST testbench watches, as an include file."""
import argparse
import re
import sys

from netlist import Netlist

PROBES = (("run_request", r"u_tap\.mbist_run"), ("core_done", r"u_mbist\.done"), ("status_done", r"u_tap\.status_done"))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("out")
    arguments = parser.parse_args()

    netlist = Netlist(arguments.netlist)
    lines = []
    for signal, pattern in PROBES:
        found = [name for name in netlist.instances if re.fullmatch(r"\\?" + pattern + r"\$\w+", name)]
        if len(found) != 1:
            sys.exit(f"{signal}: {len(found)} registers match {pattern} in {arguments.netlist}")
        name = found[0]
        pins = netlist.instances[name][1]
        if "QN" in pins:
            lines.append(f"wire {signal} = ~dut.{name} .QN;")
        elif "Q" in pins:
            lines.append(f"wire {signal} = dut.{name} .Q;")
        else:
            sys.exit(f"{name} has neither Q nor QN")
    with open(arguments.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
