"""Signal nets that a second routed database lays much longer than a first.

Measurement script for the run records, not a check. For every signal net it
sums the centre-line length of the wire and compares it between the two
databases and with the half perimeter of the net's cells.

usage: openroad -python -no_init runs/probes/net_detours.py FIRST.odb SECOND.odb
"""
import sys

import odb

D = odb.dbWireDecoder


def lengths(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    block = db.getChip().getBlock()
    if block is None:
        sys.exit("no block in " + path)
    out = {}
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        wire = net.getWire()
        if wire is None:
            continue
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
                if previous:
                    length += abs(point[0] - previous[0]) + abs(point[1] - previous[1])
                previous = point
        xs = [it.getInst().getBBox().xMin() for it in net.getITerms()]
        ys = [it.getInst().getBBox().yMin() for it in net.getITerms()]
        span = (max(xs) - min(xs) + max(ys) - min(ys)) if xs else 0
        out[net.getName()] = (length / 1000, span / 1000)
    if not out:
        sys.exit("no routed net in " + path)
    return out


first = lengths(sys.argv[1])
second = lengths(sys.argv[2])
print("total wire: %.0f um -> %.0f um" % (sum(v[0] for v in first.values()), sum(v[0] for v in second.values())))
rows = sorted(((l2 - first[n][0], n, first[n][0], l2, span) for n, (l2, span) in second.items()
               if n in first and l2 > 2 * first[n][0] and l2 - first[n][0] > 1000), reverse=True)
print("nets laid more than twice as long and 1 mm longer:", len(rows))
for _, name, l1, l2, span in rows[:25]:
    print("  %-50s %8.0f -> %8.0f um (cells span %6.0f um)" % (name, l1, l2, span))
over = sum(1 for n, (l2, span) in second.items() if span > 50 and l2 > 4 * span)
print("nets over four times their cells' span in the second:", over)
