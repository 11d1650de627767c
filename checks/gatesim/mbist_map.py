#!/usr/bin/env python3
"""MBIST status map against the macros of the netlists: every macro exactly once, bits 0 to 71."""
import argparse
import sys

from netlist import Netlist

PARTITIONS = 4


def macros(netlist):
    return {name.lstrip("\\") for name, (cell, _, _, _) in netlist.instances.items() if cell.startswith("fake")}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--map", required=True)
    parser.add_argument("--partition-netlist", required=True)
    parser.add_argument("--top-netlist", required=True)
    arguments = parser.parse_args()

    with open(arguments.map) as table:
        header = table.readline().split()
        if header != ["bit", "instance", "cell", "words"]:
            sys.exit(f"{arguments.map}: header {header}")
        rows = [line.split("\t") for line in table]
    if any(len(row) != 4 for row in rows):
        sys.exit(f"{arguments.map}: unparsed line")
    bits = sorted(int(row[0]) for row in rows)
    mapped = [row[1] for row in rows]

    partition = macros(Netlist(arguments.partition_netlist))
    present = macros(Netlist(arguments.top_netlist))
    present |= {f"u_part{index}.{name}" for index in range(PARTITIONS) for name in partition}

    failed = False
    if bits != list(range(72)):
        print(f"mbist map: bits are not 0 to 71 once each: FAIL")
        failed = True
    for name in sorted(set(mapped) - present):
        print(f"mbist map: {name} is not a macro of the netlists: FAIL")
        failed = True
    for name in sorted(present - set(mapped)):
        print(f"mbist map: macro {name} has no status bit: FAIL")
        failed = True
    for name in sorted({name for name in mapped if mapped.count(name) > 1}):
        print(f"mbist map: {name} has several status bits: FAIL")
        failed = True
    print(f"mbist map: {len(rows)} bits, {len(present)} macros in the netlists: {'FAIL' if failed else 'pass'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
