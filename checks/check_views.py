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


# LEF ABSTRACT
def check_lef(path, top, bits, obstructed):
    text = path.read_text()
    macro = re.search(r"^MACRO (\S+)\n(.*?)^END \1\s*$", text, re.S | re.M)
    if not macro or macro.group(1) != top:
        fail(f"{path.name} has no MACRO {top}")
        return
    size = re.search(r"^\s+SIZE (\S+) BY (\S+) ;", macro.group(2), re.M)
    outline = (0.0, 0.0, float(size.group(1)), float(size.group(2))) if size else None
    obstruction = re.search(r"^  OBS\n(.*?)^  END\s*$", macro.group(2), re.S | re.M)
    layers = {}
    for layer, rects in re.findall(r"LAYER (\S+) ;\n((?:\s+RECT[^\n]*\n)*)", obstruction.group(1) if obstruction else ""):
        layers[layer] = [tuple(float(value) for value in rect.split()) for rect in re.findall(r"RECT\s+([^;]*);", rects)]
    for layer in obstructed:
        if outline not in layers.get(layer, []):
            fail(f"{path.name} does not obstruct {layer} over the whole outline")
    for layer in sorted(set(layers) - set(obstructed)):
        fail(f"{path.name} obstructs {layer}, which the chip routes on")
    pins = {}
    for name, body in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1\s*$", macro.group(2), re.S | re.M):
        direction = re.search(r"DIRECTION (\w+)", body)
        use = re.search(r"USE (\w+)", body)
        shapes = len(re.findall(r"^\s+(?:RECT|POLYGON)\b", body, re.M))
        pins[name] = (direction.group(1) if direction else "", use.group(1) if use else "SIGNAL", shapes)
    for bit, direction in bits.items():
        if bit not in pins:
            fail(f"{path.name} lacks pin {bit}")
        elif pins[bit][0] != direction.upper():
            fail(f"{path.name} pin {bit} is {pins[bit][0]}, the RTL says {direction}")
        elif not pins[bit][2]:
            fail(f"{path.name} pin {bit} has no shape")
    for supply, use in SUPPLIES.items():
        if supply not in pins:
            fail(f"{path.name} lacks supply pin {supply}")
        elif pins[supply][1] != use or not pins[supply][2]:
            fail(f"{path.name} supply pin {supply} is not USE {use} with shapes")
    for name in sorted(set(pins) - set(bits) - set(SUPPLIES)):
        fail(f"{path.name} has pin {name}, which the RTL has not")
    print(f"{path.name}: {len(pins)} pins")


# LIBERTY MODELS
def check_liberty(path, top, corner, bits):
    text = path.read_text()
    cell = re.search(r'\bcell\s*\(\s*"?' + top + r'"?\s*\)', text)
    if not cell:
        fail(f"{path.name} has no cell {top}")
        return
    for key, expected in zip(("nom_voltage", "nom_temperature"), CORNER_CONDITIONS[corner]):
        value = re.search(key + r"\s*:\s*(-?[0-9.]+)", text)
        if not value or abs(float(value.group(1)) - expected) > 1e-3:
            fail(f"{path.name} {key} is {value.group(1) if value else 'missing'}, the {corner} corner has {expected}")
    pins = {}
    for name, body in re.findall(r'\bpin\s*\(\s*"?([^")]+?)"?\s*\)\s*\{\s*direction\s*:\s*(\w+)', text):
        pins[name] = body
    pg_pins = set(re.findall(r'\bpg_pin\s*\(\s*"?([^")]+?)"?\s*\)', text))
    for bit, direction in bits.items():
        if bit not in pins:
            fail(f"{path.name} lacks port {bit}")
        elif pins[bit] != direction:
            fail(f"{path.name} port {bit} is {pins[bit]}, the RTL says {direction}")
    for supply in SUPPLIES:
        if supply not in pg_pins:
            fail(f"{path.name} lacks pg_pin {supply}")
    for name in sorted(set(pins) - set(bits)):
        fail(f"{path.name} has port {name}, which the RTL has not")
    if 'related_pin : "core_clk"' not in text:
        fail(f"{path.name} has no arc to core_clk")
    print(f"{path.name}: {len(pins)} ports")


# NETLIST
def check_netlist(path, top, ports):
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
    print(f"{path.name}: {len(declared)} ports")


# PARASITICS
def check_spef(path, top, bits):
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
    if nets == 0:
        fail(f"{path.name} has no *D_NET")
    print(f"{path.name}: {nets} nets")


# CONSTRAINTS
def check_sdc(path, clocks):
    text = path.read_text()
    for clock in clocks:
        if not re.search(r"create_clock -name " + clock + r"\b", text):
            fail(f"{path.name} has no clock {clock}")


def main():
    parser = argparse.ArgumentParser(description="hand-off views against the RTL top")
    parser.add_argument("--views", required=True, type=Path)
    parser.add_argument("--rtl", required=True, type=Path)
    parser.add_argument("--top", required=True)
    parser.add_argument("--corners", required=True, nargs="+")
    parser.add_argument("--modes", required=True, nargs="+")
    parser.add_argument("--clocks", default=["core_clk", "reg_clk"], nargs="+")
    parser.add_argument("--obstructed", required=True, nargs="+")
    arguments = parser.parse_args()
    top = arguments.top
    ports = rtl_ports(arguments.rtl, top)
    bits = port_bits(ports)
    print(f"{arguments.rtl}: {len(ports)} ports, {len(bits)} bits")

    lef = read_view(arguments.views / f"{top}.lef")
    if lef:
        check_lef(lef, top, bits, arguments.obstructed)
    netlist = read_view(arguments.views / f"{top}.v")
    if netlist:
        check_netlist(netlist, top, ports)
    for corner in arguments.corners:
        if corner not in CORNER_CONDITIONS:
            sys.exit(f"ERROR unknown corner {corner}")
        liberty = read_view(arguments.views / f"{top}_{corner}.lib")
        if liberty:
            check_liberty(liberty, top, corner, bits)
        spef = read_view(arguments.views / f"{top}_{corner}.spef")
        if spef:
            check_spef(spef, top, bits)
    for mode in arguments.modes:
        sdc = read_view(arguments.views / f"{top}_{mode}.sdc")
        if sdc:
            check_sdc(sdc, arguments.clocks)

    if failures:
        print(f"VIEWS CHECK FAILED ({len(failures)})")
        return 1
    print("VIEWS CHECK PASSED")
    return 0


if __name__ == "__main__":
    sys.exit(main())
