#!/usr/bin/env python3
"""Scan chain description against the chains walked in the netlists, and the expected length,
inversion and test-mode settings that the scan testbench reads from it."""
import argparse
import os
import re
import sys

from netlist import Netlist, ScanPathError, netlist_name, walk_elements

PARTITIONS = 4
PARTITION_CHAINS = 6
TOP_CHAINS = 32
SCAN_FLOP = re.compile(r"^\s*SDF[HL]x\d_ASAP7_75t_\w+\s")
ROW_HEADER = ["chain", "step", "kind", "flop", "instance", "cell", "clock"]
SUMMARY_HEADER = ["chain", "scan_in", "scan_out", "flops", "lockups", "inverters", "inverting", "segments", "first",
                  "last"]


def read_table(path, header):
    with open(path) as table:
        found = table.readline().rstrip("\n").split("\t")
        if found != header:
            sys.exit(f"{path}: header {found}, expected {header}")
        rows = []
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                sys.exit(f"{path}:{number}: unparsed line {line!r}")
            rows.append(dict(zip(header, fields)))
    return rows


def chain_elements(path):
    """(kind, instance) of every element, by chain, in shift order"""
    chains = {}
    for row in read_table(path, ROW_HEADER):
        chains.setdefault(int(row["chain"]), []).append((row["kind"], row["instance"]))
    return chains


def scan_flops(path):
    with open(path) as netlist:
        return sum(1 for line in netlist if SCAN_FLOP.match(line))


def first_difference(walked, described):
    for index, (seen, listed) in enumerate(zip(walked, described)):
        if seen != listed:
            return index, seen, listed
    index = min(len(walked), len(described))
    return index, walked[index] if index < len(walked) else None, described[index] if index < len(described) else None


def compare(level, chain, walked, described):
    """Walked and described elements, instance names as the netlist writes them"""
    described = [(kind, netlist_name(name)) for kind, name in described]
    if walked == described:
        return True
    index, seen, listed = first_difference(walked, described)
    print(f"{level}: chain {chain} walks {len(walked)} elements in the netlist, the description has "
          f"{len(described)}, first difference at element {index}: netlist {seen}, description {listed}: FAIL")
    return False


def check_summary(level, summary, chains):
    failed = False
    for row in summary:
        chain = int(row["chain"])
        elements = chains.get(chain, [])
        counts = {kind: sum(1 for element in elements if element[0] == kind) for kind in ("flop", "lockup", "inverter")}
        flops = [name for kind, name in elements if kind == "flop"]
        expected = {"scan_in": f"scan_in[{chain}]", "scan_out": f"scan_out[{chain}]", "flops": str(counts["flop"]),
                    "lockups": str(counts["lockup"]), "inverters": str(counts["inverter"]),
                    "inverting": str((counts["flop"] + counts["inverter"]) % 2),
                    "first": flops[0] if flops else "", "last": flops[-1] if flops else ""}
        wrong = [f"{key} {row[key]} (elements give {value})" for key, value in expected.items() if row[key] != value]
        if wrong:
            print(f"{level}: summary of chain {chain}: {', '.join(wrong)}: FAIL")
            failed = True
    return failed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--description", required=True, help="folder of the scan chain description")
    parser.add_argument("--partition-netlist", required=True)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    folder = arguments.description
    partition = chain_elements(os.path.join(folder, "bqu_partition.tsv"))
    top = chain_elements(os.path.join(folder, "bqu_top.tsv"))
    partition_summary = read_table(os.path.join(folder, "bqu_partition_summary.tsv"), SUMMARY_HEADER)
    top_summary = read_table(os.path.join(folder, "bqu_top_summary.tsv"), SUMMARY_HEADER)
    modes = {row["signal"]: row for row in read_table(os.path.join(folder, "test_modes.tsv"),
                                                       ["signal", "shift", "capture", "note"])}
    failed = False
    if sorted(partition) != list(range(PARTITION_CHAINS)) or sorted(top) != list(range(TOP_CHAINS)):
        sys.exit(f"description has partition chains {sorted(partition)} and top chains {sorted(top)}")
    failed |= check_summary("bqu_partition", partition_summary, partition)
    failed |= check_summary("bqu_top", top_summary, top)
    if [int(row["chain"]) for row in top_summary] != list(range(TOP_CHAINS)):
        sys.exit("top summary does not list chains 0 to 31 in order")

    # Every scan flop of a netlist is in the description
    own_top = {chain: elements for chain, elements in top.items() if chain >= PARTITIONS * PARTITION_CHAINS}
    for level, chains, path in (("bqu_partition", partition, arguments.partition_netlist),
                                ("bqu_top", own_top, arguments.top_netlist)):
        flops = scan_flops(path)
        listed = sum(1 for elements in chains.values() for kind, name in elements if kind == "flop")
        verdict = "pass" if flops == listed else "FAIL"
        failed |= flops != listed
        print(f"{level}: {flops} scan flops in the netlist, {listed} in the description: {verdict}")

    # Partition chains, element by element
    netlist = Netlist(arguments.partition_netlist)
    level_failed = False
    for chain, described in sorted(partition.items()):
        try:
            walked = walk_elements(netlist, chain)
        except ScanPathError as error:
            print(f"bqu_partition: chain {chain}: {error}: FAIL")
            level_failed = True
            continue
        level_failed |= not compare("bqu_partition", chain, walked, described)
    print(f"bqu_partition: every chain walked in the netlist matches the description: "
          f"{'FAIL' if level_failed else 'pass'}")
    failed |= level_failed

    # Top chains; a partition chain is laid in as the partition's description lists it
    netlist = Netlist(arguments.top_netlist)
    level_failed = False
    for chain, described in sorted(top.items()):
        try:
            walked = walk_elements(netlist, chain)
        except ScanPathError as error:
            print(f"bqu_top: chain {chain}: {error}: FAIL")
            level_failed = True
            continue
        expanded = []
        for kind, name in walked:
            if kind != "partition":
                expanded.append((kind, name))
                continue
            instance, inner = name.split(":")
            expanded += [(inner_kind, f"{instance}/{inner_name}") for inner_kind, inner_name in partition[int(inner)]]
        described = [(kind, name if "/" in name else netlist_name(name)) for kind, name in described]
        if expanded != described:
            index, seen, listed = first_difference(expanded, described)
            print(f"bqu_top: chain {chain} walks {len(expanded)} elements in the netlists, the description has "
                  f"{len(described)}, first difference at element {index}: netlist {seen}, description {listed}: FAIL")
            level_failed = True
    print(f"bqu_top: every chain walked in the netlists matches the description: {'FAIL' if level_failed else 'pass'}")
    failed |= level_failed

    # Lengths and inversions at the top's ports, then the SCAN code and the shift level of scan_en
    for signal in ("instruction", "scan_en"):
        if signal not in modes or not re.fullmatch(r"[01]+", modes[signal]["shift"]):
            sys.exit(f"test modes: no shift value for {signal}")
    with open(arguments.out, "w") as out:
        for row in top_summary:
            out.write(f"{int(row['flops']):x}\n{int(row['inverting']):x}\n")
        out.write(f"{int(modes['instruction']['shift'], 2):x}\n{int(modes['scan_en']['shift'], 2):x}\n")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
