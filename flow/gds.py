# ============================================================================
# gds.py : final GDS from the DEF and the kit's cells
# ============================================================================

# klayout -zz -rd def_file=DEF -rd gds_file=GDS -r flow/gds.py

import os
import re
import sys

import pya

platform_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
lef_dir = os.path.join(platform_dir, "lef")
gds_dir = os.path.join(platform_dir, "gds")
top_name = "harq_engine"

# The fakeregfiles have no layout in the kit.
allow_empty = re.compile(r"fake.*")

# ---------------------------------------------------------------- reader
# The layer map and options come from the platform's technology file. The
# LEF paths are given in full, since the file's own paths count from the
# DEF's folder and a GDS streamed elsewhere would lose its vias.
technology = pya.Technology()
technology.load(os.path.join(platform_dir, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = [
    os.path.join(lef_dir, name)
    for name in (
        "asap7_tech_1x_201209.lef",
        "asap7sc7p5t_28_L_1x_220121a.lef",
        "asap7sc7p5t_28_SL_1x_220121a.lef",
        "fakeregfile_128x64.lef",
        "fakeregfile_64x64.lef",
    )
]
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(top_name)
if top is None:
    print(f"gds: no cell {top_name} in {def_file}")
    sys.exit(1)

# ---------------------------------------------------------------- cells
# The LEF views of the cells are cleared and the kit's GDS fills them by
# name. Vias that the DEF reader made stay.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()

for name in ("asap7sc7p5t_28_L_220121a.gds", "asap7sc7p5t_28_SL_220121a.gds"):
    layout.read(os.path.join(gds_dir, name))

# Only the top cell's tree is written.
output = pya.Layout()
output.dbu = layout.dbu
output.create_cell(top_name).copy_tree(top)

errors = 0
for cell in output.each_cell():
    if cell.is_empty() and not allow_empty.match(cell.name):
        print(f"gds: cell {cell.name} has no layout")
        errors += 1
    if cell.name != top_name and cell.parent_cells() == 0:
        print(f"gds: orphan cell {cell.name}")
        errors += 1
if errors:
    sys.exit(1)

output.write(gds_file)
print(f"gds: wrote {gds_file}, {output.cells()} cells, dbu {output.dbu} um")
