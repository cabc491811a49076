# klayout's -rd options give lefs, def_file, spares (the floorplan's spare
# table), width (pixels) and out.
import math

import pya

# the routed DEF with its signal wiring, the supply straps left out
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lefs.split()
config.produce_routing = True
for flag in ("produce_special_routing", "produce_via_geometry", "produce_pins", "produce_lef_pins", "produce_labels",
             "produce_obstructions", "produce_blockages", "produce_cell_outlines", "produce_net_names", "produce_inst_names"):
    setattr(config, flag, False)
layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# master and site sizes, and the masters that are macros, from the LEF files
sizes = {}
site_heights = {}
blocks = set()
for path in lefs.split():
    master = None
    site = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if len(words) >= 2 and words[0] in ("MACRO", "SITE"):
                master, site = (words[1], None) if words[0] == "MACRO" else (None, words[1])
            elif len(words) >= 4 and words[0] == "SIZE":
                if master:
                    sizes[master] = pya.DBox(0, 0, float(words[1]), float(words[3]))
                elif site:
                    site_heights[site] = float(words[3])
            elif master and words[:2] == ["CLASS", "BLOCK"]:
                blocks.add(master)

# die and rows, which the DEF gives before its components
scale = 1000.0
die = None
rows = pya.Region()
with open(def_file) as handle:
    for line in handle:
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS":
            scale = float(words[3])
        elif words[0] == "DIEAREA":
            die = pya.DBox(*(float(words[index]) / scale for index in (2, 3, 6, 7)))
        elif words[0] == "ROW":
            x, y = float(words[3]) / scale, float(words[4]) / scale
            length = int(words[7]) * float(words[11]) / scale
            rows.insert(pya.DBox(x, y, x + length, y + site_heights[words[2]]).to_itype(layout.dbu))
        elif words[0] == "COMPONENTS":
            break
if die is None or rows.is_empty():
    raise SystemExit(f"layout_picture: FAIL, no die area or rows in {def_file}")

macros = pya.Region()
for instance in top.each_inst():
    if instance.cell.name in blocks:
        macros.insert((instance.dcplx_trans * sizes[instance.cell.name]).to_itype(layout.dbu))
if macros.is_empty():
    raise SystemExit(f"layout_picture: FAIL, no macro in {def_file}")

# one box a spare group, over the run of its cells
groups = {}
with open(spares) as handle:
    for line in handle:
        if not line.strip() or line.startswith("#"):
            continue
        name, master, x, y, orientation, group = line.rstrip("\n").split("\t")
        if master not in sizes:
            raise SystemExit(f"layout_picture: FAIL, no LEF size for {master} ({name})")
        box = sizes[master].moved(int(x) / scale, int(y) / scale)
        groups[group] = groups[group] + box if group in groups else box
spare_groups = pya.Region()
for box in groups.values():
    spare_groups.insert(box.enlarged(0.5, 0.5).to_itype(layout.dbu))

# coverage of each pixel, from 0 to 1
pixels_wide = int(width)
step = math.ceil(die.width() / layout.dbu / pixels_wide)
pixels_high = math.ceil(die.height() / layout.dbu / step)
origin = die.p1.to_itype(layout.dbu)

def coverage(region, gain=1.0, limit=1.0):
    raster = region.rasterize(origin, pya.Vector(step, step), pixels_wide, pixels_high)
    return [[min(limit, gain * area / step ** 2) for area in line] for line in raster]

def channels(colour):
    return ((colour >> 16) & 0xff, (colour >> 8) & 0xff, colour & 0xff)

row_colour = 0xe8e1cc
macro_colour = 0x202a5c
macro_edge_colour = 0x8c9ad0
spare_colour = 0xe00000

# A signal wire is a tenth of a pixel wide or less, so its coverage is raised
# fourfold to let a busy track field read as colour, and held at 0.8 so that
# the rows still show through.
wiring = [("M4", 0xff7f00), ("M5", 0x00a651), ("M6", 0x1f6fff), ("M7", 0xd0109a)]
layers = [(coverage(rows), row_colour)]
for name, colour in wiring:
    source = layout.find_layer(pya.LayerInfo(name))
    region = pya.Region(top.begin_shapes_rec(source)) if source is not None else pya.Region()
    if region.is_empty():
        raise SystemExit(f"layout_picture: FAIL, no {name} wiring in {def_file}")
    print(f"layout_picture: {name} {region.count()} wire shapes")
    layers.append((coverage(region, 4.0, 0.8), colour))

# macros on top, with a lighter edge a pixel wide that keeps abutting macros
# apart, and the spare groups over everything
edges = pya.Region()
for polygon in macros.each():
    box = polygon.bbox()
    edges += pya.Region(box) - pya.Region(box.enlarged(-step, -step))
layers += [(coverage(macros), macro_colour), (coverage(edges), macro_edge_colour), (coverage(spare_groups), spare_colour)]

# the legend goes in a strip below the die, drawn by the layout viewer for
# its font, whose letters are about 0.5 to 1.3 of the text size wide
legend_items = wiring + [("macros", macro_colour), ("cell rows", row_colour), ("spares", spare_colour)]
legend_height = 18
text_size = 8
legend = pya.Layout()
legend.dbu = 0.001
legend_cell = legend.create_cell("legend")
text_layer = legend.layer(1, 0)
colours = {1: 0xffffff}
x = 3.0
for index, (label, colour) in enumerate(legend_items):
    layer = legend.layer(index + 2, 0)
    colours[index + 2] = colour
    legend_cell.shapes(layer).insert(pya.DBox(x, 4, x + text_size, 4 + text_size))
    legend_cell.shapes(text_layer).insert(pya.DText(label, pya.DTrans(pya.DVector(x + text_size + 3, 4)), text_size, 2))
    x += 2.6 * text_size + text_size * sum(1.3 if letter in "MmWw" else 0.5 if letter in "il " else 0.85 for letter in label)
view = pya.LayoutView()
view.show_layout(legend, False)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-font", "2")
view.set_config("apply-text-trans", "true")
view.set_config("text-color", "#000000")
view.set_config("text-visible", "true")
node = view.begin_layers()
while not node.at_end():
    properties = node.current().dup()
    properties.fill_color = colours[properties.source_layer]
    properties.frame_color = 0x606060 if properties.source_layer != 1 else 0xffffff
    properties.dither_pattern = 0
    view.set_layer_properties(node, properties)
    node.next()
legend_pixels = view.get_pixels_with_options(pixels_wide, legend_height, 0, 1, 0.0, pya.DBox(0, 0, pixels_wide, legend_height))

# the layers blended in order, the die outlined, the legend below
image = pya.PixelBuffer(pixels_wide, pixels_high + legend_height)
for row in range(pixels_high):
    for column in range(pixels_wide):
        red, green, blue = 255.0, 255.0, 255.0
        for cover, colour in layers:
            alpha = cover[row][column]
            if alpha > 0:
                target = channels(colour)
                red += alpha * (target[0] - red)
                green += alpha * (target[1] - green)
                blue += alpha * (target[2] - blue)
        image.set_pixel(column, pixels_high - 1 - row, 0xff000000 | (round(red) << 16) | (round(green) << 8) | round(blue))
for column in range(pixels_wide):
    image.set_pixel(column, 0, 0xff404040)
    image.set_pixel(column, pixels_high - 1, 0xff404040)
for row in range(pixels_high):
    image.set_pixel(0, row, 0xff404040)
    image.set_pixel(pixels_wide - 1, row, 0xff404040)
for row in range(legend_height):
    for column in range(pixels_wide):
        image.set_pixel(column, pixels_high + row, legend_pixels.pixel(column, row))
image.write_png(out)

print(f"layout_picture: die {die.width():.2f} x {die.height():.2f} um, {macros.count()} macros, {len(groups)} spare groups")
print(f"layout_picture: read {def_file}")
print(f"layout_picture: wrote {out} ({pixels_wide} x {pixels_high + legend_height}, {step * layout.dbu:.3f} um a pixel)")
