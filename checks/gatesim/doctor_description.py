#!/usr/bin/env python3
"""Doctored copies of the scan chain description and the MBIST status map, for self-tests."""
import argparse
import os
import shutil
import sys


def read(path):
    with open(path) as table:
        return [line.rstrip("\n").split("\t") for line in table]


def write(path, rows):
    with open(path, "w") as table:
        table.write("".join("\t".join(row) + "\n" for row in rows))


def swap_flops(rows, chain, position):
    """Flops at a position and the next one trade places in a chain"""
    found = [index for index, row in enumerate(rows[1:], 1)
             if row[0] == str(chain) and row[2] == "flop" and row[3] in (str(position), str(position + 1))]
    if len(found) != 2:
        sys.exit(f"chain {chain}: flops {position} and {position + 1} not found")
    first, second = found
    rows[first][4], rows[second][4] = rows[second][4], rows[first][4]
    print(f"chain {chain}: {rows[first][4]} and {rows[second][4]} swapped")


def set_field(rows, key, column, value):
    header = rows[0]
    for row in rows[1:]:
        if row[0] == key:
            print(f"{key}: {column} {row[header.index(column)]} -> {value}")
            row[header.index(column)] = value
            return
    sys.exit(f"no row {key}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source", help="description folder or status map")
    parser.add_argument("out")
    parser.add_argument("--swap-flops", nargs=3, metavar=("TABLE", "CHAIN", "POSITION"), action="append", default=[])
    parser.add_argument("--set", nargs=4, metavar=("TABLE", "KEY", "COLUMN", "VALUE"), action="append", default=[])
    parser.add_argument("--swap-bits", nargs=2, type=int, metavar=("BIT", "BIT"))
    arguments = parser.parse_args()

    if arguments.swap_bits:
        rows = read(arguments.source)
        first, second = (next(row for row in rows[1:] if row[0] == str(bit)) for bit in arguments.swap_bits)
        first[1], second[1] = second[1], first[1]
        print(f"bits {first[0]} and {second[0]} swapped")
        write(arguments.out, rows)
        return 0

    if os.path.exists(arguments.out):
        shutil.rmtree(arguments.out)
    shutil.copytree(arguments.source, arguments.out)
    for table, chain, position in arguments.swap_flops:
        path = os.path.join(arguments.out, table + ".tsv")
        rows = read(path)
        swap_flops(rows, int(chain), int(position))
        write(path, rows)
    for table, key, column, value in arguments.set:
        path = os.path.join(arguments.out, table + ".tsv")
        rows = read(path)
        set_field(rows, key, column, value)
        write(path, rows)
    return 0


if __name__ == "__main__":
    sys.exit(main())
