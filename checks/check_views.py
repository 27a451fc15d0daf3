#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}
CORNER_CONDITIONS = {  # nominal voltage and temperature of each corner's Liberty
    "slow": (1.08, 125.0),
    "fast": (1.32, -40.0),
    "typical": (1.20, 25.0),
}
GDS_METALS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67, "TopMetal1": 126}
GDS_ABOVE_TOP = {"TopVia2": 133, "TopMetal2": 134}
GDS_FILL = 22
TOLERANCE = 0.0015  # um, for coordinates printed to three places
ARC_ABSOLUTE = 0.010  # ns
ARC_RELATIVE = 0.03

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL {message}")


def read_view(path):
    if not path.is_file():
        fail(f"{path.name} is missing")
        return None
    if path.stat().st_size == 0:
        fail(f"{path.name} is empty")
        return None
    return path


def same(a, b):
    return all(abs(x - y) <= TOLERANCE for x, y in zip(a, b))


# DATABASE FACTS
class Facts:
    def __init__(self, path):
        self.die = None
        self.pins = {}
        self.supplies = {}
        self.straps = []
        self.layers = {}
        self.top_layer = None
        self.instances = None
        self.nets = None
        self.constants = set()
        for line in path.read_text().splitlines():
            fields = line.split()
            kind = fields[0]
            if kind == "die":
                self.die = tuple(float(value) for value in fields[1:5])
            elif kind == "pin":
                name, direction, layer = fields[1:4]
                pin = self.pins.setdefault(name, {"direction": direction, "shapes": []})
                pin["shapes"].append((layer, tuple(float(value) for value in fields[4:8])))
            elif kind == "supply":
                self.supplies[fields[1]] = fields[2]
            elif kind == "strap":
                self.straps.append((fields[1], fields[2], tuple(float(value) for value in fields[3:7])))
            elif kind == "layer":
                self.layers[fields[1]] = int(fields[2])
            elif kind == "top_layer":
                self.top_layer = fields[1]
            elif kind == "instances":
                self.instances = int(fields[1])
            elif kind == "nets":
                self.nets = int(fields[1])
            elif kind == "constant":
                self.constants.add(fields[1])
            else:
                sys.exit(f"ERROR unparsed line in {path}: {line}")
        if self.die is None or not self.pins or self.top_layer is None or self.instances is None:
            sys.exit(f"ERROR {path} lacks the outline, pins, top layer or counts")

    def obstructed_layers(self):
        top = self.layers[self.top_layer]
        return [name for name, level in sorted(self.layers.items(), key=lambda item: item[1]) if level <= top]


# RTL PORTS
def rtl_ports(path, top):
    text = re.sub(r"//[^\n]*", "", path.read_text())
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    header = re.search(r"\bmodule\s+" + top + r"\b\s*(?:#\s*\((?:[^()]|\([^()]*\))*\))?\s*\((.*?)\)\s*;", text, re.S)
    if not header:
        sys.exit(f"ERROR no module {top} in {path}")
    ports = {}
    for item in header.group(1).split(","):
        item = " ".join(item.split())
        match = re.fullmatch(r"(input|output|inout)\s+(?:logic\s+|wire\s+)?(?:\[(\d+):(\d+)\]\s*)?(\w+)", item)
        if not match:
            sys.exit(f"ERROR unparsed port declaration '{item}' in {path}")
        direction, msb, lsb, name = match.groups()
        width = abs(int(msb) - int(lsb)) + 1 if msb else 0
        ports[name] = (direction, width)
    return ports


def port_bits(ports):
    bits = {}
    for name, (direction, width) in ports.items():
        if width:
            for index in range(width):
                bits[f"{name}[{index}]"] = direction
        else:
            bits[name] = direction
    return bits


# GEOMETRY
def union_area(rects):
    """Area covered by a set of rectangles (x0, y0, x1, y1), overlaps counted once."""
    xs = sorted({x for rect in rects for x in (rect[0], rect[2])})
    area = 0.0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((rect[1], rect[3]) for rect in rects if rect[0] < right and rect[2] > left)
        covered = 0.0
        top = None
        for bottom, upper in spans:
            if top is None or bottom > top:
                covered += upper - bottom
                top = upper
            elif upper > top:
                covered += upper - top
                top = upper
        area += covered * (right - left)
    return area


def clip(rect, outline):
    return (max(rect[0], outline[0]), max(rect[1], outline[1]), min(rect[2], outline[2]), min(rect[3], outline[3]))


def overlaps(a, b):
    return a[0] < b[2] - TOLERANCE and b[0] < a[2] - TOLERANCE and a[1] < b[3] - TOLERANCE and b[1] < a[3] - TOLERANCE


def inside(a, b):
    return a[0] >= b[0] - TOLERANCE and a[1] >= b[1] - TOLERANCE and a[2] <= b[2] + TOLERANCE and a[3] <= b[3] + TOLERANCE


# LEF ABSTRACT
def check_lef(path, top, facts, taps):
    text = path.read_text()
    macro = re.search(r"^MACRO (\S+)\n(.*?)^END \1\s*$", text, re.S | re.M)
    if not macro or macro.group(1) != top:
        fail(f"{path.name} has no MACRO {top}")
        return
    body = macro.group(2)
    size = re.search(r"^\s+SIZE (\S+) BY (\S+) ;", body, re.M)
    die = facts.die
    width, height = die[2] - die[0], die[3] - die[1]
    if not size or not same((float(size.group(1)), float(size.group(2))), (width, height)):
        fail(f"{path.name} SIZE is {size.groups() if size else 'missing'}, the database has {width} by {height}")
    outline = (0.0, 0.0, width, height)

    pins = {}
    for name, pin_body in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1\s*$", body, re.S | re.M):
        direction = re.search(r"DIRECTION (\w+)", pin_body)
        use = re.search(r"USE (\w+)", pin_body)
        shapes = []
        layer = None
        for line in pin_body.splitlines():
            words = line.replace(";", " ").split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                shapes.append((layer, tuple(float(value) for value in words[1:5])))
            elif words[:1] == ["POLYGON"]:
                fail(f"{path.name} pin {name} has a polygon")
        pins[name] = (direction.group(1) if direction else "", use.group(1) if use else "SIGNAL", shapes)

    # signal pins, as placed
    for name, pin in facts.pins.items():
        if name not in pins:
            fail(f"{path.name} lacks pin {name}")
            continue
        direction, use, shapes = pins[name]
        if direction != pin["direction"]:
            fail(f"{path.name} pin {name} is {direction}, the database says {pin['direction']}")
        got, want = sorted(shapes), sorted(pin["shapes"])
        if len(got) != len(want) or not all(a[0] == b[0] and same(a[1], b[1]) for a, b in zip(got, want)):
            fail(f"{path.name} pin {name} is at {shapes}, the database has {pin['shapes']}")
    for name in sorted(set(pins) - set(facts.pins) - set(SUPPLIES)):
        fail(f"{path.name} has pin {name}, which the database has not")

    # supply pins at the taps
    for supply, use in SUPPLIES.items():
        if supply not in pins:
            fail(f"{path.name} lacks supply pin {supply}")
            continue
        shapes = pins[supply][2]
        if pins[supply][1] != use or not shapes:
            fail(f"{path.name} supply pin {supply} is not USE {use} with shapes")
        for layer, rect in shapes:
            straps = [strap for net, strap_layer, strap in facts.straps if net == supply and strap_layer == layer]
            if layer != facts.top_layer or not any(inside(rect, strap) for strap in straps):
                fail(f"{path.name} supply pin {supply} shape {layer} {rect} lies on no {facts.top_layer} strap of {supply}")
        for x, y in taps.get(supply, []):
            covering = [rect for layer, rect in shapes if rect[0] <= x <= rect[2] and rect[1] <= y <= rect[3]]
            if len(covering) != 1:
                fail(f"{path.name} supply pin {supply} has {len(covering)} shapes at the tap {x} {y}")
        if len(shapes) != len(taps.get(supply, [])):
            fail(f"{path.name} supply pin {supply} has {len(shapes)} shapes for {len(taps.get(supply, []))} taps")

    # obstructions
    obstruction = re.search(r"^  OBS\n(.*?)^  END\s*$", body, re.S | re.M)
    layers = {}
    layer = None
    for line in (obstruction.group(1) if obstruction else "").splitlines():
        words = line.replace(";", " ").split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
            layers.setdefault(layer, [])
        elif words[:1] == ["RECT"] and layer:
            layers[layer].append(tuple(float(value) for value in words[1:5]))
    wanted = facts.obstructed_layers()
    for name in wanted:
        rects = [clip(rect, outline) for rect in layers.get(name, [])]
        pin_rects = [rect for pin in pins.values() for pin_layer, rect in pin[2] if pin_layer == name]
        # A gap of up to 2 um round each pin is allowed for its spacing.
        allowance = sum((rect[2] - rect[0] + 4.0) * (rect[3] - rect[1] + 4.0) for rect in pin_rects)
        uncovered = width * height - union_area([rect for rect in rects if rect[2] > rect[0] and rect[3] > rect[1]])
        if uncovered > allowance + 1.0:
            fail(f"{path.name} does not obstruct {name} over the whole outline "
                 f"({uncovered:.1f} um2 open, {allowance:.1f} allowed round its pins)")
        for pin_rect in pin_rects:
            if any(overlaps(rect, pin_rect) for rect in rects):
                fail(f"{path.name} obstructs a pin shape on {name} at {pin_rect}")
                break
    for name in sorted(set(layers) - set(wanted)):
        fail(f"{path.name} obstructs {name}, which the chip routes on")
    print(f"{path.name}: {len(pins)} pins, obstructions on {' '.join(sorted(layers, key=lambda item: facts.layers.get(item, 0)))}")


# PIN ORDER
def check_pins(path, facts, order_file):
    order = [line.strip() for line in order_file.read_text().splitlines()
             if line.strip() and not line.strip().startswith("#")]
    lines = path.read_text().splitlines()
    if not lines or lines[0].split() != ["pin", "direction", "layer", "x_um", "y_um"]:
        fail(f"{path.name} has no column line")
        return
    rows = []
    for line in lines[1:]:
        fields = line.split()
        if len(fields) != 5:
            fail(f"{path.name} has an unparsed line: {line}")
            return
        rows.append(fields)
    names = [row[0] for row in rows]
    if names != order:
        first = next((index for index, (a, b) in enumerate(zip(names, order)) if a != b), min(len(names), len(order)))
        fail(f"{path.name} departs from the pin order file at line {first + 2} "
             f"({names[first] if first < len(names) else 'end'} for {order[first] if first < len(order) else 'end'})")
    for name, direction, layer, x, y in rows:
        pin = facts.pins.get(name)
        if pin is None:
            fail(f"{path.name} names {name}, which the database has not")
            continue
        want_layer, rect = pin["shapes"][0]
        centre = ((rect[0] + rect[2]) / 2, (rect[1] + rect[3]) / 2)
        if direction != pin["direction"].lower() or layer != want_layer or not same((float(x), float(y)), centre):
            fail(f"{path.name} has {name} {direction} {layer} at {x} {y}, the database "
                 f"{pin['direction'].lower()} {want_layer} at {centre[0]:.3f} {centre[1]:.3f}")
    xs = [float(row[3]) for row in rows]
    if xs != sorted(xs):
        fail(f"{path.name} does not run west to east")
    print(f"{path.name}: {len(rows)} pins")


# LIBERTY MODELS
def groups(text, keyword):
    """(argument, body) of every group 'keyword(argument) { body }' at any depth."""
    found = []
    for match in re.finditer(r"\b" + keyword + r"\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{", text):
        depth = 1
        index = match.end()
        while depth and index < len(text):
            depth += {"{": 1, "}": -1}.get(text[index], 0)
            index += 1
        found.append((match.group(1), text[match.end():index - 1]))
    return found


def table_value(body, table, load=None):
    group = groups(body, table)
    if not group:
        return None
    values = [float(value) for value in re.search(r'values\s*\(\s*"([^"]*)"', group[0][1]).group(1).split(",")]
    index = re.search(r'index_1\s*\(\s*"([^"]*)"', group[0][1])
    if index is None or load is None:
        return values[0]
    loads = [float(value) for value in index.group(1).split(",")]
    for position in range(len(loads) - 1):
        if load <= loads[position + 1] or position == len(loads) - 2:
            low, high = loads[position], loads[position + 1]
            return values[position] + (values[position + 1] - values[position]) * (load - low) / (high - low)
    return values[0]


def check_liberty(path, top, corner, bits, facts, untimed, timing):
    text = path.read_text()
    if not re.search(r'\bcell\s*\(\s*"?' + top + r'"?\s*\)', text):
        fail(f"{path.name} has no cell {top}")
        return
    for key, expected in zip(("nom_voltage", "nom_temperature"), CORNER_CONDITIONS[corner]):
        value = re.search(key + r"\s*:\s*(-?[0-9.]+)", text)
        if not value or abs(float(value.group(1)) - expected) > 1e-3:
            fail(f"{path.name} {key} is {value.group(1) if value else 'missing'}, the {corner} corner has {expected}")
    pins = {}
    for name, body in groups(text, "pin"):
        direction = re.search(r"direction\s*:\s*(\w+)", body)
        pins[name] = (direction.group(1) if direction else "", body)
    pg_pins = {name for name, body in groups(text, "pg_pin")}
    for bit, direction in bits.items():
        if bit not in pins:
            fail(f"{path.name} lacks port {bit}")
        elif pins[bit][0] != direction:
            fail(f"{path.name} port {bit} is {pins[bit][0]}, the RTL says {direction}")
    for supply in SUPPLIES:
        if supply not in pg_pins:
            fail(f"{path.name} lacks pg_pin {supply}")
    for name in sorted(set(pins) - set(bits)):
        fail(f"{path.name} has port {name}, which the RTL has not")

    # every port timed in the functional mode, but constants and held inputs
    untimed_ports = [name for name, (direction, body) in pins.items()
                     if not groups(body, "timing") and name not in facts.constants and name not in untimed]
    if untimed_ports:
        fail(f"{path.name} has no arc on {len(untimed_ports)} ports, for example {untimed_ports[0]}")
    timed_constants = [name for name in facts.constants if name in pins and groups(pins[name][1], "timing")]
    if timed_constants:
        fail(f"{path.name} has arcs on the constant output {timed_constants[0]}")

    # arcs against the block's own timing at this corner
    compared = 0
    for kind, name, clock, edge, *values in timing:
        if name not in pins:
            continue
        arcs = [body for argument, body in groups(pins[name][1], "timing")
                if re.search(r'related_pin\s*:\s*"' + clock + '"', body)]
        wanted = {"output": "rising_edge", "setup": "setup_rising", "hold": "hold_rising"}[kind]
        arcs = [body for body in arcs if re.search(r"timing_type\s*:\s*" + wanted + r"\s*;", body)]
        if not arcs:
            fail(f"{path.name} {name} has no {wanted} arc to {clock}")
            continue
        if kind == "output":
            load, reference = float(values[0]), float(values[1])
            model = table_value(arcs[0], f"cell_{edge}", load)
        else:
            reference = float(values[0])
            model = table_value(arcs[0], f"{edge}_constraint")
        compared += 1
        if model is None or abs(model - reference) > ARC_ABSOLUTE + ARC_RELATIVE * abs(reference):
            fail(f"{path.name} {name} {wanted} {edge} is {model}, the block's own timing gives {reference:.5f}")
    if compared == 0:
        fail(f"{path.name} no arc compared")
    print(f"{path.name}: {len(pins)} ports, {compared} arcs compared")


# NETLIST
def check_netlist(path, top, ports, facts):
    text = path.read_text()
    if not re.search(r"\bmodule\s+" + top + r"\b", text):
        fail(f"{path.name} has no module {top}")
        return
    declared = {}
    for direction, msb, lsb, name in re.findall(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?(\w+)\s*;", text, re.M):
        declared[name] = (direction, abs(int(msb) - int(lsb)) + 1 if msb else 0)
    for name, port in ports.items():
        if declared.get(name) != port:
            fail(f"{path.name} declares {name} as {declared.get(name)}, the RTL as {port}")
    for name in sorted(set(declared) - set(ports)):
        fail(f"{path.name} has port {name}, which the RTL has not")
    instances = len(re.findall(r"^\s*(?!module\b|input\b|output\b|inout\b|wire\b|assign\b)[A-Za-z_]\w*\s+(?:\\\S+|[A-Za-z_]\w*)\s*\(",
                               text, re.M))
    if instances != facts.instances:
        fail(f"{path.name} has {instances} instances, the database {facts.instances} besides fill and decap")
    print(f"{path.name}: {len(declared)} ports, {instances} instances")


# PARASITICS
def check_spef(path, top, bits, facts):
    design = None
    spef_ports = set()
    nets = 0
    section = None
    with path.open() as spef:
        for line in spef:
            if line.startswith("*D_NET"):
                nets += 1
                section = None
            elif line.startswith("*DESIGN "):
                design = line.split(None, 1)[1].strip().strip('"')
            elif line.startswith("*PORTS"):
                section = "ports"
            elif line.startswith("*"):
                section = None
            elif section == "ports" and line.strip():
                spef_ports.add(line.split()[0].replace("\\", ""))
    if design != top:
        fail(f"{path.name} is for design {design}, not {top}")
    missing = sorted(set(bits) - spef_ports)
    if missing:
        fail(f"{path.name} lacks {len(missing)} ports in *PORTS, for example {missing[0]}")
    if nets != facts.nets:
        fail(f"{path.name} has {nets} nets, the database {facts.nets} connected signal nets")
    print(f"{path.name}: {nets} nets")


# CONSTRAINTS
def check_sdc(path, clocks, source):
    text = path.read_text()
    periods = {name: float(period) for name, period in re.findall(r"create_clock -name (\S+) -period (\S+)", text)}
    for clock in clocks:
        if clock not in periods:
            fail(f"{path.name} has no clock {clock}")
    wanted = re.search(r"set core_period (\S+)", source.read_text())
    if wanted and abs(periods.get("core_clk", 0.0) - float(wanted.group(1))) > 1e-3:
        fail(f"{path.name} core_clk period is {periods.get('core_clk')}, {source.name} sets {wanted.group(1)}")
    print(f"{path.name}: " + ", ".join(f"{name} {period:g} ns" for name, period in sorted(periods.items())))


# LAYOUT
def check_gds(path, top, facts):
    import klayout.db as db
    layout = db.Layout()
    layout.read(str(path))
    cell = layout.cell(top)
    if cell is None:
        fail(f"{path.name} has no cell {top}")
        return
    tops = [item.name for item in layout.top_cells()]
    if tops != [top]:
        fail(f"{path.name} has top cells {tops}")
    box = cell.dbbox()
    die = facts.die
    if not same((box.left, box.bottom, box.right, box.top), die):
        fail(f"{path.name} spans {box}, the database's die is {die}")
    for name, number in GDS_ABOVE_TOP.items():
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            if info.layer == number and not cell.begin_shapes_rec(index).at_end():
                fail(f"{path.name} draws on {name} ({info.layer}/{info.datatype})")
    unfilled = []
    for name, number in GDS_METALS.items():
        index = layout.find_layer(number, GDS_FILL)
        if index is None or cell.shapes(index).is_empty():
            unfilled.append(name)
    if unfilled:
        fail(f"{path.name} has no fill on {' '.join(unfilled)}")
    print(f"{path.name}: top cell {top}, {box.width():.3f} by {box.height():.3f} um, "
          f"fill on {len(GDS_METALS) - len(unfilled)} of {len(GDS_METALS)} metals")


def main():
    parser = argparse.ArgumentParser(description="hand-off views against the database and the RTL top")
    parser.add_argument("--views", required=True, type=Path)
    parser.add_argument("--facts", required=True, type=Path)
    parser.add_argument("--timing", required=True, type=Path, help="folder of TIMING_CORNER.txt files")
    parser.add_argument("--taps", required=True, type=Path)
    parser.add_argument("--pin-order", required=True, type=Path)
    parser.add_argument("--constraints", required=True, type=Path)
    parser.add_argument("--rtl", required=True, type=Path)
    parser.add_argument("--top", required=True)
    parser.add_argument("--corners", required=True, nargs="+")
    parser.add_argument("--modes", required=True, nargs="+")
    parser.add_argument("--clocks", default=["core_clk", "reg_clk"], nargs="+")
    parser.add_argument("--untimed", default=[], nargs="*", help="inputs held by case analysis in func")
    arguments = parser.parse_args()
    top = arguments.top
    facts = Facts(arguments.facts)
    ports = rtl_ports(arguments.rtl, top)
    bits = port_bits(ports)
    if set(bits) != set(facts.pins):
        sys.exit(f"ERROR the database's ports differ from the RTL's: {sorted(set(bits) ^ set(facts.pins))[:5]}")
    taps = {}
    tap_lines = arguments.taps.read_text().splitlines()
    for line in tap_lines[1:]:
        net, layer, x, y = line.split()
        taps.setdefault(net, []).append((float(x), float(y)))
    print(f"database: {len(facts.pins)} pins, {facts.instances} instances, {facts.nets} nets, "
          f"{sum(len(points) for points in taps.values())} taps")

    gds = read_view(arguments.views / f"{top}.gds")
    if gds:
        check_gds(gds, top, facts)
    lef = read_view(arguments.views / f"{top}.lef")
    if lef:
        check_lef(lef, top, facts, taps)
    pins = read_view(arguments.views / f"{top}_pins.txt")
    if pins:
        check_pins(pins, facts, arguments.pin_order)
    netlist = read_view(arguments.views / f"{top}.v")
    if netlist:
        check_netlist(netlist, top, ports, facts)
    for corner in arguments.corners:
        if corner not in CORNER_CONDITIONS:
            sys.exit(f"ERROR unknown corner {corner}")
        timing_file = arguments.timing / f"timing_{corner}.txt"
        if not timing_file.is_file():
            sys.exit(f"ERROR missing {timing_file}")
        timing = [line.split() for line in timing_file.read_text().splitlines() if line.strip()]
        liberty = read_view(arguments.views / f"{top}_{corner}.lib")
        if liberty:
            check_liberty(liberty, top, corner, bits, facts, arguments.untimed, timing)
        spef = read_view(arguments.views / f"{top}_{corner}.spef")
        if spef:
            check_spef(spef, top, bits, facts)
    for mode in arguments.modes:
        sdc = read_view(arguments.views / f"{top}_{mode}.sdc")
        if sdc:
            check_sdc(sdc, arguments.clocks, arguments.constraints / f"{mode}.sdc")

    if failures:
        print(f"VIEWS CHECK FAILED ({len(failures)})")
        return 1
    print("VIEWS CHECK PASSED")
    return 0


if __name__ == "__main__":
    sys.exit(main())
