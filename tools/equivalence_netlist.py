#!/usr/bin/env python3
"""Copy of a placed netlist for the equivalence check.

Outputs named by --remove-port become internal wires, to match a reference written without
them. --invert-register-input puts an inverter in front of the D pin of one register, the first
of the cell pattern or the first whose name matches --instance, which the check has to reject.
"""
import argparse
import re
import sys


def remove_port(text, module, port):
    header = re.compile(r"(module\s+%s\s*\()(.*?)(\);)" % re.escape(module), re.S)
    match = header.search(text)
    if not match:
        sys.exit(f"module {module} not found")
    names = [name.strip() for name in match.group(2).split(",")]
    if port not in names:
        sys.exit(f"port {port} not in the port list of {module}")
    names.remove(port)
    text = text[:match.start(2)] + ",\n    ".join(names) + text[match.end(2):]

    declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]+\]\s*)?%s\s*;)" % re.escape(port), re.M)
    text, count = declaration.subn(r"\1wire\2", text, count=1)
    if count != 1:
        sys.exit(f"no output declaration of {port}")
    return text


def invert_register_input(text, cell_pattern, name_pattern=None):
    instance = re.compile(r"^\s*(%s)\s+(\S+)\s*\((.*?)\);" % cell_pattern, re.M | re.S)
    match = None
    for candidate in instance.finditer(text):
        if name_pattern is None or re.search(name_pattern, candidate.group(2)):
            match = candidate
            break
    if not match:
        named = f" named {name_pattern}" if name_pattern else ""
        sys.exit(f"no instance of {cell_pattern}{named}")
    pins = match.group(3)
    data = re.search(r"\.D\(([^()]+)\)", pins)
    if not data:
        sys.exit(f"{match.group(2)} has no D connection")

    net = data.group(1).strip()
    inverted = "equivalence_mutant_d"
    start = match.start(3) + data.start(1)
    end = match.start(3) + data.end(1)
    text = text[:start] + inverted + text[end:]

    # The wire goes ahead of its first use, which an implicit declaration would otherwise take
    first_wire = re.search(r"^\s*wire\s", text, re.M).start()
    text = text[:first_wire] + f" wire {inverted};\n" + text[first_wire:]
    inverter = (f" INVx1_ASAP7_75t_R equivalence_mutant (.A({net}),\n"
                f"    .Y({inverted}));\n")
    last = text.rfind("endmodule")
    text = text[:last] + inverter + text[last:]
    print(f"inverted D of {match.group(1)} {match.group(2)} (net {net})")
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", required=True)
    parser.add_argument("--remove-port", action="append", default=[])
    parser.add_argument("--invert-register-input", metavar="CELL_PATTERN")
    parser.add_argument("--instance", metavar="NAME_PATTERN",
                        help="the first register of CELL_PATTERN whose name matches")
    arguments = parser.parse_args()

    with open(arguments.netlist) as source:
        text = source.read()
    for port in arguments.remove_port:
        text = remove_port(text, arguments.top, port)
    if arguments.invert_register_input:
        text = invert_register_input(text, arguments.invert_register_input, arguments.instance)
    with open(arguments.output, "w") as target:
        target.write(text)


if __name__ == "__main__":
    main()
