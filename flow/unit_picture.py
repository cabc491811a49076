# klayout's -rd options give lefs, def_file, out and, if wanted, image_width.
import re
import sys

import pya

# class of a cell by its instance name, first match wins; a unit is the
# first level of the hierarchical name
classes = [
    ("clock tree and unit gates", r"clkbuf_.*|macro_clock_.*|port_clock_.*|u_unit_gate_\w+\..*", 0x000000),
    ("hold cells", r"hold\d+", 0xb0b0b0),
    ("port buffers", r"(input|output)\d+", 0x606060),
    ("u_intake", r"u_intake\..*", 0x1f77b4),
    ("u_tri_intake", r"u_tri_intake\..*", 0x17becf),
    ("u_fnorm", r"u_fnorm\..*", 0x2ca02c),
    ("u_accum", r"u_accum\..*", 0xd62728),
    ("u_dir", r"u_dir\..*", 0xff7f0e),
    ("u_spass (shell lane)", r"u_spass\..*", 0x9467bd),
    ("u_leaf", r"u_leaf\..*", 0x8c564b),
    ("u_result", r"u_result\..*", 0xe377c2),
    ("u_seq", r"u_seq\..*", 0xbcbd22),
    ("u_apb, u_cdc, reset sync", r"(u_apb|u_cdc|u_rst_sync_core|u_rst_sync_apb)\..*", 0x000080),
    ("memory wrappers", r"(u_vstore|u_tstore|u_accmem|u_leafmem)\w*\..*", 0x66c2a5),
    ("spare cells", r"spare_.*", 0xffcc00),
    ("top level and repair", r"[^.]+", 0xd2b48c),
]
skipped_masters = re.compile(r"(FILLER|TAPCELL|DECAP).*")

# with more than one lane in the DEF, each lane, the shell pass's shared logic
# and the leaf's arbitration get classes of their own
lane_colours = [0x9467bd, 0x2ca0ff, 0x7f3f00]
shared_class = ("u_spass shared", r"u_spass\..*", 0xc5b0d5)
arbitration_class = ("u_leaf arbitration", None, 0x00e000)

# master and site sizes, the masters that are macros, output pins and the
# clocked masters from the LEF files
sizes = {}
site_heights = {}
blocks = set()
outputs = set()
clocked = set()
for path in lefs.split():
    master = None
    site = None
    pin = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            # a SITE line inside a MACRO is a reference and ends with a semicolon
            if len(words) >= 2 and words[0] in ("MACRO", "SITE") and words[-1] != ";":
                master, site = (words[1], None) if words[0] == "MACRO" else (None, words[1])
            elif len(words) >= 4 and words[0] == "SIZE":
                if master:
                    sizes[master] = (float(words[1]), float(words[3]))
                elif site:
                    site_heights[site] = float(words[3])
            elif master and words[:2] == ["CLASS", "BLOCK"]:
                blocks.add(master)
            elif master and len(words) >= 2 and words[0] == "PIN":
                pin = words[1]
                if pin == "CLK":
                    clocked.add(master)
            elif master and pin and words[:2] == ["DIRECTION", "OUTPUT"]:
                outputs.add((master, pin))
    print(f"unit_picture: read {path}")

# rows, components, placement blockages, the pins of each net and the die
# from the DEF
die = None
scale = 1000.0
rows = []
components = []
blockages = []
nets = []
with open(def_file) as handle:
    section = None
    statement = []
    pins = None
    for line in handle:
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS":
            scale = float(words[3])
        elif words[0] == "DIEAREA":
            die = pya.DBox(float(words[2]) / scale, float(words[3]) / scale, float(words[6]) / scale, float(words[7]) / scale)
        elif words[0] == "ROW":
            x, y = float(words[3]) / scale, float(words[4]) / scale
            length = int(words[7]) * float(words[11]) / scale
            rows.append(pya.DBox(x, y, x + length, y + site_heights[words[2]]))
        elif words[0] in ("COMPONENTS", "BLOCKAGES", "NETS"):
            section = words[0]
        elif words[0] == "END" and words[1] == section:
            section = None
        elif section == "NETS":
            if words[0] == "-":
                pins = []
                nets.append(pins)
                words = words[2:]
            if pins is None:
                continue
            for at, word in enumerate(words):
                if word in ("+", ";"):
                    pins = None
                    break
                if word == "(":
                    pins.append((words[at + 1], words[at + 2]))
        elif section:
            statement += words
            if statement[-1] != ";":
                continue
            if section == "COMPONENTS":
                components.append(statement)
            else:
                blockages.append(statement)
            statement = []
if die is None or not components or not rows or not nets:
    print(f"unit_picture: FAIL, no die area, rows, components or nets in {def_file}")
    sys.exit(1)

# lanes of the shell pass
masters = {statement[1]: statement[2] for statement in components}
lane_pattern = re.compile(r"u_spass\.g_lane\[(\d+)\]\..*")
lanes = sorted({int(match.group(1)) for match in (lane_pattern.fullmatch(name.replace("\\", "")) for name in masters) if match})
if len(lanes) > 1:
    at = [label for label, _, _ in classes].index("u_spass (shell lane)")
    lane_classes = [(f"shell lane {lane} (replica {'ABC'[lane]})", rf"u_spass\.g_lane\[{lane}\]\..*", lane_colours[lane]) for lane in lanes]
    classes[at:at + 1] = lane_classes + [shared_class, arbitration_class]
labels = [label for label, _, _ in classes]
patterns = [re.compile(pattern) if pattern else None for _, pattern, _ in classes]


def class_of(name):
    plain_name = name.replace("\\", "")
    for index, pattern in enumerate(patterns):
        if pattern and pattern.fullmatch(plain_name):
            return labels[index]
    return None


# The leaf's arbitration and lane select are unnamed after flattening, so they
# are found by connectivity: the u_leaf cells reached forward from the lanes'
# outputs and from first_lane up to the first flops, also through hold and
# repair cells, which carry no unit name. first_lane and the arbiter's clock
# gate are added by name.
arbitration = set()
if len(lanes) > 1:
    driven = {}
    for pins in nets:
        for name, pin in pins:
            if (masters.get(name), pin) in outputs:
                driven.setdefault(name, []).append(pins)
    starts = re.compile(r"u_spass\.g_lane\[\d+\]\..*|u_leaf\.first_lane\[\d+\].*")
    pending = [pins for name in masters if starts.fullmatch(name.replace("\\", "")) for pins in driven.get(name, [])]
    passed = set()
    while pending:
        for name, pin in pending.pop():
            master = masters.get(name)
            if master is None or master in clocked or master in blocks or (master, pin) in outputs:
                continue
            if name in arbitration or name in passed:
                continue
            if class_of(name) == "u_leaf":
                arbitration.add(name)
            elif class_of(name) in ("hold cells", "top level and repair"):
                passed.add(name)
            else:
                continue
            pending += driven.get(name, [])
    if not arbitration:
        print(f"unit_picture: FAIL, no u_leaf cell is reached from the lanes in {def_file}")
        sys.exit(1)
    arbitration |= {name for name in masters if re.fullmatch(r"u_leaf\.(first_lane\[\d+\]|u_arbiter_gate\.).*", name.replace("\\", ""))}

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("placement")
class_layers = [layout.layer(index + 1, 0) for index in range(len(classes))]
macro_layer = layout.layer(100, 0)
label_layer = layout.layer(101, 0)
outline_layer = layout.layer(102, 0)
blockage_layer = layout.layer(103, 0)

# standard cells by class, macros outlined and labelled
cell_boxes = []
counts = [0] * len(classes)
areas = [0.0] * len(classes)
centres = [[] for _ in classes]
macros = []
for statement in components:
    name, master = statement[1], statement[2]
    if skipped_masters.fullmatch(master):
        continue
    if master not in sizes:
        print(f"unit_picture: FAIL, no LEF size for {master} ({name})")
        sys.exit(1)
    if "PLACED" in statement:
        at = statement.index("PLACED")
    elif "FIXED" in statement:
        at = statement.index("FIXED")
    else:
        print(f"unit_picture: FAIL, {name} is not placed")
        sys.exit(1)
    x = float(statement[at + 2]) / scale
    y = float(statement[at + 3]) / scale
    width, height = sizes[master]
    if statement[at + 5] in ("E", "W", "FE", "FW"):
        width, height = height, width
    box = pya.DBox(x, y, x + width, y + height)
    if master in blocks:
        macros.append((name, box))
        continue
    label = "u_leaf arbitration" if name in arbitration else class_of(name)
    if label is None:
        print(f"unit_picture: FAIL, {name} ({master}) is in no class")
        sys.exit(1)
    index = labels.index(label)
    top.shapes(class_layers[index]).insert(box)
    cell_boxes.append(box)
    counts[index] += 1
    areas[index] += width * height
    centres[index].append(box.center())

# Each label takes one line or two (split after the wrapper's name), whichever
# lets it be larger. The view's font 2 is a sans-serif one with characters
# about 0.95 of the text size wide.
character_width = 0.95
line_pitch = 1.4
for name, box in macros:
    top.shapes(macro_layer).insert(box)
    label = name.replace("\\", "")
    vertical = box.height() > box.width()
    length, breadth = (box.height(), box.width()) if vertical else (box.width(), box.height())
    best = (0, None)
    for lines in ([label], label.rsplit(".", 1)):
        lines[1:] = ["." + line for line in lines[1:]]
        size = min(0.8 * length / (character_width * max(map(len, lines))), 0.7 * breadth / (line_pitch * len(lines)))
        best = max(best, (size, lines), key=lambda choice: choice[0])
    size, lines = best
    rotation = pya.DTrans.R90 if vertical else pya.DTrans.R0
    block_height = (len(lines) - 1) * line_pitch * size + size
    for position, line in enumerate(lines):
        local = pya.DVector(-0.5 * character_width * size * len(line), 0.5 * block_height - size - position * line_pitch * size)
        origin = box.center() + rotation * local
        top.shapes(label_layer).insert(pya.DText(line, pya.DTrans(rotation, pya.DVector(origin)), size, 2))

for statement in blockages:
    if "RECT" in statement:
        at = statement.index("RECT")
        corners = [float(word) / scale for word in statement[at + 1:at + 9] if word not in "()"]
        top.shapes(blockage_layer).insert(pya.DBox(*corners))
top.shapes(outline_layer).insert(pya.DPath([die.p1, pya.DPoint(die.right, die.bottom), die.p2, pya.DPoint(die.left, die.top), die.p1], 0.3))

# legend beside the die
text_size = 2.6
legend_x = die.right + 6
legend = [(label, f"{label}  {count:,}") for (label, _, _), count in zip(classes, counts)]
legend += [("macros", f"macros  {len(macros)}"), ("blockage", "soft placement blockage")]
legend_layers = class_layers + [macro_layer, blockage_layer]
for row, ((_, text), layer) in enumerate(zip(legend, legend_layers)):
    y = die.top - 4 - row * 2 * text_size
    top.shapes(layer).insert(pya.DBox(legend_x, y, legend_x + 1.5 * text_size, y + text_size))
    top.shapes(label_layer).insert(pya.DText(text, pya.DTrans(pya.DVector(legend_x + 2.2 * text_size, y)), text_size, 2))

view = pya.LayoutView()
view.show_layout(layout, False)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-font", "2")
view.set_config("apply-text-trans", "true")
view.set_config("text-color", "#000000")
view.set_config("text-visible", "true")
colours = {index + 1: colour for index, (_, _, colour) in enumerate(classes)}
colours.update({100: 0x000000, 101: 0x000000, 102: 0x404040, 103: 0x0000ff})
layers = view.begin_layers()
while not layers.at_end():
    properties = layers.current().dup()
    number = properties.source_layer
    properties.fill_color = colours[number]
    properties.frame_color = colours[number]
    properties.dither_pattern = 1 if number in (100, 103) else 0
    properties.width = 2 if number == 100 else 1
    view.set_layer_properties(layers, properties)
    layers.next()

frame = pya.DBox(die.left - 2, die.bottom - 2, legend_x + 75, die.top + 2)
image_width = int(globals().get("image_width", 2400))
image_height = round(image_width * frame.height() / frame.width())
view.zoom_box(frame)
view.save_image(out, image_width, image_height)

# Density of each quarter of the core (cell area over row area, fill and taps
# left out), and its largest rectangle of rows that holds no cell, found on a
# grid of half a micron.
grid = 0.5
core = pya.DBox(min(row.left for row in rows), min(row.bottom for row in rows),
                max(row.right for row in rows), max(row.top for row in rows))
grid_columns = int(core.width() / grid)
grid_lines = int(core.height() / grid)
free = [[False] * grid_columns for _ in range(grid_lines)]
for row in rows:
    for line in range(max(0, round((row.bottom - core.bottom) / grid - 0.5)), min(grid_lines, round((row.top - core.bottom) / grid - 0.5))):
        for column in range(max(0, round((row.left - core.left) / grid)), min(grid_columns, round((row.right - core.left) / grid))):
            free[line][column] = True
for box in cell_boxes:
    for line in range(max(0, int((box.bottom - core.bottom) / grid)), min(grid_lines, int((box.top - core.bottom) / grid) + 1)):
        for column in range(max(0, int((box.left - core.left) / grid)), min(grid_columns, int((box.right - core.left) / grid) + 1)):
            free[line][column] = False

def largest_free(first_column, last_column, first_line, last_line):
    best = (0, None)
    heights = [0] * (last_column - first_column)
    for line in range(first_line, last_line):
        heights = [height + 1 if free[line][first_column + index] else 0 for index, height in enumerate(heights)]
        stack = []
        for index in range(len(heights) + 1):
            height = heights[index] if index < len(heights) else 0
            start = index
            while stack and stack[-1][1] >= height:
                start, top_height = stack.pop()
                if top_height * (index - start) > best[0]:
                    best = (top_height * (index - start), (first_column + start, line - top_height + 1, first_column + index, line + 1))
            stack.append((start, height))
    if best[1] is None:
        return None
    left, bottom, right, top_line = best[1]
    return pya.DBox(core.left + left * grid, core.bottom + bottom * grid, core.left + right * grid, core.bottom + top_line * grid)


middle = core.center()
quarters = {
    "south-west": pya.DBox(core.left, core.bottom, middle.x, middle.y),
    "south-east": pya.DBox(middle.x, core.bottom, core.right, middle.y),
    "north-west": pya.DBox(core.left, middle.y, middle.x, core.top),
    "north-east": pya.DBox(middle.x, middle.y, core.right, core.top),
}
total_rows = sum(row.area() for row in rows)
total_cells = sum(box.area() for box in cell_boxes)
print(f"unit_picture: core {core.width():.2f} x {core.height():.2f} um, rows {total_rows:.0f} um2, "
      f"cells {total_cells:.1f} um2 ({100 * total_cells / total_rows:.1f}% of the rows)")
for name, quarter in quarters.items():
    row_area = sum((row & quarter).area() for row in rows)
    cell_area = sum(box.area() for box in cell_boxes if quarter.contains(box.center()))
    empty = largest_free(int((quarter.left - core.left) / grid), int((quarter.right - core.left) / grid),
                         int((quarter.bottom - core.bottom) / grid), int((quarter.top - core.bottom) / grid))
    text = f"unit_picture: {name} quarter: rows {row_area:.0f} um2, cells {cell_area:.1f} um2 ({100 * cell_area / row_area:.1f}%)"
    if empty:
        text += (f", largest empty rectangle x {empty.left:.1f} to {empty.right:.1f}, y {empty.bottom:.1f} to {empty.top:.1f} um "
                 f"({empty.width():.1f} x {empty.height():.1f} um, {empty.area():.0f} um2)")
    print(text)

# where each class sits: the 10th to the 90th percentile of its cell centres
for index, (label, _, _) in enumerate(classes):
    text = f"unit_picture: {label:26s} {counts[index]:7d} cells {areas[index]:9.1f} um2"
    if centres[index]:
        xs = sorted(point.x for point in centres[index])
        ys = sorted(point.y for point in centres[index])
        low, high = len(xs) // 10, (9 * len(xs)) // 10
        text += f", x {xs[low]:5.1f} to {xs[high]:5.1f}, y {ys[low]:5.1f} to {ys[high]:5.1f} um"
    print(text)
for name, box in macros:
    label = name.replace("\\", "")
    print(f"unit_picture: macro {label:26s} x {box.left:5.1f} to {box.right:5.1f}, y {box.bottom:5.1f} to {box.top:5.1f} um")
print(f"unit_picture: {len(macros)} macros, {len(blockages)} placement blockages")
print(f"unit_picture: read {def_file}")
print(f"unit_picture: wrote {out} ({image_width} x {image_height})")
