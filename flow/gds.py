# =============================================================================
# gds.py
# GDS stream of htt_tunnel from the routed DEF
# =============================================================================
#
# Run with klayout -zz -r flow/gds.py -rd kit=KIT_TCL -rd lyt=TECHNOLOGY
# -rd def_file=DEF -rd gds_file=GDS

import os
import re
import sys

import klayout.db as db


def fail(message):
    print(f"gds: {message}", file=sys.stderr)
    sys.exit(1)


# =============================================================================
# Views of the set-up
# =============================================================================

kit_views = {}
with open(kit) as channel:
    for line in channel:
        match = re.match(r"^set kit\((\w+)\) (.*)$", line.strip())
        if match:
            kit_views[match.group(1)] = match.group(2).strip("{}").split()

lef_files = [os.path.abspath(path)
             for path in kit_views["tech_lef"] + kit_views["cell_lef"] + kit_views["macro_lef"]]
cell_gds_files = [os.path.abspath(path) for path in kit_views["cell_gds"] + kit_views["macro_gds"]]
for path in lef_files + cell_gds_files:
    if not os.path.isfile(path):
        fail(f"missing view {path}")

# =============================================================================
# DEF with the cells' own layouts
# =============================================================================

# The technology lists its LEFs relative to the DEF's folder, and a LEF that
# is not found costs the signal vias with a warning only. The set-up's views
# are given here by full path instead.
technology = db.Technology()
technology.load(lyt)
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = lef_files
lefdef.read_lef_with_def = False
lefdef.produce_placement_blockages = False
lefdef.produce_regions = False

# Cells come from their GDS alone. The two SRAMs share their bit cells and
# other leaf cells by name, and these are kept once.
cell_layouts = db.Layout()
cell_options = db.LoadLayoutOptions()
cell_options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.SkipNewCell
for path in cell_gds_files:
    cell_layouts.read(path, cell_options)
lefdef.macro_resolution_mode = 2
lefdef.macro_layouts = [cell_layouts]

layout = db.Layout()
layout.read(def_file, options)
top = layout.top_cell()
print(f"gds: {def_file} read, top cell {top.name}, {top.child_instances()} instances")

# =============================================================================
# Cell check
# =============================================================================

# Every master placed in the DEF must come from a cell GDS with shapes of its
# own. Via cells are made by the reader.
masters = set()
for instance in top.each_inst():
    masters.add(instance.cell.name)
missing = []
for name in sorted(masters):
    cell = layout.cell(name)
    if name.startswith("VIA_"):
        continue
    if cell.is_ghost_cell() or cell.bbox().empty():
        missing.append(name)
via_masters = sum(1 for name in masters if name.startswith("VIA_"))
print(f"gds: {len(masters) - via_masters} masters placed, {via_masters} via cells, "
      f"{len(missing)} without a GDS cell")
if missing:
    fail(f"no GDS cell for {', '.join(missing)}")

# =============================================================================
# Pin shapes
# =============================================================================

# The DEF's pins come out on the pin datatype alone (16). The deck counts only
# drawing (20) as metal, so wires that end on a pin would stop short of it.
copied = 0
for number in range(67, 73):
    pin_layer = layout.find_layer(number, 16)
    if pin_layer is None:
        continue
    drawing_layer = layout.layer(number, 20)
    for shape in top.shapes(pin_layer).each():
        if shape.is_box() or shape.is_polygon() or shape.is_path():
            top.shapes(drawing_layer).insert(shape)
            copied += 1
print(f"gds: {copied} pin shapes copied from datatype 16 to 20")

# =============================================================================
# Stream
# =============================================================================

save = db.SaveLayoutOptions()
save.format = "GDS2"
save.select_cell(top.cell_index())
layout.write(gds_file, save)
print(f"gds: {gds_file} written")
