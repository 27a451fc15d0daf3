import os
import re
import sys

import pya

# INPUT (-rd def_file, top, tech, lefs, gds_files, out)
lef_files = [os.path.abspath(path) for path in lefs.split()]
cell_gds = [os.path.abspath(path) for path in gds_files.split()]
out_dir = os.path.dirname(os.path.abspath(out))

# RUN-TIME TECHNOLOGY
# The platform's .lyt names no LEF and reads the LEF files found beside the
# DEF, so a DEF streamed from the build folder loses its vias with only a
# warning. A copy with absolute LEF and map paths is written next to the GDS.
# Placement blockages and regions have no GDS layer and are left out.
tech_dir = os.path.dirname(os.path.abspath(tech))
with open(tech) as template:
    text = template.read()
text = re.sub(r"<lef-files>.*?</lef-files>",
              "".join(f"<lef-files>{path}</lef-files>" for path in lef_files), text)
text = re.sub(r"<map-file>(.*?)</map-file>",
              lambda match: f"<map-file>{os.path.join(tech_dir, match.group(1))}</map-file>", text)
text = text.replace("<read-lef-with-def>true</read-lef-with-def>",
                    "<read-lef-with-def>false</read-lef-with-def>")
text = text.replace("<produce-placement-blockages>true</produce-placement-blockages>",
                    "<produce-placement-blockages>false</produce-placement-blockages>")
text = text.replace("<produce-regions>true</produce-regions>",
                    "<produce-regions>false</produce-regions>")
run_tech = os.path.join(out_dir, "sg13g2_stream.lyt")
with open(run_tech, "w") as copy:
    copy.write(text)

technology = pya.Technology()
technology.load(run_tech)
options = technology.load_layout_options
missing = [path for path in lef_files + cell_gds + [options.lefdef_config.map_file]
           if not os.path.isfile(path)]
if missing:
    sys.exit(f"stream: missing input {' '.join(missing)}")

# DEF COUNTS
# Components, the layers that carry wires (two points or a patch), and via
# references in the routing of NETS and SPECIALNETS (a DO x BY y array counts
# each cut stack once).
components = 0
wire_layers = set()
vias_in_def = {}
with open(def_file) as design:
    section = None
    previous = None
    layer = None
    points = 0
    for line in design:
        words = line.split()
        if not words:
            continue
        if words[0] == "COMPONENTS":
            components = int(words[1])
        if words[0] in ("NETS", "SPECIALNETS"):
            section = words[0]
            continue
        if words[0] == "END" and len(words) > 1 and words[1] == section:
            section = None
            continue
        if section is None:
            continue
        for position, word in enumerate(words):
            if word in ("-", ";"):
                layer = None
            elif previous in ("ROUTED", "FIXED", "COVER", "NEW"):
                layer = word
                points = 0
            elif word == "(":
                points += 1
            if layer is not None and (word == "RECT" or (word == "(" and points == 2)):
                wire_layers.add(layer)
            if previous == ")" and re.match(r"[A-Za-z_]", word) and word not in ("NEW", "MASK", "RECT", "VIRTUAL"):
                count = 1
                if position + 4 < len(words) and words[position + 1] == "DO":
                    count = int(words[position + 2]) * int(words[position + 4])
                vias_in_def[word] = vias_in_def.get(word, 0) + count
            previous = word

# GDS layer of each DEF layer's wires, from the map file
wire_gds = {}
with open(options.lefdef_config.map_file) as layer_map:
    for line in layer_map:
        fields = line.split()
        if len(fields) == 4 and not fields[0].startswith("#") and "NET" in fields[1].split(","):
            wire_gds[fields[0]] = (int(fields[2]), int(fields[3]))

# READ DEF AND CELL LAYOUTS
layout = pya.Layout()
layout.read(def_file, options)
top_cell = layout.cell(top)
if top_cell is None:
    sys.exit(f"stream: the DEF holds no cell {top}")

# The DEF reader builds each cell from its LEF abstract; those are emptied so
# that the kit's GDS fills them.
for cell in layout.each_cell():
    if cell.cell_index() != top_cell.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for path in cell_gds:
    layout.read(path)

# Copy the design's own tree alone into the output layout.
output = pya.Layout()
output.dbu = layout.dbu
output_top = output.create_cell(top)
output_top.copy_tree(layout.cell(top))

# CHECKS
errors = []
placed = 0
vias_in_gds = {}
for instance in output_top.each_inst():
    name = instance.cell.name
    size = instance.na * instance.nb if instance.is_regular_array() else 1
    if name.startswith("VIA_"):
        via = name[len("VIA_"):]
        vias_in_gds[via] = vias_in_gds.get(via, 0) + size
    else:
        placed += size

# Only the cells that the DEF places are checked: the SRAM layouts hold
# empty cells of their own.
for index in output_top.each_child_cell():
    if output.cell(index).is_empty():
        errors.append(f"cell {output.cell(index).name} has no layout")
if placed != components:
    errors.append(f"{placed} instances in the GDS, {components} components in the DEF")
for via in sorted(set(vias_in_def) | set(vias_in_gds)):
    if vias_in_def.get(via, 0) != vias_in_gds.get(via, 0):
        errors.append(f"via {via}: {vias_in_def.get(via, 0)} in the DEF, {vias_in_gds.get(via, 0)} in the GDS")
for name in sorted(wire_layers):
    index = output.find_layer(*wire_gds[name]) if name in wire_gds else None
    if index is None or output_top.shapes(index).is_empty():
        errors.append(f"wires on {name} are missing from the GDS")
for index in output.layer_indexes():
    info = output.get_info(index)
    if info.layer < 0 and not output.is_free_layer(index):
        errors.append(f"layer {info.name} has no GDS number")

print(f"stream: {placed} instances, wires on {len(wire_layers)} layers, {sum(vias_in_gds.values())} vias of {len(vias_in_gds)} kinds, "
      f"{sum(vias_in_def.values())} via references in the DEF")
if errors:
    for error in errors:
        print(f"stream: ERROR {error}")
    sys.exit(1)

output.write(out)
print(f"stream: wrote {out}")
