# GDS merge

import argparse
import sys

import klayout.db as db


def read_inputs(path):
    inputs = {"lyt": [], "lef": [], "gds": []}
    with open(path) as listing:
        for line in listing:
            kind, _, value = line.strip().partition(" ")
            if kind:
                inputs[kind].append(value)
    return inputs


parser = argparse.ArgumentParser(description="Stream a routed DEF to GDS with the kit's cell layouts.")
parser.add_argument("def_file")
parser.add_argument("inputs", help="list of the layer file, LEFs and cell GDS files, as finish.tcl writes it")
parser.add_argument("gds_file")
parser.add_argument("--top", default="tsmux")
arguments = parser.parse_args()
inputs = read_inputs(arguments.inputs)

# Take the layer map from the platform's technology
# The LEF paths in that file count from the DEF's folder, so they are
# replaced by the absolute paths of the listing.
technology = db.Technology()
technology.load(inputs["lyt"][0])
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = inputs["lef"]
lefdef.read_lef_with_def = False
lefdef.paths_relative_to_cwd = True
# Draw every cell from its LEF first, and swap in the kit's layouts below
lefdef.macro_resolution_mode = 1
print(f"Reading {arguments.def_file} with {len(inputs['lef'])} LEF files")
layout = db.Layout()
layout.read(arguments.def_file, options)
top = layout.cell(arguments.top)
if top is None:
    sys.exit(f"Error: the DEF has no cell {arguments.top}")

# Read the kit's cell layouts
library = db.Layout()
for path in inputs["gds"]:
    print(f"Reading cells from {path}")
    library.read(path)
cells = {cell.name: cell for cell in library.each_cell()}
if abs(library.dbu - layout.dbu) > 1e-12:
    sys.exit(f"Error: the cells' unit {library.dbu} differs from the layout's {layout.dbu}")

# Replace each cell's abstract by its layout
# A macro with no layout is left empty, as a black box. Its LEF pins stand
# closer to its own supply pins than the deck allows, so drawn here they
# would mark every wire that reaches them.
replaced = 0
empty = []
for cell in list(top.each_child_cell()):
    child = layout.cell(cell)
    if child.name.startswith("VIA_"):
        continue
    source = cells.get(child.name)
    child.clear()
    if source is None:
        empty.append(child.name)
        continue
    child.copy_tree(source)
    replaced += 1
print(f"Cells drawn from the kit: {replaced}, black boxes: {', '.join(sorted(empty)) or 'none'}")

# Check that the routing came through
# Missing via layers mean that the LEFs were not found.
for layer, name in ((20, "M2"), (21, "V1"), (25, "V2"), (30, "M3")):
    index = layout.find_layer(layer, 0)
    if index is None or top.begin_shapes_rec(index).at_end():
        sys.exit(f"Error: the layout has no {name} shapes, so the DEF's routing or vias were lost")

# Write the merged layout
# The header's time stamps are left out, so that two builds from the same
# DEF give the same bytes.
save_options = db.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
layout.write(arguments.gds_file, save_options)
print(f"Wrote {arguments.gds_file}")
