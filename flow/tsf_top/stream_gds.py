import re
import sys

import pya

# klayout -zz -rd def=... -rd gds=... -rd lefs="..." -rd cells="..." -rd partition=... -rd counts=... -rd top=...
tech_file = globals()["tech"]
map_file = globals()["layer_map"]
def_file = globals()["def"]
out_file = globals()["gds"]
top_name = globals()["top"]
lef_files = globals()["lefs"].split()
cell_gds = globals()["cells"].split()
partition_name = globals()["partition"]
count_file = globals()["counts"]
port_file = globals()["ports"]

# The SRAM's GDS has some empty bit-cell helpers, as the platform allows.
allowed_empty = re.compile(r"RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)$")

# READ THE DEF
# The LEFs are given by absolute path, since the technology file would look for them beside the DEF.
technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
options.lefdef_config.map_file = map_file
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(top_name)
if top is None:
    sys.exit(f"no cell {top_name} in {def_file}")

# Cells from the LEFs are emptied, so that the GDS of the cells fills them by name. The vias stay.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for path in cell_gds:
    layout.read(path)

merged = pya.Layout()
merged.dbu = layout.dbu
merged_top = merged.create_cell(top_name)
merged_top.copy_tree(layout.cell(top_name))

# CHECKS
# Until the partition's flow writes its GDS, its cell stays empty and the stream says so.
errors = []
partition_cell = merged.cell(partition_name)
if partition_cell is None or partition_cell.is_empty():
    print(f"NOTE {partition_name} has no layout, so the GDS lacks the partitions")
for cell in merged.each_cell():
    if cell.is_empty() and cell.name != partition_name and not allowed_empty.match(cell.name):
        errors.append(f"cell {cell.name} has no layout")
    if cell.name != top_name and cell.parent_cells() == 0:
        errors.append(f"cell {cell.name} is an orphan")

placed = {}
for instance in merged_top.each_inst():
    name = instance.cell.name
    if not name.startswith("VIA_"):
        placed[name] = placed.get(name, 0) + instance.size()
expected = {}
with open(count_file) as counts:
    for line in counts:
        master, count = line.split()
        expected[master] = int(count)
for master in sorted(set(placed) | set(expected)):
    if placed.get(master, 0) != expected.get(master, 0):
        errors.append(f"{master}: {placed.get(master, 0)} in the GDS, {expected.get(master, 0)} in the database")

# Every port needs its pin shape and label.
labels = set()
shapes = 0
for layer_info in merged.layer_infos():
    if layer_info.datatype == 25:
        for shape in merged_top.shapes(merged.layer(layer_info)).each():
            if shape.is_text():
                labels.add(shape.text_string)
    if layer_info.datatype == 2:
        shapes += merged_top.shapes(merged.layer(layer_info)).size()
with open(port_file) as ports:
    missing = sorted(set(ports.read().split()) - labels)
if missing:
    errors.append(f"{len(missing)} ports have no label, such as {missing[:5]}")
print(f"STREAM {sum(placed.values())} instances, {shapes} pin shapes, {len(labels)} labels")

if errors:
    for error in errors[:40]:
        print("ERROR", error)
    sys.exit(1)

merged.write(out_file)
print(f"STREAM wrote {out_file}")
