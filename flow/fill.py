import sys
import time

import pya

# FILL RULES
# Sizes in um. Fill boxes sit on a pitch of box + 2 margin, so they keep
# 2 margin to each other and keep + margin to the drawn shapes of their layer
# and to the die edge. Each later size fills what the earlier ones left. The
# kit's rules: Activ:filler 1 to 5 wide, 0.42 to other fill and to Activ, 1.1
# to GatPoly and Cont, 1.0 to NWell; Metal1 to Metal5 filler 1 to 5 wide,
# 0.42 to fill and to metal; TopMetal1 filler 5 to 10 wide, 3.0 to fill and
# to TopMetal1. GatPoly needs no fill, and TopMetal2 is left to the chip.
METALS = [
    # name, layer, box sizes, margin, keep
    ("Metal1", 8, [(2.0, 2.0)], 0.25, 0.25),
    ("Metal2", 10, [(2.0, 2.0), (1.0, 1.0)], 0.5, 0.0),
    ("Metal3", 30, [(2.0, 2.0), (1.0, 1.0)], 0.5, 0.0),
    ("Metal4", 50, [(2.0, 2.0), (1.0, 1.0)], 0.5, 0.0),
    ("Metal5", 67, [(2.0, 2.0), (1.0, 1.0)], 0.5, 0.0),
    ("TopMetal1", 126, [(5.0, 10.0)], 1.55, 1.55),
]
# Activ fill only fits in the bands around the macros and along the core
# edge, which strips 4.8 um wide fill better than squares.
ACTIV = ("Activ", 1, [(4.8, 14.4), (14.4, 4.8), (4.8, 4.8), (2.4, 4.8), (4.8, 2.4), (1.2, 1.2)], 0.22)
DEVICE_KEEP = {1: 0.42, 5: 1.1, 6: 1.1, 31: 1.0}  # Activ, GatPoly, Cont, NWell
FILLER = 22
OUTLINE = (189, 4)
GRID = 0.005  # manufacturing grid

# INPUT (-rd gds, top, out)
start = time.time()
layout = pya.Layout()
layout.read(gds)
design = layout.cell(top)
if design is None:
    sys.exit(f"fill: {gds} holds no cell {top}")
dbu = layout.dbu


def units(value):
    return int(round(value / dbu))


def layer_box(cell, layer):
    """Bounding box of the cell's drawn and pin shapes on a layer."""
    box = pya.Box()
    for datatype in (0, 2):
        index = layout.find_layer(layer, datatype)
        if index is not None:
            box += cell.bbox(index)
    return box


# DIE
outline_index = layout.find_layer(*OUTLINE)
die_shapes = [] if outline_index is None else list(design.shapes(outline_index).each())
if len(die_shapes) != 1:
    sys.exit(f"fill: expected one die outline on {OUTLINE[0]}/{OUTLINE[1]} in {top}, found {len(die_shapes)}")
die = pya.Region(die_shapes[0].bbox())
die_area = die.area()

# CELLS AND MACROS
# Activ fill stays off every placed cell and off the reach of its device
# layers. Cells other than the kit's standard cells are macros. DEF vias
# carry metal only. Regions are built from lists, because a Region filled by
# insert() can keep a stale merged flag and count overlaps twice.
keepouts = []
macros = []
for instance in design.each_inst():
    cell = instance.cell
    if cell.name.startswith("VIA_"):
        continue
    outlines = list(cell.shapes(outline_index).each()) if outline_index is not None else []
    box = outlines[0].bbox() if outlines else cell.bbox()
    for layer, keep in DEVICE_KEEP.items():
        reach = layer_box(cell, layer)
        if not reach.empty():
            box += reach.enlarged(units(keep), units(keep))
    keepouts.append(pya.Polygon(box.transformed(instance.trans)))
    if not cell.name.startswith("sg13g2_"):
        macros.append(instance)
cell_keepout = pya.Region(keepouts).merged()
macro_names = sorted(set(instance.cell.name for instance in macros))


def drawn(layer):
    """The design's shapes on a layer, without the macros' own."""
    region = pya.Region()
    for datatype in (0, 2):
        index = layout.find_layer(layer, datatype)
        if index is not None:
            shapes = design.begin_shapes_rec(index)
            for name in macro_names:
                shapes.unselect_cells(name)
            region += pya.Region(shapes)
    return region.merged()


def macro_keepout(layer, keep):
    """Whole macros, on the layers that they draw on."""
    boxes = []
    for instance in macros:
        reach = layer_box(instance.cell, layer)
        if not reach.empty():
            box = (reach + instance.cell.bbox()).transformed(instance.trans)
            boxes.append(pya.Polygon(box.enlarged(units(keep), units(keep))))
    return pya.Region(boxes)


def place(name, layer, allowed, sizes, margin):
    """Fills allowed with boxes and copies them as plain shapes into the top cell."""
    target = layout.layer(layer, FILLER)
    shapes = design.shapes(target)
    count = 0
    area = 0
    for width, height in sizes:
        pattern = layout.create_cell(f"FILL_{name}")
        pattern.shapes(target).insert(pya.Box(0, 0, units(width), units(height)))
        frame = pya.Box(-units(margin), -units(margin), units(width + margin), units(height + margin))
        scratch = layout.create_cell(f"FILL_{name}_ARRAY")
        scratch.fill_region_multi(allowed, pattern.cell_index(), frame,
                                  pya.Vector(frame.width(), 0), pya.Vector(0, frame.height()),
                                  pya.Vector(0, 0), None, pya.Box())
        frames = []
        for item in scratch.begin_shapes_rec(target).each():
            box = item.shape().box.transformed(item.trans())
            if any(value % units(GRID) for value in (box.left, box.bottom, box.right, box.top)):
                sys.exit(f"fill: {name} box {box} is off the manufacturing grid")
            shapes.insert(box)
            frames.append(pya.Polygon(box.enlarged(units(margin), units(margin))))
            area += box.area()
        count += len(frames)
        allowed = allowed - pya.Region(frames)
        scratch.delete()
        pattern.delete()
    print(f"fill: {name:10s} {count:8d} shapes, {area / die_area * 100:5.1f}% of the die, {time.time() - start:4.0f} s")


# METAL FILL
# Metal1 fill must fit between the rails of a fill cell, 3.3 um apart, so it
# takes its distance to drawn metal from keep and a small margin. Metal5
# and TopMetal1 fill may lie over the macros, which draw nothing on them.
for name, layer, sizes, margin, keep in METALS:
    allowed = die.sized(-units(keep)) - drawn(layer).sized(units(keep)) - macro_keepout(layer, keep)
    place(name, layer, allowed, sizes, margin)

# ACTIV FILL
name, layer, sizes, margin = ACTIV
allowed = die.sized(-units(max(DEVICE_KEEP.values()))) - cell_keepout
place(name, layer, allowed, sizes, margin)

# OUTPUT
layout.write(out)
print(f"fill: wrote {out} in {time.time() - start:.0f} s")
