# ==============================================================================
# stream.py    GDS of the routed block from its DEF
# ==============================================================================

import os
import sys

import klayout.db as db

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

def_path, gds_path, top = sys.argv[1:4]
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
macros = ["RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_2P_512x32_c2_bm_bist"]

lefs = [os.path.join(platform, "lef", "sg13g2_tech.lef"),
        os.path.join(platform, "lef", "sg13g2_stdcell.lef")]
lefs += [os.path.join(kit, "sg13g2_sram", "lef", name + ".lef") for name in macros]
cell_gds = [os.path.join(kit, "sg13g2_stdcell", "gds", "sg13g2_stdcell.gds")]
cell_gds += [os.path.join(kit, "sg13g2_sram", "gds", name + ".gds") for name in macros]

# ------------------------------------------------------------------------------
# Routed DEF
# ------------------------------------------------------------------------------

# The technology's LEF paths would count from the DEF's folder, and missing
# ones only warn, which drops the signal vias. They are given in full here.
tech = db.Technology()
tech.load(os.path.join(platform, "sg13g2.lyt"))
options = tech.load_layout_options
options.lefdef_config.map_file = os.path.join(platform, "sg13g2.map")
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False

layout = db.Layout()
layout.read(def_path, options)
top_index = layout.cell(top).cell_index()

# Cells from LEF are emptied and filled again from the kit's GDS.
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
drawn = set()
for path in cell_gds:
    library = db.Layout()
    library.read(path)
    drawn.update(cell.name for cell in library.each_cell())
    layout.read(path)

# ------------------------------------------------------------------------------
# Top cell only
# ------------------------------------------------------------------------------

result = db.Layout()
result.dbu = layout.dbu
result.create_cell(top).copy_tree(layout.cell(top))

# The SRAM libraries hold a few empty cells of their own, so only a cell
# that no library draws counts as missing.
errors = 0
for cell in result.each_cell():
    if cell.is_empty() and cell.name not in drawn:
        print(f"stream: cell {cell.name} has no layout")
        errors += 1
    elif cell.name != top and cell.parent_cells() == 0:
        print(f"stream: cell {cell.name} is not placed")
        errors += 1
if errors:
    sys.exit(1)

result.write(gds_path)
print(f"stream: {gds_path} written, {sum(1 for _ in result.each_cell())} cells")
