#!/usr/bin/env python3
"""Copy of a placed netlist for the equivalence check.

Outputs named by --remove-port become internal wires, to match a reference written without
them. --invert-register-input puts an inverter in front of the D pin of one register, the first
of the cell pattern or the first whose name matches --instance, which the check has to reject.
--register-names prepares the copy for registers paired by name (tools/equivalence_reference.py).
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


def register_names(text):
    # Flip-flops keep the name of their source bit behind a cell suffix, q[3]$_DFFE_PP_ for q[3]
    instance = re.compile(r"^(\s*\w+\s+\\\S+?)\$_[A-Z0-9_]+_(\s)", re.M)
    text, count = instance.subn(r"\1\2", text)

    # A lockup latch only holds scan data for the next chain segment or a scan output, neither
    # of which is compared with scan_en at 0, so a buffer stands in for it. It has no register
    # of the RTL to pair with.
    latch = re.compile(r"^(\s*)DLLx\d_ASAP7_75t_[RLS]+\s+(scan_lockup_\S+)\s*"
                       r"\(\.CLK\([^()]*\),\s*\.D\(([^()]*)\),\s*\.Q\(([^()]*)\)\);", re.M)
    latches = latch.findall(text)
    for _, name, _, output in latches:
        net = re.escape(output.strip())
        readers = len(re.findall(r"\.\w+\(%s\)" % net, text)) - 1
        scan_readers = len(re.findall(r"\.SI\(%s\)" % net, text))
        scan_readers += len(re.findall(r"\sscan_out_buffer_\w+\s*\(\.A\(%s\)" % net, text))
        if readers != scan_readers:
            sys.exit(f"lockup latch {name} drives more than scan inputs and scan outputs")
    text = latch.sub(lambda match: f"{match.group(1)}BUFx2_ASAP7_75t_R {match.group(2)} "
                     f"(.A({match.group(3)}),\n    .Y({match.group(4)}));", text)
    print(f"{count} flip-flops named after their source bits, {len(latches)} lockup latches "
          f"taken as buffers")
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
    parser.add_argument("--register-names", action="store_true")
    arguments = parser.parse_args()

    with open(arguments.netlist) as source:
        text = source.read()
    for port in arguments.remove_port:
        text = remove_port(text, arguments.top, port)
    if arguments.invert_register_input:
        text = invert_register_input(text, arguments.invert_register_input, arguments.instance)
    if arguments.register_names:
        text = register_names(text)
    with open(arguments.output, "w") as target:
        target.write(text)


if __name__ == "__main__":
    main()
