# =============================================================================
# merge_gds.py : routed DEF and cell layouts merged into one GDS
# =============================================================================
# Run as: klayout -zz -r flow/merge_gds.py -rd def_file=... -rd out_file=...
#   -rd tech=LYT -rd lef_files="A B" -rd gds_files="C D" -rd allow_empty=REGEX

import os
import re
import sys

import klayout.db as db

# -----------------------------------------------------------------------------
# Inputs
# -----------------------------------------------------------------------------
def_file = def_file  # noqa: F821 (set by -rd)
out_file = out_file  # noqa: F821
# The reader takes relative paths from the DEF's folder, so every path is
# made absolute.
lef_files = [os.path.abspath(name) for name in lef_files.split()]  # noqa: F821
gds_files = [os.path.abspath(name) for name in gds_files.split()]  # noqa: F821
empty_pattern = re.compile(allow_empty) if allow_empty else None  # noqa: F821

technology = db.Technology()
technology.load(tech)  # noqa: F821

# -----------------------------------------------------------------------------
# DEF with the cells' own layouts
# -----------------------------------------------------------------------------
# Macros take their layout from the GDS files alone, never from LEF shapes.
# The DEF's folder also holds the lane's abstract, which must not be read.
options = technology.load_layout_options
config = options.lefdef_config
config.read_lef_with_def = False
config.lef_files = lef_files
config.macro_resolution_mode = 2
config.macro_layout_files = gds_files

layout = db.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# -----------------------------------------------------------------------------
# Missing layouts
# -----------------------------------------------------------------------------
# A cell that nothing was drawn in is allowed only for the macros that ship
# without a layout.
missing = []
for cell in layout.each_cell():
    if cell.cell_index() == top.cell_index():
        continue
    if cell.is_empty() and cell.child_cells() == 0:
        if empty_pattern and empty_pattern.fullmatch(cell.name):
            print(f"GDS empty cell allowed: {cell.name}")
        else:
            missing.append(cell.name)

if missing:
    for name in missing:
        print(f"GDS cell without layout: {name}")
    sys.exit(1)

# The file carries no dates, so that the same layout always gives the same
# bytes: the top's sign-off accepts a lane only on the GDS that the lane's
# own sign-off judged, and a rebuild must not change it.
save_options = db.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
layout.write(out_file, save_options)
print(f"GDS written: {out_file} ({top.name}, {layout.cells()} cells)")
