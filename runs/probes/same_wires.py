"""How many nets keep the same wire between two routed databases.

Measurement script for the run records, not a check. A net's wire is taken
as the set of its points and layers as the database's wire decoder gives
them; two wires are the same when the sets are equal. Nets without a wire in
the first database are left out.

usage: openroad -python -no_init runs/probes/same_wires.py FIRST.odb SECOND.odb
"""
import sys

import odb

D = odb.dbWireDecoder


def load(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    block = db.getChip().getBlock()
    if block is None:
        sys.exit(f"no block in {path}")
    return db, block


def signature(net):
    wire = net.getWire()
    if wire is None:
        return None
    decoder = D()
    decoder.begin(wire)
    items = []
    while True:
        op = decoder.next()
        if op == D.END_DECODE:
            break
        if op in (D.POINT, D.POINT_EXT):
            items.append(tuple(decoder.getPoint()[:2]))
        elif op in (D.PATH, D.JUNCTION, D.SHORT):
            items.append(decoder.getLayer().getName())
    return frozenset(items)


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: same_wires.py FIRST.odb SECOND.odb")
    _db1, first = load(sys.argv[1])
    _db2, second = load(sys.argv[2])
    same = changed = missing = 0
    for net in first.getNets():
        if net.isSpecial():
            continue
        before = signature(net)
        if before is None:
            continue
        other = second.findNet(net.getName())
        if other is None:
            missing += 1
        elif signature(other) == before:
            same += 1
        else:
            changed += 1
    print(f"nets with the same wire {same}, changed {changed}, gone {missing}")


main()
