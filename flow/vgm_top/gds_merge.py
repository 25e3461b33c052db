# ----------------------------------------------------------------------------
# gds_merge.py: routed top, kit cells and partition layout in one GDS
# ----------------------------------------------------------------------------

import os
import re
import sys
import tempfile

import pya

design = globals()["design"]
def_file = globals()["def_file"]
tech_file = globals()["tech_file"]
map_file = globals()["map_file"]
lef_files = globals()["lef_files"].split()
gds_files = globals()["gds_files"].split()
block = globals()["block"]
block_gds = globals()["block_gds"]
out_file = globals()["out_file"]
allow_empty = re.compile(globals().get("allow_empty", ""))

# ----------------------------------------------------------------------------
# DEF with its LEFs
# ----------------------------------------------------------------------------

# The LEFs are given with full paths. Relative ones would count from the
# DEF's folder, and the GDS would then lose its vias with only a warning.
tech = pya.Technology()
tech.load(tech_file)
options = tech.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.map_file = map_file
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(design)
if top is None:
    sys.exit(f"gds_merge: no cell {design} in {def_file}")

# Cells made from LEF macros are emptied, so that only the kit's layouts and
# the partition's fill them. Via cells stay.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()

kit_cells = set()
for gds in gds_files:
    kit = pya.Layout()
    kit.read(gds)
    kit_cells.update(cell.name for cell in kit.each_cell())
    layout.read(gds)

# ----------------------------------------------------------------------------
# Partition layout
# ----------------------------------------------------------------------------

# The partition's copies of the kit's cells are emptied, since the kit's own
# are already in. Its other cells, such as its vias, get the partition's
# name in front, so that none can add shapes to a top cell of the same name.
part = pya.Layout()
part.read(block_gds)
part_top = part.cell(block)
if part_top is None:
    sys.exit(f"gds_merge: no cell {block} in {block_gds}")
for cell in part.each_cell():
    if cell.name in kit_cells:
        cell.clear()
    elif cell.cell_index() != part_top.cell_index():
        cell.name = f"{block}_{cell.name}"

# A pin shape that no drawn metal covers would leave the top's wire ending
# at nothing, so each such shape is copied onto the drawn layer.
copied = 0
for number, pin_type in ((50, 2), (126, 2)):
    pin_index = part.find_layer(number, pin_type)
    drawn_index = part.layer(number, 0)
    if pin_index is None:
        continue
    drawn = pya.Region(part_top.begin_shapes_rec(drawn_index))
    bare = pya.Region(part_top.shapes(pin_index)) - drawn
    if not bare.is_empty():
        part_top.shapes(drawn_index).insert(pya.Region(part_top.shapes(pin_index)))
        copied += bare.count()
print(f"gds_merge: {copied} partition pin shapes copied onto drawn metal")

with tempfile.TemporaryDirectory() as folder:
    part_file = os.path.join(folder, f"{block}.gds")
    part.write(part_file)
    layout.read(part_file)

# ----------------------------------------------------------------------------
# Top cell alone
# ----------------------------------------------------------------------------

merged = pya.Layout()
merged.dbu = layout.dbu
merged_top = merged.create_cell(design)
merged_top.copy_tree(top)

errors = 0
for cell in merged.each_cell():
    if cell.is_empty() and not allow_empty.fullmatch(cell.name):
        print(f"gds_merge: cell {cell.name} has no layout")
        errors += 1

# ----------------------------------------------------------------------------
# Vias and pins
# ----------------------------------------------------------------------------

# Cuts are counted in the top's own via cells, not in the kit's cells or in
# the partition, which hold vias of their own.
via_layers = {"Via1": (19, 0), "Via2": (29, 0), "Via3": (49, 0), "Via4": (66, 0), "TopVia1": (125, 0)}
via_counts = {}
for name, (number, datatype) in via_layers.items():
    index = merged.find_layer(number, datatype)
    count = 0
    if index is not None:
        shapes = merged_top.begin_shapes_rec(index)
        shapes.unselect_all_cells()
        shapes.select_cells("VIA_*")
        while not shapes.at_end():
            count += 1
            shapes.next()
    via_counts[name] = count

pin_layers = {"Metal4": (50, 2), "TopMetal2": (134, 2)}
pin_counts = {}
for name, (number, datatype) in pin_layers.items():
    index = merged.find_layer(number, datatype)
    pin_counts[name] = merged_top.shapes(index).size() if index is not None else 0

blocks = sum(1 for inst in merged_top.each_inst() if inst.cell.name == block)

for name, count in via_counts.items():
    print(f"gds_merge: {name:8s} {count:9d} cuts")
for name, count in pin_counts.items():
    print(f"gds_merge: {name:9s} {count:6d} pin shapes")
print(f"gds_merge: {blocks} instances of {block}")

for name in ("Via1", "Via2", "Via3", "Via4"):
    if via_counts[name] == 0:
        print(f"gds_merge: no {name} cuts, so the DEF's vias were lost")
        errors += 1
if pin_counts["Metal4"] == 0 or pin_counts["TopMetal2"] == 0:
    print("gds_merge: signal or supply pins are missing")
    errors += 1
if blocks == 0:
    print(f"gds_merge: no instance of {block}")
    errors += 1

if errors:
    sys.exit(f"gds_merge: {errors} errors")

save = pya.SaveLayoutOptions()
save.format = "GDS2"
merged.write(out_file, save)
print(f"gds_merge: wrote {out_file}")
