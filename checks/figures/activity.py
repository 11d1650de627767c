#!/usr/bin/env python3
"""Turn a SAIF from the RTL testbench into switching activity on a level's netlist pins."""

import argparse
import re
import sys

TOKEN = re.compile(r'\(|\)|"[^"]*"|[^\s()]+')
TIME_UNITS = {"fs": 1e-3, "ps": 1.0, "ns": 1e3, "us": 1e6}


def unescape(name):
    return name.replace("\\", "")


def read_saif(path):
    """Nets by full dotted path: (T0, T1, TC), with the duration and the time unit in ps."""
    with open(path) as handle:
        tokens = TOKEN.findall(handle.read())
    nets = {}
    duration = None
    unit_ps = 1.0
    scopes = []
    depth_of_scope = []
    depth = 0
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token == "(":
            depth += 1
            keyword = tokens[position + 1]
            if keyword == "INSTANCE":
                scopes.append(unescape(tokens[position + 2]))
                depth_of_scope.append(depth)
                position += 3
                continue
            if keyword == "TIMESCALE":
                value, unit = tokens[position + 2], tokens[position + 3]
                match = re.match(r"(\d+)(\w+)?", value)
                if match.group(2):
                    unit = match.group(2)
                    position += 3
                else:
                    position += 4
                unit_ps = float(match.group(1)) * TIME_UNITS[unit]
                continue
            if keyword == "DURATION":
                duration = float(tokens[position + 2])
                position += 3
                continue
            if keyword == "NET":
                position += 2
                continue
            if depth_of_scope and keyword not in ("T0", "T1", "TX", "TZ", "TC", "IG", "PORT"):
                # A net entry: (name (T0 n) (T1 n) (TC n) ...)
                name = unescape(keyword)
                figures = {}
                position += 2
                while tokens[position] == "(":
                    figures[tokens[position + 1]] = float(tokens[position + 2])
                    position += 4
                position += 1
                depth -= 1
                path = ".".join(scopes + [name])
                nets[path] = (figures.get("T0", 0.0), figures.get("T1", 0.0), figures.get("TC", 0.0))
                continue
            position += 2
            continue
        if token == ")":
            if depth_of_scope and depth_of_scope[-1] == depth:
                depth_of_scope.pop()
                scopes.pop()
            depth -= 1
        position += 1
    if duration is None:
        sys.exit(f"{path}: no DURATION")
    return nets, duration * unit_ps


def bits(nets, prefix):
    """Nets under one scope, keyed by their path below it; vectors are split into bits."""
    found = {}
    for path, figures in nets.items():
        if not path.startswith(prefix + "."):
            continue
        found[path[len(prefix) + 1:]] = figures
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--saif", required=True)
    parser.add_argument("--scope", required=True, help="dotted path of the level's instance in the SAIF")
    parser.add_argument("--registers", required=True, help="synthesis register map (source, fate, instance, pin, polarity)")
    parser.add_argument("--window-log", required=True, help="simulation log with the ACTIVITY from_ns and to_ns lines")
    parser.add_argument("--copy", action="append", default=[],
                        help="BLOCK.WORD=TARGET:WORDS, copies BLOCK[w].WORD of the array words TARGET[w / WORDS][w % WORDS]")
    parser.add_argument("--block", action="append", default=[],
                        help="instance of a hardened block: its outputs are set from its ports' nets, nothing inside it")
    parser.add_argument("--period-ps", type=float, required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    window = {}
    with open(arguments.window_log) as handle:
        for line in handle:
            match = re.match(r"ACTIVITY (from|to)_ns ([\d.]+)", line)
            if match:
                window[match.group(1)] = float(match.group(2)) * 1e3
    if set(window) != {"from", "to"}:
        sys.exit(f"{arguments.window_log}: no ACTIVITY window")

    # The simulator's SAIF counts from time 0 with every net low until the dump starts, so the
    # time before the window is taken off the low time
    nets, end_ps = read_saif(arguments.saif)
    if abs(end_ps - window["to"]) > arguments.period_ps:
        sys.exit(f"SAIF ends at {end_ps:.0f} ps, the window at {window['to']:.0f} ps")
    duration_ps = end_ps - window["from"]
    level = bits(nets, arguments.scope)
    if not level:
        sys.exit(f"no nets under {arguments.scope} in {arguments.saif}")
    for copy in arguments.copy:
        source, _, rest = copy.partition("=")
        target, _, words = rest.rpartition(":")
        blocks, _, leaf = source.rpartition(".")
        shape = re.compile(re.escape(blocks) + r"\[(\d+)\]\." + re.escape(leaf) + r"\[(\d+)\]")
        for path, figures in nets.items():
            match = shape.fullmatch(path)
            if match:
                word, bit = int(match.group(1)), int(match.group(2))
                level[f"{target}[{word // int(words)}][{word % int(words)}][{bit}]"] = figures
    periods = duration_ps / arguments.period_ps

    def activity(figures, inverted=False):
        zero, one, toggles = figures
        zero = max(zero - window["from"], 0.0)
        high = zero if inverted else one
        known = zero + one
        duty = high / known if known > 0 else 0.5
        return toggles / periods, min(max(duty, 0.0), 1.0)

    def pattern(name):
        return name.replace("[", "\\[").replace("]", "\\]")

    lines = []
    registers = 0
    matched = 0
    missing = []
    with open(arguments.registers) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) < 5 or fields[1] != "kept":
                continue
            source, _, instance, pin, polarity = fields[:5]
            registers += 1
            figures = level.get(source)
            if figures is None:
                missing.append(source)
                continue
            matched += 1
            toggles, duty = activity(figures, polarity == "inverted")
            lines.append(f"pin\t{pattern(instance)}/{pin}\t{toggles:.6g}\t{duty:.6g}")

    # Macro outputs, hardened blocks' outputs and the level's own ports
    macro_pins = 0
    for path, figures in level.items():
        scope, _, name = path.rpartition(".")
        block = next((block for block in arguments.block if path.startswith(block + ".")), None)
        if block is not None:
            if scope == block:
                toggles, duty = activity(figures)
                lines.append(f"blockpin\t{pattern(scope)}/{name}\t{toggles:.6g}\t{duty:.6g}")
            continue
        if scope.endswith("u_macro") and re.match(r"(rd_out|rdata_out)\[\d+\]$", name):
            toggles, duty = activity(figures)
            lines.append(f"pin\t{pattern(scope)}/{name}\t{toggles:.6g}\t{duty:.6g}")
            macro_pins += 1
        elif not scope:
            toggles, duty = activity(figures)
            lines.append(f"port\t{pattern(name)}\t{toggles:.6g}\t{duty:.6g}")

    with open(arguments.out, "w") as handle:
        handle.write(f"# activity over {duration_ps:.0f} ps ({periods:.0f} periods) from {arguments.saif}\n")
        handle.write(f"registers\t{registers}\t{matched}\n")
        handle.write("\n".join(lines) + "\n")
    print(f"activity: {duration_ps:.0f} ps, {matched} of {registers} registers found, {macro_pins} macro output bits")
    for source in missing[:5]:
        print(f"activity: register not in the SAIF: {source}")


if __name__ == "__main__":
    main()
