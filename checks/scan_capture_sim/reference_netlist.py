#!/usr/bin/env python3
"""Write the reference copy of a netlist for the capture test.

The top module is renamed, every flop of the chain table becomes a
capture_reference_flop that knows its chain and position, and every SRAM
macro becomes a black box with unknown read data.
"""
import re
import sys

from netlist import Netlist

if len(sys.argv) != 4:
    sys.exit("usage: reference_netlist.py NETLIST TABLE OUT")
netlist = Netlist(sys.argv[1])
places = {}
for line in open(sys.argv[2]):
    fields = line.split()
    if len(fields) == 3 and fields[0].isdigit():
        places[fields[2]] = (int(fields[0]), int(fields[1]))
if not places:
    sys.exit(f"no flop in {sys.argv[2]}")

text = netlist.text
pieces = []
cursor = 0
flops = 0
macros = 0
for instance in sorted(netlist.instances.values(), key=lambda item: item.start):
    if instance.name in places:
        chain, position = places[instance.name]
        replacement = f"capture_reference_flop #(.CHAIN({chain}), .POSITION({position}))"
        flops += 1
    elif instance.cell.startswith("RM_IHPSG13_1P_"):
        size = re.search(r"_(\d+x\d+)_", instance.cell).group(1)
        replacement = f"capture_blackbox_{size}"
        macros += 1
    else:
        continue
    cell = text.index(instance.cell, instance.start)
    pieces.append(text[cursor:cell])
    pieces.append(replacement)
    cursor = cell + len(instance.cell)
pieces.append(text[cursor:])
reference = "".join(pieces)
reference, renamed = re.subn(r"^module\s+" + netlist.top + r"\b", "module capture_reference", reference, count=1, flags=re.M)

if flops != len(places) or renamed != 1:
    sys.exit(f"{flops} of {len(places)} chain flops replaced, module renamed {renamed} times")
open(sys.argv[3], "w").write(reference)
print(f"reference netlist: {flops} flops with their chain place, {macros} macros as black boxes")
