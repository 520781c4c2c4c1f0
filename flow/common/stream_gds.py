# -----------------------------------------------------------------------------
# stream_gds.py
# GDS of a routed DEF with the cells' layouts merged
# -----------------------------------------------------------------------------

import os
import sys

import klayout.db as db

def_file  = os.environ["GDS_DEF"]
out_file  = os.environ["GDS_OUT"]
tech_file = os.environ["GDS_TECH"]
lef_files = os.environ["GDS_LEFS"].split()
gds_files = os.environ["GDS_FILES"].split()

# -----------------------------------------------------------------------------
# Reader setup
# -----------------------------------------------------------------------------

# The LEF paths in the kit's .lyt count from the DEF's folder, and a DEF read
# from elsewhere would lose its vias with only a warning. They are given in
# full here instead.
technology = db.Technology()
technology.load(tech_file)
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = lef_files
config.read_lef_with_def = False

# Macros are left empty here and filled from the GDS files below, never
# drawn from their LEF.
config.macro_resolution_mode = 2

# -----------------------------------------------------------------------------
# Stream
# -----------------------------------------------------------------------------

layout = db.Layout()
layout.read(def_file, options)
tops = layout.top_cells()
if len(tops) != 1:
    sys.exit("stream_gds: %d top cells in %s" % (len(tops), def_file))
top = tops[0]

# A cell that is already drawn keeps its shapes, so the standard cells and
# vias inside a partition's GDS resolve to the same cells as the top's own.
merge = db.LoadLayoutOptions()
merge.cell_conflict_resolution = db.LoadLayoutOptions.SkipNewCell
for path in gds_files:
    layout.read(path, merge)

# A cell without shapes is a macro that no library held.
empty = sorted({layout.cell(inst.cell_index).name for inst in top.each_inst()
                if layout.cell(inst.cell_index).is_empty()})
if empty:
    sys.exit("stream_gds: no layout for %s" % " ".join(empty))

# Pin shapes on datatype 16 are copied to the drawing datatype 20 in the top
# cell, or wires of a level above can stop short of them.
for index in list(layout.layer_indexes()):
    info = layout.get_info(index)
    if info.datatype == 16 and 68 <= info.layer <= 72:
        top.shapes(layout.layer(info.layer, 20)).insert(top.shapes(index))

save = db.SaveLayoutOptions()
save.format = "GDS2"
save.select_cell(top.cell_index())
layout.write(out_file, save)
print("stream_gds: %s, top cell %s, %d instances" % (out_file, top.name, top.child_instances()))
