# GDS of a routed DEF with the kit's cell and SRAM layouts merged in
# Run as: klayout -zz -r flow/gds.py -rd def_file=F.def -rd gds_file=F.gds -rd platform=DIR -rd pdk=DIR

import glob
import os
import re
import sys

import pya

sram_dir = os.path.join(pdk, "ihp-sg13g2", "libs.ref", "sg13g2_sram")
lef_files = [os.path.join(platform, "lef", "sg13g2_tech.lef"), os.path.join(platform, "lef", "sg13g2_stdcell.lef")]
lef_files += sorted(glob.glob(os.path.join(sram_dir, "lef", "*.lef")))
gds_files = [os.path.join(platform, "gds", "sg13g2_stdcell.gds")]
gds_files += sorted(glob.glob(os.path.join(sram_dir, "gds", "*.gds")))

# Bit-cell kit cells that hold no shapes of their own in the SRAM layouts
allowed_empty = re.compile(r"RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)")

# DEF with empty cells for the macros
# Pins and their labels go to the pin and text datatypes by the kit's layer map.
options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.map_file = os.path.join(platform, "sg13g2.map")
lefdef.read_lef_with_def = False
lefdef.lef_files = lef_files
lefdef.macro_resolution_mode = 2
lefdef.produce_fills = True
layout = pya.Layout()
layout.dbu = 0.001
layout.read(def_file, options)
top = layout.top_cell()
macro_names = {layout.cell(index).name for index in top.each_child_cell()}
macro_names |= {cell.name for cell in layout.each_cell() if cell.is_ghost_cell()}

# Kit layouts into the empty cells
merge = pya.LoadLayoutOptions()
merge.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for gds in gds_files:
    layout.read(gds, merge)

# Every instantiated cell must now have shapes
missing = []
for cell in layout.each_cell():
    if cell.cell_index() == top.cell_index() or allowed_empty.fullmatch(cell.name):
        continue
    if cell.is_ghost_cell() or (cell.is_empty() and cell.child_cells() == 0):
        if cell.name in macro_names or cell.parent_cells() > 0:
            missing.append(cell.name)
if missing:
    print("gds: %d cells without a layout: %s" % (len(missing), " ".join(sorted(missing)[:20])))
    sys.exit(1)

# Drop the layouts that the design does not use
used = {top.cell_index()}
used.update(top.called_cells())
for cell in list(layout.each_cell()):
    if cell.cell_index() not in used:
        layout.delete_cell(cell.cell_index())

layout.write(gds_file)
print("gds: wrote %s, top %s, %d cells" % (gds_file, top.name, layout.cells()))
