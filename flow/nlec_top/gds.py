import os
import re
import sys

import klayout.db as db

DESIGN = "nlec_top"
PARTITION = "nlec_port"
TABLE = "RM_IHPSG13_1P_256x64_c2_bm_bist"
# The SRAMs' GDS carry empty placeholder cells of their bit cell kit.
ALLOWED_EMPTY = re.compile(r"RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr"
                           r"|POWER_ramtap|TAP|TAP_LR)")

def_file, partition_lef, partition_gds, gds_file = sys.argv[1:5]
kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2")
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
stdcell_gds = os.path.join(kit, "libs.ref", "sg13g2_stdcell", "gds", "sg13g2_stdcell.gds")
table_gds = os.path.join(kit, "libs.ref", "sg13g2_sram", "gds", TABLE + ".gds")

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
    os.path.join(kit, "libs.ref", "sg13g2_sram", "lef", TABLE + ".lef"),
    os.path.abspath(partition_lef),
]

# DEF
layout = db.Layout()
layout.read(def_file, options)
top_index = layout.cell(DESIGN).cell_index()
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()


# CELL LAYOUTS
# Each file is read on top of the cells that are already filled. A cell that an earlier file filled (the standard
# cells and the SRAM library cells that both macros and the partition share) is emptied in the later copy first,
# so that its shapes are not drawn twice. The partition's own cells, its vias among them, get its name as a
# prefix, so that they cannot merge with the top's cells of the same name.
def merge(path, prefix_own=False, kit_names=()):
    source = db.Layout()
    source.read(path)
    if prefix_own:
        for cell in source.each_cell():
            if cell.name != PARTITION and cell.name not in kit_names:
                cell.name = f"{PARTITION}_{cell.name}"
    for cell in source.each_cell():
        existing = layout.cell(cell.name)
        if existing is not None and not existing.is_empty():
            cell.clear()
    staged = gds_file + ".part.gds"
    source.write(staged)
    layout.read(staged)
    os.remove(staged)


def cell_names(path):
    source = db.Layout()
    source.read(path)
    return {cell.name for cell in source.each_cell()}


kit_names = cell_names(stdcell_gds) | cell_names(table_gds) | cell_names(
    os.path.join(kit, "libs.ref", "sg13g2_sram", "gds", "RM_IHPSG13_2P_256x32_c2_bm_bist.gds"))
merge(stdcell_gds)
merge(table_gds)
merge(partition_gds, prefix_own=True, kit_names=kit_names)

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
partition_cell = streamed.cell(PARTITION)
if partition_cell is None:
    errors.append(f"no cell {PARTITION}")
else:
    placed = sum(1 for inst in top.each_inst() if inst.cell.name == PARTITION)
    if placed != 4:
        errors.append(f"{placed} instances of {PARTITION}, not 4")
for error in errors:
    print(f"ERROR: {error}")
if errors:
    sys.exit(1)

# No timestamps, so that a rebuild from the same database gives the same file.
options = db.SaveLayoutOptions()
options.gds2_write_timestamps = False
streamed.write(gds_file, options)
print(f"{gds_file}: {sum(1 for _ in streamed.each_cell())} cells")
