import argparse
import subprocess
import sys
from pathlib import Path

parser = argparse.ArgumentParser(description="signal pins of a layout on the same sides in the same order as a released abstract")
parser.add_argument("released", help="LEF file, or COMMIT:PATH read from git")
parser.add_argument("layout", help="LEF abstract or DEF of the layout")
arguments = parser.parse_args()

SIDES = ("west", "south", "east", "north")


def fail(message):
    print(f"pin_sides: {message}")
    print("check_pin_sides: FAIL")
    sys.exit(1)


def read(source):
    if Path(source).is_file():
        return Path(source).read_text()
    result = subprocess.run(["git", "show", source], capture_output=True, text=True)
    if result.returncode != 0:
        fail(f"cannot read {source}: {result.stderr.strip()}")
    return result.stdout


def number(word, source):
    try:
        return float(word)
    except ValueError:
        fail(f"{source}: '{word}' is not a number")


def lef_pins(text, source):
    size = None
    pins = {}
    pin = None
    layer = None
    for line in text.splitlines():
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "SIZE":
            size = (number(words[1], source), number(words[3], source))
        elif words[0] == "PIN":
            pin = words[1]
            pins[pin] = {"shapes": []}
        elif words[0] == "END" and len(words) > 1 and words[1] == pin:
            pin = None
        elif pin and words[0] in ("DIRECTION", "USE"):
            pins[pin][words[0]] = words[1]
        elif pin and words[0] == "LAYER":
            layer = words[1]
        elif pin and words[0] == "RECT":
            pins[pin]["shapes"].append((layer, tuple(number(word, source) for word in words[1:5])))
    if size is None:
        fail(f"{source}: no SIZE")
    return (0.0, 0.0, size[0], size[1]), pins


# a pin's shape in DEF is given about its placed point, turned by its orientation
TURNS = {"N": (1, 0, 0, 1), "S": (-1, 0, 0, -1), "W": (0, -1, 1, 0), "E": (0, 1, -1, 0),
         "FN": (-1, 0, 0, 1), "FS": (1, 0, 0, -1), "FW": (0, 1, 1, 0), "FE": (0, -1, -1, 0)}


def def_pins(text, source):
    units = None
    die = None
    pins = {}
    statement = []
    inside = False
    for line in text.splitlines():
        words = line.split()
        if not words:
            continue
        if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
            units = number(words[3], source)
        elif words[0] == "DIEAREA":
            corners = [number(word, source) for word in words if word not in ("DIEAREA", "(", ")", ";")]
            die = tuple(corners[:4])
        elif words[0] == "PINS":
            inside = True
        elif words[:2] == ["END", "PINS"]:
            inside = False
        elif inside:
            statement += words
            if statement[-1] == ";":
                pin_statement(statement, pins, source)
                statement = []
    if units is None or die is None:
        fail(f"{source}: no UNITS or DIEAREA")
    scale = 1 / units
    for pin in pins.values():
        pin["shapes"] = [(layer, tuple(value * scale for value in box)) for layer, box in pin["shapes"]]
    return tuple(value * scale for value in die), pins


def pin_statement(words, pins, source):
    name = words[1]
    pin = {"shapes": []}
    boxes = []
    place = None
    index = 2
    while index < len(words):
        word = words[index]
        if word in ("DIRECTION", "USE"):
            pin[word] = words[index + 1]
        elif word == "LAYER":
            layer = words[index + 1]
            values = [number(value, source) for value in words[index + 2:index + 10] if value not in ("(", ")")]
            boxes.append((layer, values[:4]))
        elif word in ("PLACED", "FIXED", "COVER"):
            place = (number(words[index + 2], source), number(words[index + 3], source), words[index + 5])
        index += 1
    if place is None:
        fail(f"{source}: pin {name} is not placed")
    x, y, orientation = place
    if orientation not in TURNS:
        fail(f"{source}: pin {name} has orientation {orientation}")
    a, b, c, d = TURNS[orientation]
    for layer, (x1, y1, x2, y2) in boxes:
        xs = [x + a * px + b * py for px, py in ((x1, y1), (x2, y2))]
        ys = [y + c * px + d * py for px, py in ((x1, y1), (x2, y2))]
        pin["shapes"].append((layer, (min(xs), min(ys), max(xs), max(ys))))
    pins[name] = pin


def abstract(source):
    text = read(source)
    if source.endswith(".def"):
        return def_pins(text, source)
    return lef_pins(text, source)


# side, place along the side, layer, width and depth of each signal pin
def sides(die, pins, source):
    x0, y0, x1, y1 = die
    placed = {}
    for name, pin in pins.items():
        if pin.get("USE") in ("POWER", "GROUND"):
            continue
        if len(pin["shapes"]) != 1:
            fail(f"{source}: pin {name} has {len(pin['shapes'])} shapes")
        layer, (left, bottom, right, top) = pin["shapes"][0]
        touched = [side for side, edge in (("west", left - x0), ("south", bottom - y0), ("east", x1 - right), ("north", y1 - top))
                   if abs(edge) < 1e-3]
        if len(touched) != 1:
            fail(f"{source}: pin {name} touches {len(touched)} edges")
        side = touched[0]
        along = (bottom + top) / 2 if side in ("west", "east") else (left + right) / 2
        width, depth = (top - bottom, right - left) if side in ("west", "east") else (right - left, top - bottom)
        placed[name] = {"side": side, "along": along, "layer": layer, "size": (round(width, 3), round(depth, 3)),
                        "DIRECTION": pin.get("DIRECTION"), "USE": pin.get("USE")}
    return placed


def edges(placed):
    return {side: sorted((name for name in placed if placed[name]["side"] == side), key=lambda name: placed[name]["along"])
            for side in SIDES}


released_die, released_pins = abstract(arguments.released)
layout_die, layout_pins = abstract(arguments.layout)
released = sides(released_die, released_pins, arguments.released)
layout = sides(layout_die, layout_pins, arguments.layout)
print(f"pin_sides: read {arguments.released} ({len(released)} signal pins, {released_die[2] - released_die[0]:.2f} x "
      f"{released_die[3] - released_die[1]:.2f} um) and {arguments.layout} ({len(layout)}, "
      f"{layout_die[2] - layout_die[0]:.2f} x {layout_die[3] - layout_die[1]:.2f} um)")

faults = []
if not released:
    faults.append("the released abstract has no signal pin")
missing = sorted(set(released) - set(layout))
added = sorted(set(layout) - set(released))
if missing or added:
    faults.append(f"{len(missing)} pins missing ({' '.join(missing[:4])}), {len(added)} added ({' '.join(added[:4])})")

released_edges = edges(released)
layout_edges = edges(layout)
for side in SIDES:
    old = released_edges[side]
    new = layout_edges[side]
    if new:
        edge = (layout_die[3] - layout_die[1]) if side in ("west", "east") else (layout_die[2] - layout_die[0])
        start = layout[new[0]]["along"] - (layout_die[1] if side in ("west", "east") else layout_die[0])
        end = layout[new[-1]]["along"] - (layout_die[1] if side in ("west", "east") else layout_die[0])
        print(f"pin_sides: {side:5s} {len(new):3d} pins from {new[0]} at {start:.2f} um to {new[-1]} at {end:.2f} um of {edge:.2f} um")
    else:
        print(f"pin_sides: {side:5s}   0 pins")
    moved = [name for name in new if name in released and released[name]["side"] != side]
    if moved:
        examples = " ".join(f"{name} from {released[name]['side']}" for name in moved[:4])
        faults.append(f"{side}: {len(moved)} pins on another side than released ({examples})")
    common_old = [name for name in old if name in new]
    common_new = [name for name in new if name in old]
    if common_old != common_new:
        first = next(index for index, (a, b) in enumerate(zip(common_old, common_new)) if a != b)
        faults.append(f"{side}: order differs from position {first} ({common_old[first]} released, {common_new[first]} here)")

changed = [name for name in released if name in layout
           and any(released[name][key] != layout[name][key] for key in ("layer", "size", "DIRECTION", "USE"))]
if changed:
    faults.append(f"{len(changed)} pins with another layer, width, depth, direction or use "
                  f"({' '.join(changed[:4])})")

for fault in faults:
    print(f"pin_sides: {fault}")
if faults:
    print("check_pin_sides: FAIL")
    sys.exit(1)
print(f"check_pin_sides: PASS {len(layout)} of {len(released)} signal pins on the released sides in the released order, "
      f"with the released layer, width, depth, direction and use")
