# GDS of a routed level: its DEF with the kit's cell layouts and those of
# the blocks below it, written by KLayout.
#
# klayout -zz -r flow/gds_merge.py -rd tech=LYT -rd def=DEF -rd lefs="..."
#   -rd layouts="..." -rd empty=REGEX -rd out=GDS

import os
import re
import sys

import pya

technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
config = options.lefdef_config

# LEF and layout paths count from the DEF's folder, and a DEF streamed from
# another folder loses its vias, so every file is given by its full path.
config.read_lef_with_def = False
config.lef_files = [os.path.abspath(path) for path in lefs.split()]

# Cells take their layout from the GDS files, never from LEF geometry.
config.macro_resolution_mode = 2
config.macro_layout_files = [os.path.abspath(path) for path in layouts.split()]

layout = pya.Layout()
layout.read(globals()["def"], options)

top = layout.top_cell()
missing = []
for index in top.called_cells():
    cell = layout.cell(index)
    if cell.is_empty() and cell.child_instances() == 0 and not re.fullmatch(empty, cell.name):
        missing.append(cell.name)
if missing:
    print("cells without layout: " + " ".join(sorted(missing)))
    sys.exit(1)

layout.write(out)
print("wrote %s, top cell %s, %d cells" % (out, top.name, layout.cells()))
