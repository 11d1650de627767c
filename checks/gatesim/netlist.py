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
            pins = {pin: net.strip() for pin, net in PIN.findall(match.group(3))}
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
