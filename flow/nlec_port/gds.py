import os
import re
import sys

import klayout.db as db

DESIGN = "nlec_port"
BANK = "RM_IHPSG13_2P_256x32_c2_bm_bist"
# The bank's GDS carries empty placeholder cells of its bit cell kit.
ALLOWED_EMPTY = re.compile(r"RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr"
                           r"|POWER_ramtap|TAP|TAP_LR)")

def_file, gds_file = sys.argv[1:3]
kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2")
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")

# READER
# The LEF files are given by absolute path. The .lyt would look for them beside the DEF, and a via whose LEF is
# not found is lost with a warning only.
technology = db.Technology()
technology.load(os.path.join(platform, "sg13g2.lyt"))
options = technology.load_layout_options
config = options.lefdef_config
config.map_file = os.path.join(platform, "sg13g2.map")
config.read_lef_with_def = False
config.lef_files = [
    os.path.join(platform, "lef", "sg13g2_tech.lef"),
    os.path.join(kit, "libs.ref", "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef"),
    os.path.join(kit, "libs.ref", "sg13g2_sram", "lef", BANK + ".lef"),
]

# DEF
layout = db.Layout()
layout.read(def_file, options)
top_index = layout.cell(DESIGN).cell_index()
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()

# CELL LAYOUTS
for path in [os.path.join(kit, "libs.ref", "sg13g2_stdcell", "gds", "sg13g2_stdcell.gds"),
             os.path.join(kit, "libs.ref", "sg13g2_sram", "gds", BANK + ".gds")]:
    layout.read(path)

streamed = db.Layout()
streamed.dbu = layout.dbu
top = streamed.create_cell(DESIGN)
top.copy_tree(layout.cell(DESIGN))

# CHECKS
errors = []
for cell in streamed.each_cell():
    if cell.is_empty() and not ALLOWED_EMPTY.match(cell.name):
        errors.append(f"cell {cell.name} has no layout")
    if cell.name != DESIGN and cell.parent_cells() == 0:
        errors.append(f"cell {cell.name} is an orphan")
for error in errors:
    print(f"ERROR: {error}")
if errors:
    sys.exit(1)

# No timestamps, so that a rebuild from the same database gives the same file.
options = db.SaveLayoutOptions()
options.gds2_write_timestamps = False
streamed.write(gds_file, options)
print(f"{gds_file}: {sum(1 for _ in streamed.each_cell())} cells")
