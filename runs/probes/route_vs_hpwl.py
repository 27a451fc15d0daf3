"""Routed length against half perimeter, by net size, on one routed database.

Measurement script for the run records, not a check. For every signal net
with a wire it sums the centre-line length of the wire, and compares it with
the half perimeter of the centres of the net's cells and the corners of its
ports. It prints the totals, a table by half perimeter in 250 um steps (with
the nets routed longer than twice their half perimeter plus 500 um), and the
figures of any nets named after the database.

usage: openroad -python -no_init runs/probes/route_vs_hpwl.py ROUTED.odb [NET...]
"""
import sys

import odb

D = odb.dbWireDecoder


def routed_length(net):
    wire = net.getWire()
    if wire is None:
        return 0.0
    decoder = D()
    decoder.begin(wire)
    previous = None
    length = 0
    while True:
        op = decoder.next()
        if op == D.END_DECODE:
            break
        if op in (D.PATH, D.JUNCTION, D.SHORT):
            previous = None
        elif op in (D.POINT, D.POINT_EXT):
            point = decoder.getPoint()[:2]
            if previous is not None:
                length += abs(point[0] - previous[0]) + abs(point[1] - previous[1])
            previous = point
    return length / 1000.0


def half_perimeter(net):
    xs = []
    ys = []
    for iterm in net.getITerms():
        box = iterm.getInst().getBBox()
        xs.append((box.xMin() + box.xMax()) / 2)
        ys.append((box.yMin() + box.yMax()) / 2)
    for bterm in net.getBTerms():
        box = bterm.getBBox()
        xs.append(box.xMin())
        ys.append(box.yMin())
    if len(xs) < 2:
        return 0.0
    return (max(xs) - min(xs) + max(ys) - min(ys)) / 1000.0


def main():
    if len(sys.argv) < 2:
        sys.exit("usage: route_vs_hpwl.py ROUTED.odb [NET...]")
    db = odb.dbDatabase.create()
    odb.read_db(db, sys.argv[1])
    block = db.getChip().getBlock()
    if block is None:
        sys.exit(f"no block in {sys.argv[1]}")
    bins = {}
    total_routed = 0.0
    total_hpwl = 0.0
    for net in block.getNets():
        if net.isSpecial() or net.getSigType() != "SIGNAL":
            continue
        hpwl = half_perimeter(net)
        if hpwl < 1.0:
            continue
        routed = routed_length(net)
        total_routed += routed
        total_hpwl += hpwl
        key = min(int(hpwl / 250), 8)
        row = bins.setdefault(key, [0, 0.0, 0.0, 0])
        row[0] += 1
        row[1] += hpwl
        row[2] += routed
        if routed > 2 * hpwl + 500:
            row[3] += 1
    if total_hpwl == 0:
        sys.exit("no routed signal net")
    print(f"signal nets: routed {total_routed:.0f} um, half perimeter {total_hpwl:.0f} um, "
          f"ratio {total_routed / total_hpwl:.3f}")
    print("half perimeter (um)   nets  routed/hpwl  routed > 2 hpwl + 500 um")
    for key in sorted(bins):
        count, hpwl, routed, far = bins[key]
        upper = f"{(key + 1) * 250}" if key < 8 else "up"
        print(f"{key * 250:5d} to {upper:>5}   {count:6d}  {routed / hpwl:11.3f}  {far:6d}")
    for name in sys.argv[2:]:
        net = block.findNet(name) or block.findNet(name.replace("[", "\\[").replace("]", "\\]"))
        if net is None:
            sys.exit(f"no net {name}")
        print(f"{name}: {len(net.getITerms()) + len(net.getBTerms())} pins, "
              f"half perimeter {half_perimeter(net):.1f} um, routed {routed_length(net):.1f} um")


main()
