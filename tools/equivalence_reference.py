#!/usr/bin/env python3
"""Reference whose registers pair by name with the flip-flops of a placed netlist.

Each register cell takes the name of the wire that it drives, as the netlist's flip-flop of the
same bit does once its cell suffix is cut. It then stores the complement of its value between
two inverters, because every flip-flop of the kit stores the complement of D (next state !D). The
reference computes the same as before; only its stored state is encoded as the netlist's is.
"""
import argparse
import re
import sys

CONNECTIONS = r"(?:\s*\.\w+\([^()]*\),?)*"
REGISTER = re.compile(
    r"^(?P<indent>[ \t]*)\\\$(?P<kind>dff|adff)[ \t]+#\((?P<parameters>%s)\s*\)"
    r"\s*(?P<name>\S+)\s*\((?P<pins>%s)\s*\);\n" % (CONNECTIONS, CONNECTIONS), re.M)
CONNECTION = re.compile(r"\.(\w+)\(([^()]*)\)")
STORAGE = re.compile(r"^\s*\\\$(\w*(?:ff|latch|mem|sr)\w*)\s", re.M)


def complement(value, width):
    match = re.fullmatch(r"(\d+)'h([0-9a-fA-F]+)", value)
    if not match or int(match.group(1)) != width:
        sys.exit(f"unexpected reset value {value}")
    number = int(match.group(2), 16) ^ ((1 << width) - 1)
    return f"{width}'h{number:0{(width + 3) // 4}x}"


def cell(indent, kind, name, parameters, pins):
    # An escaped name ends at white space, so one is kept before the closing bracket
    pins = {key: value + " " if value.startswith("\\") else value for key, value in pins.items()}
    return "\n".join([
        f"{indent}\\${kind}  #(",
        ",\n".join(f"{indent}  .{key}({value})" for key, value in parameters.items()),
        f"{indent}) {name} (",
        ",\n".join(f"{indent}  .{key}({value})" for key, value in pins.items()),
        f"{indent});\n"])


def inverter(indent, name, width, source, target):
    parameters = {"A_SIGNED": "32'd0", "A_WIDTH": f"32'd{width}", "Y_WIDTH": f"32'd{width}"}
    return cell(indent, "not", name, parameters, {"A": source, "Y": target})


def rewrite(match, wires):
    parameters = {key: value.strip() for key, value in CONNECTION.findall(match.group("parameters"))}
    pins = {key: value.strip() for key, value in CONNECTION.findall(match.group("pins"))}
    width = int(parameters["WIDTH"].split("'d")[-1])
    output = pins["Q"]
    if not re.fullmatch(r"\\\S+|[A-Za-z_][\w$]*", output):
        sys.exit(f"register {match.group('name')} drives {output}, not a whole wire")

    stem = output.lstrip("\\")
    indent = match.group("indent")
    data = pins["D"]
    data_inverted = f"\\{stem}$data_n"
    stored = f"\\{stem}$stored_n"
    for wire in (data_inverted, stored):
        wires.append(f"{indent}wire [{width - 1}:0] {wire} ;\n")

    if "ARST_VALUE" in parameters:
        parameters["ARST_VALUE"] = complement(parameters["ARST_VALUE"], width)
    pins["D"], pins["Q"] = data_inverted, stored
    return (inverter(indent, f"\\{stem}$data_inverter ", width, data, data_inverted)
            + cell(indent, match.group("kind"), f"\\{stem} ", parameters, pins)
            + inverter(indent, f"\\{stem}$output_inverter ", width, stored, output))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reference")
    parser.add_argument("output")
    arguments = parser.parse_args()

    with open(arguments.reference) as source:
        text = source.read()
    others = set(STORAGE.findall(text)) - {"dff", "adff"}
    if others:
        sys.exit(f"the reference holds storage cells of other kinds: {', '.join(sorted(others))}")
    expected = len(re.findall(r"^\s*\\\$(?:dff|adff)\s", text, re.M))

    wires = []
    text, count = REGISTER.subn(lambda match: rewrite(match, wires), text)
    if count != expected:
        sys.exit(f"{count} of {expected} register cells could be read")
    first_cell = re.search(r"^[ \t]*\\\$", text, re.M).start()
    text = text[:first_cell] + "".join(wires) + text[first_cell:]

    with open(arguments.output, "w") as target:
        target.write(text)
    print(f"{count} register cells named after their outputs and stored as complements")


if __name__ == "__main__":
    main()
