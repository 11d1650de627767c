"""Flat netlist reader of the gate-level checks: instances, pins and scan paths."""
import re
import sys

INSTANCE = re.compile(r"^ (\w+) (\\\S+ |\S+) \((.*?)\);\n", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(((?:\\\S+ |[^()])*?)\)")
OUTPUTS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}
BUFFERS = re.compile(r"^(BUFx\w+|HB\dxp67|INVx\w+)_ASAP7_75t_\w+$")


class Netlist:
    def __init__(self, path):
        with open(path) as source:
            self.text = source.read()
        self.instances = {}
        for match in INSTANCE.finditer(self.text):
            name = match.group(2).strip()
            pins = {}
            for pin, net in PIN.findall(match.group(3)):
                net = net.strip()
                if net.startswith("{"):
                    bits = [bit.strip() for bit in net.strip("{}").split(",")]
                    for index, bit in enumerate(reversed(bits)):
                        pins[f"{pin}[{index}]"] = bit
                pins[pin] = net
            self.instances[name] = (match.group(1), pins, match.start(), match.end())
        if not self.instances:
            sys.exit(f"{path}: no instances found")
        self.edits = []
        self.load_index = None
        self.driver_index = None

    def driver(self, net, missing_ok=False):
        """Instance, cell and pin that drive a net"""
        if self.driver_index is None:
            self.driver_index = {}
            for name, (cell, pins, _, _) in self.instances.items():
                for pin in OUTPUTS & pins.keys():
                    self.driver_index[pins[pin]] = (name, cell, pin)
        if net in self.driver_index:
            return self.driver_index[net]
        if missing_ok:
            return None, None, None
        sys.exit(f"no driver found for net {net}")

    def loads(self, net):
        if self.load_index is None:
            self.load_index = {}
            for name, (cell, pins, _, _) in self.instances.items():
                for pin, pin_net in pins.items():
                    if pin not in OUTPUTS:
                        self.load_index.setdefault(pin_net, []).append((name, pin))
        return self.load_index.get(net, [])

    def connect(self, instance, pin, net):
        cell, pins, start, end = self.instances[instance]
        if pin not in pins:
            sys.exit(f"{instance} ({cell}) has no pin {pin}")
        block = self.text[start:end]
        changed, count = re.subn(r"\." + pin + r"\((?:\\\S+ |[^()])*?\)", f".{pin}({net})", block)
        if count != 1:
            sys.exit(f"{instance}: pin {pin} found {count} times")
        self.edits.append((start, end, changed))
        print(f"{instance} ({cell}): {pin} {pins[pin]} -> {net}")

    def write(self, path):
        text = self.text
        for start, end, block in sorted(self.edits, reverse=True):
            text = text[:start] + block + text[end:]
        with open(path, "w") as out:
            out.write(text)


def netlist_name(plain):
    """Instance name as the netlist writes it"""
    plain = plain.replace("\\", "")
    return plain if re.fullmatch(r"\w+", plain) else "\\" + plain


class ScanPathError(Exception):
    pass


def next_scan_flop(netlist, net, end=None):
    """The scan flop that a scan net reaches through buffers, inverters and lockup latches, or
    None where it reaches the port named end, with the number of inverters passed"""
    found = []
    nets = [(net, 0)]
    seen = set()
    while nets:
        net, inverters = nets.pop()
        if net in seen:
            continue
        seen.add(net)
        if len(seen) > 256:
            raise ScanPathError(f"scan net {net} spreads through more than 256 nets")
        if net == end:
            found.append((None, inverters))
        for name, pin in netlist.loads(net):
            cell, pins, _, _ = netlist.instances[name]
            if pin == "SI":
                found.append((name, inverters))
            elif pin == "A" and BUFFERS.match(cell):
                nets.append((pins["Y"], inverters + cell.startswith("INV")))
            elif pin == "D" and cell.startswith("DLL"):
                nets.append((pins["Q"], inverters))
    if len(found) > 1:
        raise ScanPathError(f"scan path forks behind {net}: " + ", ".join(name or end for name, _ in found))
    if not found:
        raise ScanPathError(f"scan path ends at {net}")
    return found[0]


def walk_chain(netlist, chain):
    """Scan flops from scan_in[chain] to scan_out[chain], in shift order, and the inverters
    between them"""
    end = f"scan_out[{chain}]"
    flops = []
    flop, inverters = next_scan_flop(netlist, f"scan_in[{chain}]", end)
    while flop is not None:
        flops.append(flop)
        if len(flops) > len(netlist.instances):
            raise ScanPathError(f"chain {chain} loops")
        flop, more = next_scan_flop(netlist, netlist.instances[flop][1]["QN"], end)
        inverters += more
    return flops, inverters


def next_chain_stop(netlist, net, end):
    """Path from a scan net to the next scan flop, partition scan input or the port named end:
    the inverters and lockup latches passed, in order, and the stop itself"""
    found = []
    nets = [(net, [])]
    seen = set()
    while nets:
        net, path = nets.pop()
        if net in seen:
            continue
        seen.add(net)
        if len(seen) > 256:
            raise ScanPathError(f"scan net {net} spreads through more than 256 nets")
        if net == end:
            found.append(path + [("port", end)])
        for name, pin in netlist.loads(net):
            cell, pins, _, _ = netlist.instances[name]
            if pin == "SI":
                found.append(path + [("flop", name)])
            elif pin.startswith("scan_in[") and cell == "bqu_partition":
                found.append(path + [("partition", f"{name}:{pin[8:-1]}")])
            elif pin == "A" and BUFFERS.match(cell):
                step = [("inverter", name)] if cell.startswith("INV") else []
                nets.append((pins["Y"], path + step))
            elif pin == "D" and cell.startswith("DLL"):
                nets.append((pins["Q"], path + [("lockup", name)]))
    if len(found) > 1:
        raise ScanPathError(f"scan path forks behind {net}: " + ", ".join(stops[-1][1] for stops in found))
    if not found:
        raise ScanPathError(f"scan path ends at {net}")
    return found[0]


def walk_elements(netlist, chain):
    """Scan flops, lockup latches, inverters and partition chains from scan_in[chain] to
    scan_out[chain], in shift order, as (kind, instance) pairs"""
    end = f"scan_out[{chain}]"
    elements = []
    net = f"scan_in[{chain}]"
    while True:
        path = next_chain_stop(netlist, net, end)
        elements += path
        kind, name = path[-1]
        if kind == "port":
            elements.pop()
            return elements
        if len(elements) > len(netlist.instances):
            raise ScanPathError(f"chain {chain} loops")
        if kind == "flop":
            net = netlist.instances[name][1]["QN"]
        else:
            instance, inner = name.split(":")
            net = netlist.instances[instance][1][f"scan_out[{inner}]"]
