"""Global-route guides laid over a macro on a layer that the macro blocks.

Measurement script for the run records, not a check. The turned SRAM macros
block Metal1 to Metal4, so a guide on Metal2, Metal3 or Metal4 that lies
more than one gcell inside a macro's outline is a route that the global
router let overflow there, and the detailed router can only lay it on Metal5.
Prints the guide length by macro, the part of it within 100 um of the
macro's lower edge, and the Metal5 guide length over each macro.

usage: openroad -python -no_init runs/probes/macro_guides.py DATABASE.odb
"""
import collections
import sys

import odb

GCELL = 7200      # database units; the global router's gcell is 7.2 um
LOW_EDGE = 100000  # the lowest 100 um of a macro

db = odb.dbDatabase.create()
odb.read_db(db, sys.argv[1])
block = db.getChip().getBlock()
if block is None:
    sys.exit("no block in " + sys.argv[1])

macros = []
for inst in block.getInsts():
    if inst.getMaster().isBlock():
        box = inst.getBBox()
        macros.append((inst.getName().split("/")[0], box.xMin() + GCELL, box.yMin() + GCELL,
                       box.xMax() - GCELL, box.yMax() - GCELL))
if not macros:
    sys.exit("no macro in the database")

blocked = collections.Counter()
low = collections.Counter()
metal5 = collections.Counter()
nets = collections.defaultdict(set)
guides = 0
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND"):
        continue
    for guide in net.getGuides():
        guides += 1
        layer = guide.getLayer().getName()
        box = guide.getBox()
        for name, x0, y0, x1, y1 in macros:
            ix0, iy0 = max(x0, box.xMin()), max(y0, box.yMin())
            ix1, iy1 = min(x1, box.xMax()), min(y1, box.yMax())
            if ix0 >= ix1 or iy0 >= iy1:
                continue
            length = max(ix1 - ix0, iy1 - iy0) / 1000
            if layer in ("Metal2", "Metal3", "Metal4"):
                blocked[name] += length
                nets[name].add(net.getName())
                if iy0 < y0 + LOW_EDGE:
                    low[name] += length
            elif layer == "Metal5":
                metal5[name] += length
if guides == 0:
    sys.exit("the database holds no guides")

every = set().union(*nets.values()) if nets else set()
print("guides on Metal2 to Metal4 over the macros: %.0f um on %d nets" % (sum(blocked.values()), len(every)))
print("%-14s %10s %6s %14s %14s" % ("macro", "um", "nets", "lowest 100 um", "Metal5 um"))
for name in sorted({m[0] for m in macros}, key=lambda n: -blocked[n]):
    print("%-14s %10.0f %6d %14.0f %14.0f" % (name, blocked[name], len(nets[name]), low[name], metal5[name]))
