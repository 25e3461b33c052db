# ----------------------------------------------------------------------------
# netlist.py: layout netlist reader and scan chain tracer
# ----------------------------------------------------------------------------
import re

STATEMENT = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(([^()]*)\)")
BUFFER = re.compile(r"sg13g2_(buf|dlygate\w*|dlyb\w*)_\d+$")
INVERTER = re.compile(r"sg13g2_inv_\d+$")


class NetlistError(Exception):
    pass


def split_nets(text):
    # Escaped names end at white space, so the list is split on commas only
    # after the braces are gone.
    text = text.strip()
    if text.startswith("{"):
        return [item.strip() for item in text[1:-1].split(",")]
    return [text]


class Netlist:
    def __init__(self, path):
        with open(path) as channel:
            text = channel.read()
        start = text.find("module ")
        if start < 0:
            raise NetlistError(f"{path}: no module")
        self.path = path
        self.instances = {}
        self.loads = {}
        for match in STATEMENT.finditer(text, start):
            cell, name, body = match.groups()
            if cell in ("module", "input", "output", "wire", "assign", "inout"):
                continue
            pins = {}
            for pin, nets in PIN.findall(body):
                pins[pin] = split_nets(nets)
            self.instances[name] = (cell, pins)
            for pin, nets in pins.items():
                for bit, net in enumerate(nets):
                    if net:
                        self.loads.setdefault(net, []).append((name, pin, bit))
        if not self.instances:
            raise NetlistError(f"{path}: no instances")

    def cell(self, name):
        return self.instances[name][0]

    def net(self, name, pin, bit=0):
        nets = self.instances[name][1].get(pin)
        if not nets:
            return None
        return nets[bit]

    def fanout(self, net):
        return self.loads.get(net, [])

    def driver(self, net, outputs=("X", "Y", "Q")):
        for name, pin, _ in self.fanout(net):
            if pin in outputs:
                return name, pin
        return None


def rewire(text, instance, pin, net):
    """Text of a netlist with one pin of one instance moved to net."""
    head = re.escape(instance) + r"\s*\("
    match = re.search(r"^\s*\w+\s+" + head, text, re.M)
    if not match:
        raise NetlistError(f"no instance {instance}")
    end = text.index(");", match.end())
    body = text[match.end():end]
    spelled = net + " " if net.startswith("\\") else net
    edited, count = re.subn(r"\." + pin + r"\s*\([^()]*\)", lambda _: f".{pin}({spelled})", body)
    if count != 1:
        raise NetlistError(f"{instance} has {count} pins {pin}")
    return text[:match.end()] + edited + text[end:]


def is_scan_flop(netlist, name):
    pins = netlist.instances[name][1]
    return "SCD" in pins and "SCE" in pins and "Q" in pins


def follow(netlist, net, port_prefix, blocks, depth=0):
    """Next scan element seen from net: a flop's SCD, a block's scan_in bit,
    or the scan output port. Buffers and inverters are passed through and
    inversions are counted."""
    if depth > 64:
        raise NetlistError(f"buffer chain from {net} deeper than 64")
    found = []
    if net.startswith(port_prefix + "[") or net == port_prefix:
        found.append(("port", net, 0))
    for name, pin, bit in netlist.fanout(net):
        cell = netlist.cell(name)
        if pin == "SCD" and is_scan_flop(netlist, name):
            found.append(("flop", name, 0))
        elif pin == "A" and (BUFFER.match(cell) or INVERTER.match(cell)):
            output = netlist.net(name, "X") or netlist.net(name, "Y")
            if output:
                inverted = 1 if INVERTER.match(cell) else 0
                for kind, target, parity in follow(netlist, output, port_prefix, blocks, depth + 1):
                    found.append((kind, target, parity ^ inverted))
        elif cell in blocks and pin == "scan_in":
            width = len(netlist.instances[name][1]["scan_in"])
            found.append(("block", (name, width - 1 - bit), 0))
    return found


def clock_root(netlist, net):
    """Net at the root of a clock, through buffers, inverters and clock
    gates. A net with no such driver is the root."""
    for _ in range(64):
        found = netlist.driver(net, outputs=("X", "Y", "GCLK"))
        if found is None:
            return net
        name, pin = found
        net = netlist.net(name, "CLK" if pin == "GCLK" else "A")
        if net is None:
            raise NetlistError(f"clock through {name} has no input")
    raise NetlistError(f"clock tree above {net} deeper than 64")


def element_clock(netlist, element):
    """Clock root of a chain element, a flop or a block's scan input."""
    if element.endswith("]") and ".scan_in[" in element:
        block = element.rsplit(".scan_in[", 1)[0]
        return clock_root(netlist, netlist.net(block, "clk_core"))
    return clock_root(netlist, netlist.net(element, "CLK"))


def trace_chain(netlist, start_net, out_prefix, blocks):
    """Scan elements from start_net to the scan output. blocks maps a
    block's cell name to its chain lengths. Returns the flop count, the
    output bit reached, the inversion parity and the elements in order."""
    length = 0
    members = []
    parity = 0
    net = start_net
    seen = set()
    while True:
        steps = follow(netlist, net, out_prefix, blocks)
        if len(steps) != 1:
            names = ", ".join(str(step[1]) for step in steps) or "nothing"
            raise NetlistError(f"net {net} after {length} flops reaches {names}")
        kind, target, inverted = steps[0]
        parity ^= inverted
        if kind == "port":
            return length, target, parity, members
        if kind == "flop":
            if target in seen:
                raise NetlistError(f"loop at {target}")
            seen.add(target)
            members.append(target)
            length += 1
            net = netlist.net(target, "Q")
            if net is None:
                raise NetlistError(f"{target} has no Q net")
        else:
            name, index = target
            cell = netlist.cell(name)
            length += blocks[cell][index]
            members.append(f"{name}.scan_in[{index}]")
            nets = netlist.instances[name][1]["scan_out"]
            net = nets[len(nets) - 1 - index]
