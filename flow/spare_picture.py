# The routed block with its spare-cell groups marked. klayout's -rd options
# give gds, layers (a .lyp), spares (the floorplan's spare table: name,
# master, x and y in database units, orientation, group), dbu (database units
# a micron), width (pixels) and out. An optional used (a file with one spare
# name a line) marks the spares that a change has put to use in blue.
import pya

try:
    used
except NameError:
    used = ""
used_names = set()
if used:
    with open(used) as handle:
        used_names = {line.split()[0] for line in handle if line.strip() and not line.startswith("#")}

with open(spares) as handle:
    rows = [line.rstrip("\n").split("\t") for line in handle if line.strip() and not line.startswith("#")]
if not rows:
    raise SystemExit(f"spare_picture: no spare cells in {spares}")

view = pya.LayoutView()
view.set_config("text-visible", "false")
view.set_config("ghost-cells-visible", "false")
view.load_layout(gds, True)
view.max_hier()
view.load_layer_props(layers)
cellview = view.cellview(0)
layout = cellview.layout()
top = cellview.cell
units = float(dbu)

# one box a group, over the run of its cells, drawn as a filled marker
groups = {}
used_boxes = {}
for name, master, x, y, orientation, group in rows:
    cell = layout.cell(master)
    if cell is None:
        raise SystemExit(f"spare_picture: no cell {master} in {gds}")
    box = cell.dbbox()
    x0 = int(x) / units
    y0 = int(y) / units
    shape = pya.DBox(x0, y0, x0 + box.width(), y0 + box.height())
    groups[group] = shape if group not in groups else groups[group] + shape
    if name in used_names:
        used_boxes[name] = shape
missing = sorted(used_names - set(used_boxes))
if missing:
    raise SystemExit(f"spare_picture: used spares not in {spares}: {' '.join(missing)}")
marker = layout.layer(pya.LayerInfo(920, 0, "spare groups"))
for group, box in sorted(groups.items()):
    top.shapes(marker).insert(box.enlarged(1.5, 1.5))
node = pya.LayerPropertiesNode()
node.source = "920/0@1"
node.name = "spare groups"
node.fill_color = 0xe00000
node.frame_color = 0x000000
node.width = 2
node.dither_pattern = 0
view.insert_layer(view.end_layers(), node)

# used spares drawn over their groups, larger than a cell so that they show
used_marker = layout.layer(pya.LayerInfo(921, 0, "used spares"))
for name, box in sorted(used_boxes.items()):
    top.shapes(used_marker).insert(box.enlarged(2.5, 2.5))
if used_boxes:
    node = pya.LayerPropertiesNode()
    node.source = "921/0@1"
    node.name = "used spares"
    node.fill_color = 0x0050ff
    node.frame_color = 0x000000
    node.width = 2
    node.dither_pattern = 0
    view.insert_layer(view.end_layers(), node)

# the cells' and lower wiring layers M1 to M3 and the markers
shown = {f"{number}/0" for number in (19, 20, 30)} | {"920/0", "921/0"}
iterator = view.begin_layers()
while not iterator.at_end():
    current = iterator.current()
    current.visible = current.source.split("@")[0] in shown
    iterator.next()
pixels = int(width)
area = top.dbbox().enlarged(1.0, 1.0)
image = view.get_image_with_options(pixels, int(pixels * area.height() / area.width()), 0, 1, 0.0, area, False)
image.save(out, "PNG")
print(f"spare_picture: {len(groups)} groups of {len(rows)} cells marked, {len(used_boxes)} used spares marked apart, wrote {out}")
