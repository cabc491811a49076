"""Changes between two sets of hand-off views, for the integration notes.

Compares the abstract's size, pins and obstructions, and, at each corner, the
timing model's area, pin loads and arc tables by port group. Each view is read
from a folder or from a commit of the repository (git show COMMIT:views/...).
"""

import argparse
import re
import statistics
import subprocess
import sys
from pathlib import Path

parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
parser.add_argument("old", help="folder of the earlier views, or a commit whose views/ is read")
parser.add_argument("new", help="folder of the later views, or a commit whose views/ is read")
parser.add_argument("--design", default="foulard_dmm")
parser.add_argument("--corners", default="SS,TT,FF")
arguments = parser.parse_args()
missing = []


def read_view(source, name):
    folder = Path(source)
    if folder.is_dir():
        return (folder / name).read_text()
    result = subprocess.run(["git", "show", f"{source}:views/{name}"], capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"compare_views: cannot read {name} of {source}: {result.stderr.strip()}")
    return result.stdout


# Liberty

TOKEN = re.compile(r'/\*.*?\*/|"(?:[^"\\]|\\.)*"|\\\n|[{}();:,]|[^\s{}();:,"]+', re.S)


class Group:
    def __init__(self, kind, names):
        self.kind = kind
        self.names = names
        self.attributes = {}
        self.complex = {}
        self.groups = []


def parse_liberty(text):
    """Groups, simple attributes (name : value;) and complex ones (name (values);)."""
    tokens = [token for token in TOKEN.findall(text) if not token.startswith("/*") and token != "\\\n"]
    root = Group("root", [])
    stack = [root]
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token == "}":
            stack.pop()
            position += 1
            continue
        name = token
        following = tokens[position + 1] if position + 1 < len(tokens) else ""
        if following == ":":
            end = tokens.index(";", position + 2)
            stack[-1].attributes[name] = " ".join(tokens[position + 2:end]).strip('"')
            position = end + 1
        elif following == "(":
            end = tokens.index(")", position + 2)
            values = [value.strip('"') for value in tokens[position + 2:end] if value != ","]
            if end + 1 < len(tokens) and tokens[end + 1] == "{":
                group = Group(name, values)
                stack[-1].groups.append(group)
                stack.append(group)
                position = end + 2
            else:
                stack[-1].complex.setdefault(name, []).append(values)
                position = end + 2 if end + 1 < len(tokens) and tokens[end + 1] == ";" else end + 1
        else:
            position += 1
    return root


def numbers(values):
    return [float(number) for value in values for number in value.split(",") if number.strip()]


def model(text):
    library = parse_liberty(text).groups[0]
    templates = {}
    for group in library.groups:
        if group.kind == "lu_table_template":
            templates[group.names[0]] = [numbers(group.complex.get(f"index_{axis}", [[]])[0]) for axis in (1, 2)]
    cell = next(group for group in library.groups if group.kind == "cell")
    pins = {}
    members = [group for group in cell.groups if group.kind == "pin"]
    members += [pin for bus in cell.groups if bus.kind == "bus" for pin in bus.groups if pin.kind == "pin"]
    for pin in members:
        arcs = {}
        for timing in pin.groups:
            if timing.kind != "timing":
                continue
            key = (timing.attributes.get("related_pin", ""), timing.attributes.get("timing_type", "combinational"),
                   "early" if "sdf_cond" in timing.attributes else "late")
            tables = {}
            for table in timing.groups:
                if "values" in table.complex:
                    tables[table.kind] = (numbers(table.complex["values"][0]), templates.get(table.names[0], [[1], []]))
            arcs[key] = tables
        pins[pin.names[0]] = {"direction": pin.attributes.get("direction"),
                              "capacitance": float(pin.attributes.get("capacitance", "nan")),
                              "max_transition": float(pin.attributes.get("max_transition", "nan")),
                              "arcs": arcs}
    return float(cell.attributes["area"]), pins


GROUPS = [
    ("vertex stream inputs", r"vtx_(valid|data)"), ("vtx_ready", r"vtx_ready"),
    ("triangle stream inputs", r"tri_(valid|data)"), ("tri_ready", r"tri_ready"),
    ("result stream outputs", r"res_(valid|data)"), ("res_ready", r"res_ready"),
    ("APB inputs", r"apb_(psel|penable|pwrite|paddr|pwdata)"), ("APB outputs", r"apb_(prdata|pready|pslverr)"),
    ("scan inputs", r"scan_in"), ("scan outputs", r"scan_out"),
    ("test controls", r"test_mode|scan_en"), ("resets", r"rst_n|presetn"), ("clocks", r"clk|pclk"),
]

KINDS = {"setup_rising": "setup", "hold_rising": "hold", "rising_edge": "clock to output",
         "min_pulse_width": "pulse width", "minimum_period": "minimum period",
         "min_clock_tree_path": "insertion (min)", "max_clock_tree_path": "insertion (max)",
         "recovery_rising": "recovery", "removal_rising": "removal"}


def group_of(pin):
    base = pin.split("[")[0]
    for name, pattern in GROUPS:
        if re.fullmatch(pattern, base):
            return name
    return "other"


def interpolate(axis, value):
    """Segment of an index axis and the weight of its upper end, extrapolated at the ends."""
    if len(axis) < 2:
        return 0, 0.0
    segment = 0
    while segment < len(axis) - 2 and value > axis[segment + 1]:
        segment += 1
    return segment, (value - axis[segment]) / (axis[segment + 1] - axis[segment])


def lookup(values, index, first, second):
    """Value of a table at a point of its index, bilinear between the points."""
    axis_1, axis_2 = index
    columns = max(len(axis_2), 1)
    if len(values) != max(len(axis_1), 1) * columns:
        return None
    i, u = interpolate(axis_1, first)
    j, v = interpolate(axis_2, second)

    def entry(row, column):
        return values[min(row, max(len(axis_1) - 1, 0)) * columns + min(column, columns - 1)]
    return ((1 - u) * (1 - v) * entry(i, j) + u * (1 - v) * entry(i + 1, j)
            + (1 - u) * v * entry(i, j + 1) + u * v * entry(i + 1, j + 1))


def largest(old_values, old_index, new_values, new_index):
    """Signed change of the table entry that changed most, the new table read
    at the old table's index points where the two indices differ."""
    if old_index == new_index and len(old_values) == len(new_values):
        return max((new - old for old, new in zip(old_values, new_values)), key=abs, default=0.0)
    axis_1 = old_index[0] or [0.0]
    axis_2 = old_index[1] or [0.0]
    if len(old_values) != len(axis_1) * len(axis_2):
        return None
    changes = []
    for row, first in enumerate(axis_1):
        for column, second in enumerate(axis_2):
            new = lookup(new_values, new_index, first, second)
            if new is None:
                return None
            changes.append(new - old_values[row * len(axis_2) + column])
    return max(changes, key=abs)


def compare_corner(corner):
    old_area, old_pins = model(read_view(arguments.old, f"{arguments.design}_{corner}.lib"))
    new_area, new_pins = model(read_view(arguments.new, f"{arguments.design}_{corner}.lib"))
    print(f"liberty {corner}: area {old_area:.3f} -> {new_area:.3f} um2 ({new_area - old_area:+.3f})")
    for pin in sorted(set(old_pins) ^ set(new_pins)):
        print(f"liberty {corner}: pin {pin} only in the {'old' if pin in old_pins else 'new'} view")

    loads = {}
    changes = {}
    firsts = {}
    index_moves = []
    arc_sets = []
    for pin in sorted(set(old_pins) & set(new_pins)):
        old, new = old_pins[pin], new_pins[pin]
        group = group_of(pin)
        loads.setdefault(group, []).append((new["capacitance"] - old["capacitance"], pin, old["capacitance"], new["capacitance"]))
        if set(old["arcs"]) != set(new["arcs"]):
            arc_sets.append(pin)
        for key in set(old["arcs"]) & set(new["arcs"]):
            related, timing_type, timing_range = key
            kind = KINDS.get(timing_type, timing_type)
            if kind == "clock to output":
                kind = f"clock to output ({timing_range})"
            for table in set(old["arcs"][key]) & set(new["arcs"][key]):
                (old_values, old_index), (new_values, new_index) = old["arcs"][key][table], new["arcs"][key][table]
                if table.endswith("transition"):
                    label = f"{kind}, output transition"
                else:
                    label = kind
                change = largest(old_values, old_index, new_values, new_index)
                if change is None:
                    print(f"liberty {corner}: {pin} {label} {table}: a table that does not fit its index")
                    missing.append(f"{corner} {pin}")
                    continue
                if old_index != new_index:
                    index_moves.append(f"{pin} {table}")
                changes.setdefault((group, label, related), []).append((change, pin, table))
                firsts.setdefault((group, label, related), []).append((old_values[0], new_values[0]))
    if arc_sets:
        print(f"liberty {corner}: {len(arc_sets)} pins with other arcs: {', '.join(arc_sets[:8])}")
    if index_moves:
        print(f"liberty {corner}: {len(index_moves)} tables with another index, the new one read at the old index points")

    for group, _ in GROUPS + [("other", "")]:
        if group not in loads:
            continue
        entries = loads[group]
        worst = max(entries, key=lambda entry: abs(entry[0]))
        print(f"liberty {corner}: load {group}: {len(entries)} pins, change {min(e[0] for e in entries):+.4f} to "
              f"{max(e[0] for e in entries):+.4f} fF; largest {worst[1]} {worst[2]:.4f} -> {worst[3]:.4f} fF")
    for (group, label, related), entries in sorted(changes.items(), key=lambda item: ([g for g, _ in GROUPS + [("other", "")]].index(item[0][0]), item[0][1])):
        per_pin = {}
        for change, pin, table in entries:
            if pin not in per_pin or abs(change) > abs(per_pin[pin][0]):
                per_pin[pin] = (change, table)
        values = [value for value, _ in per_pin.values()]
        worst_pin = max(per_pin, key=lambda pin: abs(per_pin[pin][0]))
        # the bounding value at the first index point (ideal edges, least load):
        # the least for an early clock-to-output arc, the greatest for the others
        bound = min if "early" in label else max
        old_first = bound(old for old, _ in firsts[(group, label, related)])
        new_first = bound(new for _, new in firsts[(group, label, related)])
        print(f"liberty {corner}: arc {group}, {label} against {related or '-'}: {len(per_pin)} pins, largest change per pin "
              f"{min(values):+.2f} to {max(values):+.2f} ps (median {statistics.median(values):+.2f}); "
              f"largest {worst_pin} {per_pin[worst_pin][1]} {per_pin[worst_pin][0]:+.2f} ps; "
              f"{bound.__name__} at the first index point {old_first:.2f} -> {new_first:.2f} ps")


# LEF

def abstract(text):
    size = None
    pins = {}
    obstructions = []
    section = None
    layer = None
    pin = None
    for line in text.splitlines():
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            section, pin = "pin", words[1]
            pins[pin] = []
        elif words[0] == "OBS":
            section = "obs"
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT" and section == "pin":
            pins[pin].append((layer, tuple(words[1:5])))
        elif words[0] == "RECT" and section == "obs":
            obstructions.append((layer, tuple(words[1:5])))
        elif words[0] in ("DIRECTION", "USE") and section == "pin":
            pins[pin].append((words[0], words[1]))
    return size, pins, obstructions


old_lef = read_view(arguments.old, f"{arguments.design}.lef")
new_lef = read_view(arguments.new, f"{arguments.design}.lef")
old_size, old_lef_pins, old_obstructions = abstract(old_lef)
new_size, new_lef_pins, new_obstructions = abstract(new_lef)
print(f"lef: size {old_size} -> {new_size}")
moved = [pin for pin in set(old_lef_pins) & set(new_lef_pins) if old_lef_pins[pin] != new_lef_pins[pin]]
print(f"lef: {len(old_lef_pins)} -> {len(new_lef_pins)} pins; {len(set(old_lef_pins) ^ set(new_lef_pins))} only in one; "
      f"{len(moved)} with other shapes, layers, direction or use{': ' + ', '.join(sorted(moved)[:8]) if moved else ''}")
print(f"lef: {len(old_obstructions)} -> {len(new_obstructions)} obstruction rectangles, "
      f"{'the same' if sorted(old_obstructions) == sorted(new_obstructions) else 'different'}")
old_lines, new_lines = old_lef.splitlines(), new_lef.splitlines()
differing = [number + 1 for number, (a, b) in enumerate(zip(old_lines, new_lines)) if a != b]
print(f"lef: {len(old_lines)} -> {len(new_lines)} lines, {len(differing)} differ in place"
      f"{' (lines ' + ', '.join(map(str, differing[:8])) + ')' if differing else ''}")

for corner in arguments.corners.split(","):
    compare_corner(corner)

if missing:
    print(f"compare_views: FAIL, tables not compared: {', '.join(missing)}")
    sys.exit(1)
