#!/usr/bin/env python3
"""Copy a netlist with one bit of one SRAM macro's bus pin tied to a constant."""
import re
import sys

if len(sys.argv) != 7:
    sys.exit("usage: break_macro.py NETLIST WRAPPER PIN BIT VALUE OUT")
netlist, wrapper, pin, bit, value, out = sys.argv[1], sys.argv[2], sys.argv[3], int(sys.argv[4]), sys.argv[5], sys.argv[6]

text = open(netlist).read()
header = re.search(r"^\s*RM_IHPSG13_1P_\w+\s+\\" + re.escape(wrapper) + r"/\S+\s*\(", text, re.M)
if header is None:
    sys.exit(f"no macro under {wrapper} in {netlist}")
end = text.index(");", header.end())
connection = re.compile(r"\." + pin + r"\(\{([^}]*)\}\)").search(text, header.end(), end)
if connection is None:
    sys.exit(f"{wrapper} has no bus connection to {pin}")

# The bus is written most significant bit first.
bits = connection.group(1).split(",")
if bit >= len(bits):
    sys.exit(f"{pin} of {wrapper} has {len(bits)} bits")
index = len(bits) - 1 - bit
old = bits[index].strip()
bits[index] = f"\n    1'b{value}"
broken = f".{pin}({{{','.join(bits)}}})"
with open(out, "w") as stream:
    stream.write(text[:connection.start()] + broken + text[connection.end():])
print(f"{wrapper}: {pin}[{bit}] ({old}) tied to {value}")
