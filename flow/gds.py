import os
import re
import sys

import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
sram = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram")
sram_cell = os.environ.get("SRAM_CELL", "RM_IHPSG13_1P_512x32_c2_bm_bist")
design = "fmtrig"

# The SRAM's GDS leaves a few bit-cell placeholders empty on purpose.
allowed_empty = re.compile(r"RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)")

# DEF WITH THE KIT'S LEFS
# LEF paths are given in full. Left to the .lyt, they would be looked up
# beside the DEF, and the signal vias would be lost with only a warning.
technology = pya.Technology()
technology.load(os.path.join(platform, "sg13g2.lyt"))
options = technology.load_layout_options
config = options.lefdef_config
config.map_file = os.path.join(platform, "sg13g2.map")
config.lef_files = [os.path.join(platform, "lef", "sg13g2_tech.lef"),
                    os.path.join(platform, "lef", "sg13g2_stdcell.lef"),
                    os.path.join(sram, "lef", sram_cell + ".lef")]
config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top_index = layout.cell(design).cell_index()

# CELL LAYOUTS
# Cells read from the DEF hold only their LEF abstracts, so they are emptied
# and filled again from the kit's GDS. Via cells made from the DEF stay.
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for gds in (os.path.join(platform, "gds", "sg13g2_stdcell.gds"),
            os.path.join(sram, "gds", sram_cell + ".gds")):
    layout.read(gds)

merged = pya.Layout()
merged.dbu = layout.dbu
top = merged.create_cell(design)
top.copy_tree(layout.cell(design))

errors = 0
for cell in merged.each_cell():
    if cell.is_empty() and not allowed_empty.match(cell.name):
        print("gds: cell %s has no layout" % cell.name)
        errors += 1
    if cell.name != design and cell.parent_cells() == 0:
        print("gds: orphan cell %s" % cell.name)
        errors += 1

merged.write(gds_file)
print("gds: wrote %s, %d cells, %d errors" % (gds_file, merged.cells(), errors))
sys.exit(1 if errors else 0)
