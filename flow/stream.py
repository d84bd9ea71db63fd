# ============================================================================
# stream.py    GDS of the routed die with cell layouts and seal ring
# ============================================================================
#
# klayout -zz -r flow/stream.py -rd design=DEF -rd seal=GDS -rd out=GDS

import glob
import os
import re
import sys

import pya

kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2")
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
libs_ref = os.path.join(kit, "libs.ref")

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

# SRAMs are taken from the kit by the names that the DEF places.
with open(design) as file:
    placed = set(re.findall(r"\bRM_IHPSG13_\w+", file.read()))

lef_files = [
    os.path.join(libs_ref, "sg13g2_stdcell/lef/sg13g2_tech.lef"),
    os.path.join(libs_ref, "sg13g2_stdcell/lef/sg13g2_stdcell.lef"),
    os.path.join(libs_ref, "sg13g2_io/lef/sg13g2_io.lef"),
    os.path.join(platform, "lef/bondpad_70x70.lef"),
]
gds_files = [
    os.path.join(libs_ref, "sg13g2_stdcell/gds/sg13g2_stdcell.gds"),
    os.path.join(libs_ref, "sg13g2_io/gds/sg13g2_io.gds"),
    os.path.join(platform, "gds/bondpad_70x70.gds"),
]
for name in sorted(placed):
    lef_files.append(os.path.join(libs_ref, f"sg13g2_sram/lef/{name}.lef"))
    gds_files.append(os.path.join(libs_ref, f"sg13g2_sram/gds/{name}.gds"))

cell_layouts = []
for path in gds_files:
    library = pya.Layout()
    library.read(path)
    cell_layouts.append(library)

# ----------------------------------------------------------------------------
# Routed die
# ----------------------------------------------------------------------------

# Every macro is taken from the cell layouts, never drawn from its LEF, so a
# cell without a layout shows up empty and stops the run below.
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lef_files
config.map_file = os.path.join(kit, "libs.tech/klayout/tech/sg13g2.map")
config.macro_resolution_mode = 2
config.macro_layouts = cell_layouts
config.produce_cell_outlines = False

layout = pya.Layout()
layout.read(design, options)
top = layout.top_cell()

empty = [
    layout.cell(index).name for index in top.each_child_cell()
    if layout.cell(index).bbox().empty()
]
if empty:
    raise RuntimeError(f"stream: no layout for {', '.join(sorted(empty)[:10])}")

# ----------------------------------------------------------------------------
# Seal ring
# ----------------------------------------------------------------------------

# The kit's ring is copied flat into the top cell at the die origin.
seal_layout = pya.Layout()
seal_layout.read(seal)
if seal_layout.dbu != layout.dbu:
    raise RuntimeError("stream: the seal ring and the die differ in database unit")
seal_top = seal_layout.top_cell()
seal_top.flatten(True)
for layer_index in seal_layout.layer_indexes():
    info = seal_layout.get_info(layer_index)
    target = layout.layer(info.layer, info.datatype)
    top.shapes(target).insert(seal_top.shapes(layer_index))

layout.write(out)
print(f"stream: {out} with {len(gds_files)} cell libraries and the seal ring")
