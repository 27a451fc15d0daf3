#!/usr/bin/env python3
"""Copy a netlist with one fault at a flop in the middle of one chain.

link: the flop's scan input is tied low, which cuts the chain there.
capture: an inverter is put in front of the flop's D input, so it captures
the wrong value. A flop fed straight from an SRAM macro is passed over,
since the capture test cannot know its value.
"""
import sys

from netlist import Netlist

if len(sys.argv) != 6 or sys.argv[3] not in ("link", "capture"):
    sys.exit("usage: break_netlist.py NETLIST CHAIN_TABLE link|capture CHAIN OUT")
netlist = Netlist(sys.argv[1])
kind = sys.argv[3]
chain = int(sys.argv[4])
order = [fields[2] for fields in (line.split() for line in open(sys.argv[2]))
         if len(fields) == 3 and fields[0] == str(chain)]
if not order:
    sys.exit(f"chain {chain} not in {sys.argv[2]}")


def fed_by_macro(instance):
    net = instance.pins.get("D", "")
    while net in netlist.driver:
        driver, pin = netlist.driver[net]
        if driver.cell.startswith("RM_"):
            return True
        if not netlist.is_buffer(driver):
            return False
        net = driver.pins.get("A", "")
    return False


flop = None
for name in order[len(order) // 2:]:
    candidate = netlist.instances[name]
    if kind == "link" or not fed_by_macro(candidate):
        flop = candidate
        break
if flop is None:
    sys.exit(f"no flop to break in chain {chain}")

text = netlist.text
body = text[flop.start:flop.end]
pin = "SCD" if kind == "link" else "D"
connection = f".{pin}("
start = body.index(connection) + len(connection)
end = body.index(")", start)
if kind == "link":
    broken = body[:start] + "1'b0" + body[end:]
    change = "SCD tied low"
else:
    net = body[start:end]
    inverter = f"\n wire capture_fault_net;\n sg13g2_inv_1 capture_fault_inverter (.A({net}), .Y(capture_fault_net));\n"
    broken = inverter + body[:start] + "capture_fault_net" + body[end:]
    change = f"D inverted (was {net.strip()})"
with open(sys.argv[5], "w") as stream:
    stream.write(text[:flop.start] + broken + text[flop.end:])
print(f"chain {chain} position {order.index(flop.name)} flop {flop.name}: {change}")
