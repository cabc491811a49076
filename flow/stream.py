# Stream the final DEF to GDS with the platform's layer map. The cells'
# layouts come from their GDS files; a master may stay empty only if its name
# matches allow_empty. Arguments come from klayout's -rd options: tech, lefs,
# gds_files, def_file, top, allow_empty, out.
import re
import sys

import pya

technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
# LEF paths are given whole, so the DEF may lie in any folder
options.lefdef_config.lef_files = lefs.split()

layout = pya.Layout()
layout.read(def_file, options)
top_index = layout.cell(top).cell_index()

# the masters' LEF shapes make way for their layouts; vias stay
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA"):
        cell.clear()
for path in gds_files.split():
    layout.read(path)

streamed = pya.Layout()
streamed.dbu = layout.dbu
streamed.create_cell(top).copy_tree(layout.cell(top_index))

faults = 0
allowed = re.compile(allow_empty)
for cell in streamed.each_cell():
    if cell.name != top and cell.is_empty():
        if allowed.fullmatch(cell.name):
            print(f"stream: {cell.name} has no layout, allowed")
        else:
            print(f"stream: {cell.name} has no layout")
            faults += 1
    if cell.name != top and cell.parent_cells() == 0:
        print(f"stream: {cell.name} is not placed in {top}")
        faults += 1

# Routed vias (layers 21 to 85 in the map, V1 to V8) come from the LEF; a
# GDS without them was streamed wrongly.
via_shapes = 0
for info in streamed.layer_infos():
    if info.layer in (21, 25, 35, 45, 55, 65, 75, 85) and info.datatype == 0:
        via_shapes += pya.Region(streamed.top_cell().begin_shapes_rec(streamed.layer(info))).count()
print(f"stream: {via_shapes} via shapes in {top}")
if via_shapes == 0:
    print("stream: no via in the routing")
    faults += 1
print(f"stream: {streamed.cells()} cells")
if faults:
    print(f"stream: FAIL, {faults} faults")
    sys.exit(1)
streamed.write(out)
print(f"stream: wrote {out}")
