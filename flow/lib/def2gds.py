import os
import re
import sys

import pya


def fail(message):
    print(f"def2gds: {message}")
    sys.exit(1)


# INPUTS
# Given by klayout -rd: tech (.lyt), lefs, cells (GDS files), def_file and
# gds_file.
technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
config = options.lefdef_config

# Paths in the .lyt count from the DEF's folder, so all are made whole.
config.map_file = os.path.join(os.path.dirname(os.path.abspath(tech)), config.map_file)
config.lef_files = lefs.split()
config.read_lef_with_def = False
config.macro_layout_files = cells.split()
config.macro_resolution_mode = 0

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# CHECKS
# Every placed cell takes its layout from the cell GDS files.
empty = []
for index in top.called_cells():
    cell = layout.cell(index)
    if not cell.name.startswith("VIA_") and (cell.is_empty() or cell.is_ghost_cell()):
        empty.append(cell.name)
if empty:
    fail(f"{len(empty)} cells have no layout, such as {', '.join(sorted(empty)[:5])}")

# A via that the reader cannot find in the LEF is dropped with only a
# warning, so every via named in the DEF's wiring must have its cell.
with open(def_file) as handle:
    text = handle.read()
wiring = text[text.find("\nSPECIALNETS"):]
used = set(re.findall(r"\)\s+([A-Za-z_][\w.]*)", wiring)) - {"NEW", "RECT", "MASK", "VIRTUAL"}
lost = sorted(name for name in used if not layout.has_cell("VIA_" + name))
if lost:
    fail(f"{len(lost)} vias of the DEF are missing, such as {', '.join(lost[:5])}")

layout.write(gds_file)
print(f"def2gds: {top.name} with {top.child_cells()} cell types written to {gds_file}")
