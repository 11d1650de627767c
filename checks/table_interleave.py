#!/usr/bin/env python3
"""Read cycles a neighbourhood needs on the offset table, over every centroid cell."""
import argparse
import sys

LAYOUTS = {
    "spec": lambda word: (word + 2 * (word >> 6)) % 8,
    "plain": lambda word: word % 8,
}


def words_read(cell_x, cell_y, cell_z):
    words = set()
    for dz in (-1, 0, 1):
        for dy in (-1, 0, 1):
            z = cell_z + dz
            y = cell_y + dy
            if not (0 <= z < 16 and 0 <= y < 16):
                continue
            base = 256 * z + 16 * y
            first = base + max(cell_x - 1, 0)
            last = base + min(cell_x + 1, 15)
            if first > 0:
                words.add((first - 1) >> 2)
            words.add(last >> 2)
    return words


def worst_read_cycles(macro_of):
    worst = 0
    for cell in range(4096):
        per_macro = [0] * 8
        for word in words_read(cell & 15, (cell >> 4) & 15, cell >> 8):
            per_macro[macro_of(word)] += 1
        worst = max(worst, max(per_macro))
    return worst


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--layout", choices=sorted(LAYOUTS), default="spec")
    parser.add_argument("--limit", type=int, default=3)
    args = parser.parse_args()
    cycles = worst_read_cycles(LAYOUTS[args.layout])
    print(f"table interleave {args.layout}: worst neighbourhood needs {cycles} read cycles (limit {args.limit})")
    if cycles > args.limit:
        print("FAIL")
        return 1
    print("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
