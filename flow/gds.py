import os
import sys

import pya

# Inputs come as klayout -rd variables: design, def_file, gds_file, technology, map_file, and the
# space-separated lists lef_files and cell_gds.
technology_file = globals()["technology"]
lef_list = [os.path.abspath(path) for path in globals()["lef_files"].split()]
gds_list = globals()["cell_gds"].split()

# DEF WITH LEF VIEWS
# The reader takes a relative LEF path from the DEF's folder, and a LEF that it cannot find leaves
# its cells without their outline, so mirrored instances land beside their places. Every path is
# made whole and must exist.
missing_lefs = [path for path in lef_list if not os.path.isfile(path)]
if missing_lefs:
    print("gds: no LEF file " + " ".join(missing_lefs))
    sys.exit(1)

technology = pya.Technology()
technology.load(technology_file)
options = technology.load_layout_options
options.lefdef_config.map_file = globals()["map_file"]
options.lefdef_config.lef_files = lef_list
options.lefdef_config.read_lef_with_def = False
layout = pya.Layout()
layout.read(globals()["def_file"], options)
top = layout.cell(globals()["design"])
if top is None:
    print(f"gds: the DEF has no cell {globals()['design']}")
    sys.exit(1)

# CELL LAYOUTS
# The LEF abstracts are emptied and the kit's layouts read into the same cells by name. Via cells
# made from the DEF keep their shapes.
used = set()
for index in top.each_child_cell():
    used.add(layout.cell(index).name)
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
# A partition's own file holds kit cells too, so a cell that is read twice is replaced, not added to.
cell_options = pya.LoadLayoutOptions()
cell_options.cell_conflict_resolution = pya.LoadLayoutOptions.OverwriteCell
for gds in gds_list:
    layout.read(gds, cell_options)

missing = sorted(name for name in used if not name.startswith("VIA_") and layout.cell(name).is_empty())
if missing:
    print("gds: no layout for " + " ".join(missing))
    sys.exit(1)

# Cells of the kit's files that the design does not use are dropped.
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()

# Header dates are written as zeros, so that two runs on the same DEF give the same file.
save_options = pya.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
layout.write(globals()["gds_file"], save_options)
print(f"gds: {globals()['gds_file']} with {len(used)} cells under {top.name}")
