import pya

with open(cells) as handle:
    new_cells = [line.rstrip("\n").split("\t") for line in handle if line.strip()]
if not new_cells:
    raise SystemExit(f"picture: no cells in {cells}")

view = pya.LayoutView()
view.load_layout(gds, True)
view.max_hier()
view.load_layer_props(layers)
cellview = view.cellview(0)
layout = cellview.layout()
top = cellview.cell

# marker layers of the new cells
colors = {"patch": 0xff2020, "repair": 0x20a0ff}
markers = {}
for kind, color in colors.items():
    index = layout.layer(pya.LayerInfo(900 + len(markers), 0, f"eco {kind} cells"))
    markers[kind] = index
    node = pya.LayerPropertiesNode()
    node.source = f"{900 + len(markers) - 1}/0@1"
    node.name = f"eco {kind} cells"
    node.fill_color = color
    node.frame_color = color
    node.width = 3
    node.dither_pattern = 0
    view.insert_layer(view.end_layers(), node)
area = None
for name, kind, *box in new_cells:
    x0, y0, x1, y1 = (float(value) for value in box)
    shape = pya.DBox(x0, y0, x1, y1)
    top.shapes(markers[kind]).insert(shape)
    area = shape if area is None else area + shape
    print(f"picture: {kind} cell {name} at {x0:.3f} {y0:.3f}")

# block with the new cells ringed, and a view 6 um around them
width = int(image_width) if "image_width" in globals() else 800
height = width * 2 // 3
ring = area.enlarged(4.0, 4.0)
ring_index = layout.layer(pya.LayerInfo(910, 0, "eco area"))
top.shapes(ring_index).insert(pya.DPath([ring.p1, pya.DPoint(ring.right, ring.bottom), ring.p2, pya.DPoint(ring.left, ring.top), ring.p1], 1.0))
node = pya.LayerPropertiesNode()
node.source = "910/0@1"
node.fill_color = 0xffffff
node.frame_color = 0xffffff
view.insert_layer(view.end_layers(), node)


def image(box, shown):
    iterator = view.begin_layers()
    while not iterator.at_end():
        node = iterator.current()
        node.visible = node.source.split("@")[0] in shown
        iterator.next()
    return view.get_image_with_options(width, height, 0, 1, 0.0, box, False)


marker_layers = {"900/0", "901/0"}
left = image(top.dbbox().enlarged(1.0, 1.0), {f"{number}/0" for number in (20, 30, 40, 50, 60, 70)} | marker_layers | {"910/0"})
zoom = area.enlarged(6.0, 6.0)
zoom = zoom.enlarged(max(0.0, zoom.height() * 1.5 - zoom.width()) / 2, max(0.0, zoom.width() / 1.5 - zoom.height()) / 2)
right = image(zoom, {f"{number}/0" for number in (19, 20, 21, 25, 30)} | marker_layers)

joined = pya.QImage(2 * width + 10, height, pya.QImage.Format_RGB32)
joined.fill(0xffffff)
painter = pya.QPainter(joined)
painter.drawImage(0, 0, left)
painter.drawImage(width + 10, 0, right)
painter.end()
joined.save(out, "PNG")
print(f"picture: {len(new_cells)} cells in {area.width():.1f} x {area.height():.1f} um, view of {zoom.width():.1f} x {zoom.height():.1f} um, wrote {out}")
