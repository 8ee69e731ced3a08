import os
import re
import sys

import klayout.db as db

kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2")
tech_dir = os.path.join(kit, "libs.tech", "klayout", "tech")
stdcell_dir = os.path.join(kit, "libs.ref", "sg13g2_stdcell")
sram_dir = os.path.join(kit, "libs.ref", "sg13g2_sram")
macros = sys.argv[3:]
def_file, gds_file = sys.argv[1], sys.argv[2]
top_name = "rtt_engine"

# The technology's LEF list is relative to the DEF's folder, so every LEF is given by its full path.
technology = db.Technology()
technology.load(os.path.join(tech_dir, "sg13g2.lyt"))
options = technology.load_layout_options
options.lefdef_config.map_file = os.path.join(tech_dir, "sg13g2.map")
options.lefdef_config.lef_files = [
    os.path.join(stdcell_dir, "lef", "sg13g2_tech.lef"),
    os.path.join(stdcell_dir, "lef", "sg13g2_stdcell.lef"),
] + [os.path.join(sram_dir, "lef", macro + ".lef") for macro in macros]
options.lefdef_config.read_lef_with_def = False

layout = db.Layout()
layout.read(def_file, options)
top = layout.cell(top_name)
if top is None:
    sys.exit(f"gds: no cell {top_name} in {def_file}")

# cell abstracts are replaced by the kit's layouts
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for path in [os.path.join(stdcell_dir, "gds", "sg13g2_stdcell.gds")] + \
        [os.path.join(sram_dir, "gds", macro + ".gds") for macro in macros]:
    layout.read(path)

result = db.Layout()
result.dbu = layout.dbu
result.create_cell(top_name).copy_tree(top)

errors = 0
for cell in result.each_cell():
    # The SRAM layouts carry a few empty placeholder cells of their bit-cell kit.
    if cell.is_empty() and not re.match(r"RM_IHPSG13_\dP_BITKIT_16x2_", cell.name):
        print(f"gds: cell {cell.name} has no layout")
        errors += 1
    if cell.name != top_name and cell.parent_cells() == 0:
        print(f"gds: orphan cell {cell.name}")
        errors += 1
vias = sum(1 for cell in result.each_cell() if cell.name.startswith("VIA"))
print(f"gds: {result.cells()} cells, {vias} via cells")
if vias == 0:
    print("gds: no via cells, so the LEF vias were lost")
    errors += 1
if errors:
    sys.exit(1)
result.write(gds_file)
