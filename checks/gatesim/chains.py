#!/usr/bin/env python3
"""Expected length and inversion of each of the top's 32 scan chains, from the stitcher's
chain lists, which must agree with the chains walked in the netlists."""
import argparse
import re
import sys

from netlist import Netlist, ScanPathError, netlist_name, walk_chain

PARTITIONS = 4
PARTITION_CHAINS = 6
TOP_FIRST_CHAIN = 24
TOP_CHAINS = 8
SCAN_FLOP = re.compile(r"^\s*SDF[HL]x\d_ASAP7_75t_\w+\s")


def chain_lists(path):
    chains = {}
    with open(path) as table:
        header = table.readline().split()
        if header[:2] != ["chain", "position"]:
            sys.exit(f"{path}: unexpected header {header}")
        for line in table:
            fields = line.split("\t")
            if len(fields) < 3:
                sys.exit(f"{path}: unparsed line {line!r}")
            chains.setdefault(int(fields[0]), []).append(netlist_name(fields[2]))
    return chains


def scan_flops(path):
    with open(path) as netlist:
        return sum(1 for line in netlist if SCAN_FLOP.match(line))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--partition-chains", required=True)
    parser.add_argument("--top-chains", required=True)
    parser.add_argument("--partition-netlist", required=True)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    partition = chain_lists(arguments.partition_chains)
    top = chain_lists(arguments.top_chains)
    if sorted(partition) != list(range(PARTITION_CHAINS)):
        sys.exit(f"partition chains {sorted(partition)}, expected 0 to {PARTITION_CHAINS - 1}")
    top_range = list(range(TOP_FIRST_CHAIN, TOP_FIRST_CHAIN + TOP_CHAINS))
    if sorted(top) != top_range:
        sys.exit(f"top chains {sorted(top)}, expected {top_range[0]} to {top_range[-1]}")

    # Every scan flop of a netlist sits on a listed chain, in the listed order. Each flop
    # inverts, and so does each inverter that repair put on a scan path.
    failed = False
    inverting = {}
    for level, chains, path in (("bqu_partition", partition, arguments.partition_netlist),
                                ("bqu_top", top, arguments.top_netlist)):
        flops = scan_flops(path)
        listed = sum(len(flops_listed) for flops_listed in chains.values())
        verdict = "pass" if flops == listed else "FAIL"
        failed |= flops != listed
        print(f"{level}: {flops} scan flops in the netlist, {listed} on the chain list: {verdict}")
        netlist = Netlist(path)
        level_failed = False
        inverters = {}
        for chain, flops_listed in sorted(chains.items()):
            inverting[(level, chain)] = len(flops_listed) % 2
            try:
                walked, inverters[chain] = walk_chain(netlist, chain)
            except ScanPathError as error:
                level_failed = True
                print(f"{level}: chain {chain}: {error}: FAIL")
                continue
            inverting[(level, chain)] = (len(flops_listed) + inverters[chain]) % 2
            if walked == flops_listed:
                continue
            level_failed = True
            first = next((i for i, pair in enumerate(zip(walked, flops_listed)) if pair[0] != pair[1]),
                         min(len(walked), len(flops_listed)))
            print(f"{level}: chain {chain} walks {len(walked)} flops in the netlist, the list has "
                  f"{len(flops_listed)}, first difference at position {first}: FAIL")
        if not level_failed:
            print(f"{level}: every chain walked in the netlist matches the chain list: pass")
        passed = ", ".join(f"{count} in chain {chain}" for chain, count in sorted(inverters.items()) if count)
        print(f"{level}: inverters on scan paths: {passed or 'none'}")
        failed |= level_failed

    expected = [(len(partition[chain % PARTITION_CHAINS]), inverting[("bqu_partition", chain % PARTITION_CHAINS)])
                for chain in range(PARTITIONS * PARTITION_CHAINS)]
    expected += [(len(top[chain]), inverting[("bqu_top", chain)]) for chain in top_range]
    with open(arguments.out, "w") as out:
        for length, inverts in expected:
            out.write(f"{length:x}\n{inverts:x}\n")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
