"""Query-window power of the top by unit, and the static drop at each class of load.

Reads a sign-off run's power report (power/instances.tsv), the routed netlist that it judged and
its voltage files (ir/VDD.voltage.csv, ir/VSS.voltage.csv). Registers, clock gates and macros
carry their unit in their names; the unnamed cells of flat synthesis and of the layout's repair
are given to the unit of the first named cells that they drive, or, where their outputs reach
only partition pins, macros of no unit or ports, to the unit of the cells that drive them. Clock
tree buffers are a class of their own.
Usage: python3 runs/ir/units.py SIGNOFF_DIR NETLIST [SPINE_X0 SPINE_X1]
"""
import collections
import csv
import re
import sys

OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "CO", "S"}
CLASSES = [
    ("table macros", lambda u, c: c.startswith("fakeregfile")),
    ("clock tree", lambda u, c: u == "clock"),
    ("binning", lambda u, c: u == "u_binning"),
    ("dispatcher", lambda u, c: u == "u_dispatch"),
    ("merge", lambda u, c: u == "u_merge"),
    ("port stages and slices", lambda u, c: u in ("u_pts_port", "u_qry_port", "u_res_port",
                                                  "u_pts_slice", "u_qry_slice", "u_res_slice")),
    ("ring", lambda u, c: u == "u_ring"),
    ("TAP and MBIST", lambda u, c: u in ("u_tap", "u_mbist")),
    ("frame configuration", lambda u, c: u == "u_frame_config"),
    ("clocks, resets and top glue", lambda u, c: True),
]


def parse_netlist(path):
    """Instances as name -> (cell, {pin: net})."""
    text = open(path).read()
    instances = {}
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
    for cell, name, body in pattern.findall(text):
        if cell in ("module", "input", "output", "wire", "assign", "inout"):
            continue
        name = name.lstrip("\\")
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\(([^()]*?)\)", body):
            net = net.strip()
            if net.startswith("{") or not net:
                continue
            pins[pin] = net.lstrip("\\").strip()
        instances[name] = (cell, pins)
    if not instances:
        sys.exit(f"units: no instances in {path}")
    return instances


def named_unit(name):
    """The unit that a name carries, or None for the unnamed cells."""
    if name.startswith(("clkbuf", "clkload", "clknet", "clkbuf_sram")):
        return "clock"
    if "." in name:
        return name.split(".")[0]
    if re.match(r"^(_\d+_|rebuffer\d+|load_slew\d+|hold\d+|remap\d+|input\d+|output\d+|split\d+|wire\d+|"
                r"max_length\d+|max_cap\d+|skew_patch\w*|FILLER|TAP|PHY|clone\d+)", name):
        return None
    if name.startswith("u_part"):
        return "partition"
    return "top"


def attribute(instances):
    drivers = {}
    loads = collections.defaultdict(list)
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS or cell.startswith(("fakeregfile", "bqu_partition")) and pin.endswith("_out"):
                drivers[net] = name
            else:
                loads[net].append(name)
    units = {name: named_unit(name) for name in instances}

    def search(start, forward):
        seen = {start}
        frontier = [start]
        found = collections.Counter()
        for _ in range(40):
            step = []
            for name in frontier:
                cell, pins = instances[name]
                for pin, net in pins.items():
                    is_out = pin in OUTPUT_PINS
                    if forward and is_out:
                        nxt = loads.get(net, [])
                    elif not forward and not is_out:
                        nxt = [drivers[net]] if net in drivers else []
                    else:
                        continue
                    for other in nxt:
                        if other in seen:
                            continue
                        seen.add(other)
                        unit = units[other]
                        if unit in (None,):
                            step.append(other)
                        elif unit not in ("partition", "clock"):
                            found[unit] += 1
            if found:
                return found.most_common(1)[0][0]
            frontier = step
            if not frontier:
                break
        return None

    result = {}
    for name, unit in units.items():
        if unit is not None:
            result[name] = unit
            continue
        result[name] = search(name, True) or search(name, False) or "top"
    return result


def drop_classes(path, spine):
    ground = "VSS" in path
    worst = {}
    with open(path) as handle:
        for row in csv.DictReader(handle):
            volts = float(row["Voltage"])
            drop = (volts if ground else 0.7 - volts) / 0.7 * 100
            name = row["Instance"]
            x = float(row["X location"])
            if "u_macro" in name:
                kind = "table macros"
            elif name.startswith("u_part"):
                kind = "partition pins"
            elif spine and spine[0] <= x <= spine[1]:
                kind = "spine logic"
            else:
                kind = "mouth logic"
            if kind not in worst or drop > worst[kind][0]:
                worst[kind] = (drop, name, row["X location"], row["Y location"])
    return worst


def main():
    folder, netlist = sys.argv[1:3]
    spine = tuple(float(v) for v in sys.argv[3:5]) if len(sys.argv) >= 5 else None
    instances = parse_netlist(netlist)
    units = attribute(instances)
    totals = collections.defaultdict(float)
    counts = collections.Counter()
    missing = 0
    with open(f"{folder}/power/instances.tsv") as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            name = row["instance"].replace("\\", "")
            cell = row["cell"]
            unit = units.get(name)
            if unit is None:
                if float(row["total_w"]) > 0:
                    missing += 1
                unit = named_unit(name) or "top"
            for label, test in CLASSES:
                if test(unit, cell):
                    totals[label] += float(row["total_w"])
                    counts[label] += 1
                    break
    total = sum(totals.values())
    print(f"Top's own power by unit (query window), {total * 1e3:.1f} mW in all")
    for label, _ in CLASSES:
        print(f"  {label:30s} {totals[label] * 1e3:8.2f} mW  {counts[label]:6d} cells")
    if missing:
        print(f"  ({missing} drawing instances of the report not in the netlist, given by name)")
    for net in ("VDD", "VSS"):
        worst = drop_classes(f"{folder}/ir/{net}.voltage.csv", spine)
        print(f"Worst drop on {net}")
        for kind in ("table macros", "spine logic", "mouth logic", "partition pins"):
            if kind in worst:
                drop, name, x, y = worst[kind]
                print(f"  {kind:16s} {drop:5.2f}%  {name} ({float(x):.1f}, {float(y):.1f})")


if __name__ == "__main__":
    main()
