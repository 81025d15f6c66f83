import os
import sys

import klayout.db as db

# arguments: DEF, GDS out, then the platform's layer technology, LEF files and cell GDS files, each group after
# its flag
arguments = {"--lyt": [], "--lef": [], "--gds": []}
def_file, out_file = sys.argv[1:3]
group = None
for word in sys.argv[3:]:
    if word in arguments:
        group = word
    else:
        arguments[group].append(os.path.abspath(word))

# the platform's layer map; its LEF paths count from the DEF's folder, so every LEF is given here in full
technology = db.Technology()
technology.load(arguments["--lyt"][0])
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = arguments["--lef"]
config.read_lef_with_def = False
config.paths_relative_to_cwd = True

# cells as instances: the DEF gives only empty cells, and their layout comes from the kit's GDS
config.macro_resolution_mode = 2
options.lefdef_config = config

layout = db.Layout()
layout.read(os.path.abspath(def_file), options)
top = layout.top_cell()

merge = db.LoadLayoutOptions()
merge.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for gds in arguments["--gds"]:
    layout.read(gds, merge)

# every instantiated cell must have a layout, but the fakeram macros, which the kit ships without one
empty = []
for cell in layout.each_cell():
    if cell.cell_index() == top.cell_index() or cell.name.startswith("fakeram") or cell.name.startswith("VIA"):
        continue
    if cell.is_empty() and cell.child_cells() == 0:
        empty.append(cell.name)
if empty:
    sys.exit("gds: cells without layout: " + " ".join(sorted(empty)[:20]))

# only the design's top and what it places
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        layout.delete_cell_rec(cell.cell_index())

save = db.SaveLayoutOptions()
save.format = "GDS2"
# no dates in the library and cell headers, so that one layout always gives the same file
save.gds2_write_timestamps = False
layout.write(out_file, save)
print("gds: %s, top %s, %d cells" % (out_file, top.name, layout.cells()))
