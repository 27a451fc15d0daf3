#!/usr/bin/env python3
"""Trace the scan chains of a netlist and write them as a table, one flop a line."""
import sys
from collections import Counter
from pathlib import Path

from netlist import Netlist

CHAINS = 16

if len(sys.argv) != 3:
    sys.exit("usage: trace_chains.py NETLIST TABLE")
netlist = Netlist(sys.argv[1])
chains, problems = netlist.trace_chains(CHAINS)

# FLOPS OFF THE CHAINS
# A flop whose clock pin is tied is a spare gate and clocks nothing. Every
# other flop must be on a chain.
on_chain = {flop.name for chain in chains for flop in chain}
spares = []
for instance in netlist.instances.values():
    if not netlist.is_flop(instance) or instance.name in on_chain:
        continue
    clock = netlist.driver.get(instance.pins.get("CLK", ""))
    if clock is not None and clock[0].cell.startswith("sg13g2_tie"):
        spares.append(instance)
    elif netlist.is_scan_flop(instance):
        problems.append(f"scan flop {instance.name} is on no chain")
    else:
        problems.append(f"flop {instance.name} ({instance.cell}) has no scan twin")

flops = sum(1 for instance in netlist.instances.values() if netlist.is_flop(instance))
clocked = flops - len(spares)
synchronizers = sum(1 for name in on_chain if "u_sync" in name)
print(f"{netlist.path}: {flops} flops, {len(on_chain)} on {CHAINS} chains, "
      f"{len(spares)} spare flops with the clock tied")
print(f"flops on a chain: {len(on_chain)} of {clocked} clocked flops "
      f"({100.0 * len(on_chain) / max(clocked, 1):.2f}%), {synchronizers} synchronizer stages among them")
for index, chain in enumerate(chains):
    cells = Counter(flop.cell for flop in chain)
    print(f"chain {index:2d} length {len(chain):5d} " + " ".join(f"{cell} {count}" for cell, count in sorted(cells.items())))

with Path(sys.argv[2]).open("w") as table:
    for index, chain in enumerate(chains):
        table.write(f"chain {index} length {len(chain)}\n")
        for position, flop in enumerate(chain):
            table.write(f"{index} {position} {flop.name}\n")

for problem in problems:
    print(f"FAIL {problem}")
sys.exit(1 if problems else 0)
