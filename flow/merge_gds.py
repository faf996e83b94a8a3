# ==============================================================================
# merge_gds.py
# Final GDS from the final DEF and the cell layouts
# ==============================================================================

import re
import sys

import klayout.db as db

# Inputs, from the manifest that the finish stage writes beside the DEF
def_file, gds_file, manifest_file = sys.argv[1:4]
lef_files = []
layout_files = []
technology_file = None
allow_empty = None
with open(manifest_file) as manifest:
    for line in manifest:
        kind, value = line.split(None, 1)
        value = value.strip()
        if kind == "lef":
            lef_files.append(value)
        elif kind == "gds":
            layout_files.append(value)
        elif kind == "technology":
            technology_file = value
        elif kind == "allow_empty":
            allow_empty = re.compile(value)
        else:
            sys.exit(f"merge_gds: unknown manifest line '{line.strip()}'")
if technology_file is None or allow_empty is None or not lef_files or not layout_files:
    sys.exit("merge_gds: the manifest lacks the technology, LEF, GDS or empty-cell lines")

# The kit's layer map and DEF options, with the LEF files named here, since
# the technology file's own paths count from another folder. Cells take
# their layout from the cell GDS only, never from LEF abstracts.
technology = db.Technology()
technology.load(technology_file)
options = technology.load_layout_options
config = options.lefdef_config
config.read_lef_with_def = False
config.lef_files = lef_files
config.macro_resolution_mode = 2
config.macro_layout_files = layout_files

layout = db.Layout()
layout.read(def_file, options)
top = layout.top_cell()
print(f"merge_gds: top cell {top.name}, database unit {layout.dbu} um")

# Every placed cell has a layout, except the macros that the kit ships
# without one, which stay empty boxes
errors = 0
for index in top.each_child_cell():
    cell = layout.cell(index)
    if cell.name.startswith("VIA") or not cell.is_empty():
        continue
    if allow_empty.match(cell.name):
        print(f"merge_gds: {cell.name} has no layout in the kit and stays empty")
    else:
        print(f"merge_gds: error: {cell.name} has no layout")
        errors += 1
if errors:
    sys.exit(f"merge_gds: {errors} cells without layout")

layout.write(gds_file)
print(f"merge_gds: wrote {gds_file}")
