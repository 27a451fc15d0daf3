"""Reading the flat gate-level netlist written by OpenROAD."""
import re

OUTPUT_PINS = {"Q", "Q_N", "X", "Y", "GCLK", "L_HI", "L_LO", "A_DOUT"}
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
PORT_BIT = re.compile(r"scan_out\[\d+\]")
ASSIGN = re.compile(r"^\s*assign\s+(\S+(?: \[\d+\])?)\s*=\s*(\S+(?: \[\d+\])?)\s*;", re.M)


def net_name(text):
    """The net as the netlist spells it, without the escape and its space."""
    text = text.strip()
    return text[1:] if text.startswith("\\") else text


class Instance:
    def __init__(self, cell, name, pins, start, end):
        self.cell = cell
        self.name = name
        self.pins = pins
        self.start = start
        self.end = end


class Netlist:
    def __init__(self, path):
        self.path = path
        self.text = open(path).read()
        module = re.search(r"^module\s+(\w+)", self.text, re.M)
        if module is None:
            raise SystemExit(f"no module in {path}")
        self.top = module.group(1)
        self.instances = {}
        self.loads = {}
        self.driver = {}
        for match in INSTANCE.finditer(self.text):
            cell, name, body = match.groups()
            if cell in ("module", "input", "output", "wire", "assign", "inout"):
                continue
            pins = {}
            for pin, net in CONNECTION.findall(body):
                if net.startswith("{"):
                    # a bus is connected as a concatenation, most significant bit first
                    bits = [net_name(item) for item in net.strip("{}").split(",")]
                    for index, item in enumerate(reversed(bits)):
                        pins[f"{pin}[{index}]"] = item
                else:
                    pins[pin] = net_name(net)
            instance = Instance(cell, net_name(name), pins, match.start(), match.end())
            self.instances[instance.name] = instance
            for pin, net in pins.items():
                if pin.split("[")[0] in OUTPUT_PINS:
                    self.driver[net] = (instance, pin)
                else:
                    self.loads.setdefault(net, []).append((instance, pin))
        self.assigns = {}
        for target, source in ASSIGN.findall(self.text):
            self.assigns.setdefault(net_name(source), []).append(net_name(target))
        if not self.instances:
            raise SystemExit(f"no instance read from {path}")

    def is_buffer(self, instance):
        return re.match(r"sg13g2_(buf|dlygate)", instance.cell) is not None

    def is_inverter(self, instance):
        return re.match(r"sg13g2_inv_", instance.cell) is not None

    def is_scan_flop(self, instance):
        return instance.cell.startswith("sg13g2_sdf")

    def is_flop(self, instance):
        return re.match(r"sg13g2_s?df", instance.cell) is not None

    def reach(self, net):
        """Scan inputs and ports that a net reaches through buffers, inverters and assigns."""
        found = []
        pending = [(net, False)]
        seen = set()
        while pending:
            current, inverted = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            if PORT_BIT.fullmatch(current):
                found.append(("port", current, inverted))
            for target in self.assigns.get(current, []):
                pending.append((target, inverted))
            for instance, pin in self.loads.get(current, []):
                if pin == "SCD" and self.is_scan_flop(instance):
                    found.append(("flop", instance, inverted))
                elif pin == "A" and self.is_buffer(instance):
                    pending.append((instance.pins.get("X", ""), inverted))
                elif pin == "A" and self.is_inverter(instance):
                    pending.append((instance.pins.get("Y", ""), not inverted))
        return found

    def trace_chains(self, count):
        """Each chain from scan_in[i] to scan_out[i], as a list of flop instances."""
        chains = []
        problems = []
        for index in range(count):
            order = []
            members = set()
            net = f"scan_in[{index}]"
            while True:
                reached = self.reach(net)
                flops = [item for item in reached if item[0] == "flop"]
                ports = [item for item in reached if item[0] == "port" and item[1] == f"scan_out[{index}]"]
                if any(item[2] for item in flops + ports):
                    problems.append(f"chain {index} inverts after {len(order)} flops")
                    break
                if ports and not flops:
                    break
                if len(flops) != 1:
                    names = ", ".join(item[1].name for item in flops[:4])
                    problems.append(f"chain {index} after {len(order)} flops: net {net} reaches "
                                    f"{len(flops)} scan inputs ({names}) and {len(ports)} scan_out[{index}]")
                    break
                flop = flops[0][1]
                if flop.name in members:
                    problems.append(f"chain {index} loops at {flop.name}")
                    break
                order.append(flop)
                members.add(flop.name)
                net = flop.pins.get("Q", "")
                if not net:
                    problems.append(f"chain {index}: {flop.name} has no Q net")
                    break
            chains.append(order)
        return chains, problems
