import argparse
import fnmatch
import re
import sys

# the group as the specification lists it, west to east in its run of sites
GROUP = [
    ("tielo_1", "TIELOx1"),
    ("tiehi_1", "TIEHIx1"),
    ("inv2_1", "INVx2"),
    ("inv2_2", "INVx2"),
    ("buf4_1", "BUFx4"),
    ("nand2_1", "NAND2x1"),
    ("nand2_2", "NAND2x1"),
    ("nor2_1", "NOR2x1"),
    ("nor2_2", "NOR2x1"),
    ("and2_1", "AND2x2"),
    ("or2_1", "OR2x2"),
    ("xor2_1", "XOR2x1"),
    ("aoi21_1", "AOI21x1"),
    ("oai21_1", "OAI21x1"),
    ("ao22_1", "AO22x1"),
    ("sdfh_1", "SDFHx1"),
]
FLAVOUR = "_ASAP7_75t_L"
TIE_KIND = "tielo_1"
TIE_PIN = "L"
FLOP_KIND = "sdfh_1"
FLOP_TIED_PINS = ("D", "SE", "SI")
SPARE_NAME = re.compile(r"^spare_([rb]\d+_c\d+)_([a-z]+\d*_\d+)$")
TIE_NET = "spare_{}_tie_low"

# DEF orientations, and the database's names for them in a spare list
TURNS = {
    "N": lambda x, y: (x, y),
    "W": lambda x, y: (-y, x),
    "S": lambda x, y: (-x, -y),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}
DATABASE_ORIENTS = {"R0": "N", "R90": "W", "R180": "S", "R270": "E", "MY": "FN", "MX": "FS", "MXR90": "FW", "MYR90": "FE"}


class ReadError(Exception):
    pass


class Master:
    def __init__(self, name):
        self.name = name
        self.kind = None
        self.width = None
        self.height = None
        self.pins = {}      # pin: [direction, use, rects]


def parse_lefs(paths):
    masters = {}
    sites = {}
    for path in paths:
        try:
            handle = open(path)
        except OSError as error:
            raise ReadError(f"{path}: {error.strerror}")
        master = None
        pin = None
        site = None
        skip_until = None
        with handle:
            for number, line in enumerate(handle, 1):
                words = line.replace(";", " ; ").split()
                if not words or words[0].startswith("#"):
                    continue
                if skip_until:
                    if words[:len(skip_until)] == skip_until:
                        skip_until = None
                    continue
                head = words[0]
                if head == "PROPERTYDEFINITIONS":
                    skip_until = ["END", "PROPERTYDEFINITIONS"]
                elif site is not None:
                    if head == "SIZE":
                        sites[site] = (float(words[1]), float(words[3]))
                    elif head == "END":
                        site = None
                elif head == "SITE" and master is None:
                    site = words[1]
                elif head == "MACRO":
                    master = Master(words[1])
                    masters[master.name] = master
                elif master is None:
                    continue
                elif pin is not None:
                    if head == "DIRECTION":
                        master.pins[pin][0] = words[1].lower()
                    elif head == "USE":
                        master.pins[pin][1] = words[1].lower()
                    elif head == "RECT":
                        values = [float(word) for word in words[1:] if re.fullmatch(r"-?[\d.]+", word)]
                        if len(values) < 4:
                            raise ReadError(f"{path}:{number}: RECT not understood")
                        master.pins[pin][2].append(values[-4:])
                    elif head == "END" and len(words) > 1 and words[1] == pin:
                        pin = None
                elif head == "PIN":
                    pin = words[1]
                    master.pins[pin] = [None, "signal", []]
                elif head == "OBS":
                    skip_until = ["END"]
                elif head == "CLASS":
                    master.kind = " ".join(word for word in words[1:] if word != ";")
                elif head == "SIZE":
                    master.width, master.height = float(words[1]), float(words[3])
                elif head == "END" and len(words) > 1 and words[1] == master.name:
                    master = None
    return masters, sites


class Layout:
    def __init__(self):
        self.units = None
        self.die = None
        self.rows = []          # (name, site, x, y, orient, count, step)
        self.components = {}    # name: (master, status, x, y, orient)
        self.ports = {}         # name: (direction, special, [(x, y)])
        self.nets = {}          # name: [(owner, pin)], owner PIN for a port
        self.blockages = []     # (kind, rect)


def parse_def(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise ReadError(f"{path}: {error.strerror}")
    layout = Layout()
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    if not units:
        raise ReadError(f"{path}: no UNITS DISTANCE MICRONS statement")
    layout.units = int(units.group(1))
    die = re.search(r"^\s*DIEAREA\s+([^;]*);", text, re.M)
    if not die:
        raise ReadError(f"{path}: no DIEAREA statement")
    points = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die.group(1))]
    if len(points) < 2:
        raise ReadError(f"{path}: DIEAREA not understood")
    layout.die = (min(p[0] for p in points), min(p[1] for p in points), max(p[0] for p in points), max(p[1] for p in points))
    for line in re.findall(r"^\s*ROW\s[^;]*;", text, re.M):
        match = re.match(r"\s*ROW\s+(\S+)\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+(\w+)\s+DO\s+(\d+)\s+BY\s+1\s+STEP\s+(\d+)\s+\d+\s*;", line)
        if not match:
            raise ReadError(f"{path}: row not understood (only horizontal rows are read): {line.strip()[:80]}")
        name, site, x, y, orient, count, step = match.groups()
        layout.rows.append((name, site, int(x), int(y), orient, int(count), int(step)))
    if not layout.rows:
        raise ReadError(f"{path}: no ROW statement")

    def section(name, needed=True):
        match = re.search(rf"^\s*{name}\s+\d+\s*;(.*?)^\s*END\s+{name}\b", text, re.M | re.S)
        if not match:
            if needed:
                raise ReadError(f"{path}: no {name} section")
            return []
        return [entry.strip() for entry in match.group(1).split(";") if entry.strip()]

    def unescape(name):
        return name.replace("\\", "")

    for entry in section("COMPONENTS"):
        match = re.match(r"-\s+(\S+)\s+(\S+)(.*)$", entry, re.S)
        if not match:
            raise ReadError(f"{path}: component not understood: {entry[:80]}")
        name, master, rest = match.groups()
        place = re.search(r"\+\s*(PLACED|FIXED|COVER)\b\s*(?:\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+))?", rest)
        if place is None:
            layout.components[unescape(name)] = (master, "UNPLACED", None, None, None)
            continue
        status, x, y, orient = place.groups()
        if orient not in TURNS:
            raise ReadError(f"{path}: placement of component {name} not understood: {entry[:80]}")
        layout.components[unescape(name)] = (master, status, int(x), int(y), orient)
    for entry in section("PINS"):
        match = re.match(r"-\s+(\S+)", entry)
        if not match:
            raise ReadError(f"{path}: pin not understood: {entry[:80]}")
        direction = re.search(r"\+\s*DIRECTION\s+(\w+)", entry)
        use = re.search(r"\+\s*USE\s+(\w+)", entry)
        special = bool(re.search(r"\+\s*SPECIAL\b", entry)) or (use is not None and use.group(1) in ("POWER", "GROUND"))
        places = [(int(x), int(y)) for x, y in re.findall(r"\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)]
        layout.ports[unescape(match.group(1))] = (direction.group(1).lower() if direction else None, special, places)
    for entry in section("NETS"):
        match = re.match(r"-\s+(\S+)(.*)$", entry, re.S)
        if not match:
            raise ReadError(f"{path}: net not understood: {entry[:80]}")
        net = unescape(match.group(1))
        connections = re.split(r"\s\+\s", " " + match.group(2) + " ", maxsplit=1)[0]
        pins = []
        for owner, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", connections):
            owner, pin = unescape(owner), unescape(pin)
            if owner != "PIN" and owner not in layout.components:
                raise ReadError(f"{path}: net {net} names the unknown component {owner}")
            pins.append((owner, pin))
        layout.nets[net] = pins
    for entry in section("BLOCKAGES", needed=False):
        if not re.match(r"-\s+PLACEMENT\b", entry):
            continue
        kind = "soft" if re.search(r"\+\s*SOFT\b", entry) else "partial" if re.search(r"\+\s*PARTIAL\b", entry) else "hard"
        rects = re.findall(r"RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        for polygon in re.findall(r"POLYGON((?:\s*\(\s*-?\d+\s+-?\d+\s*\))+)", entry):
            corners = [(int(x), int(y)) for x, y in re.findall(r"(-?\d+)\s+(-?\d+)", polygon)]
            rects.append((min(c[0] for c in corners), min(c[1] for c in corners), max(c[0] for c in corners), max(c[1] for c in corners)))
        if not rects:
            raise ReadError(f"{path}: placement blockage not understood: {entry[:80]}")
        for rect in rects:
            x0, y0, x1, y1 = (int(value) for value in rect)
            layout.blockages.append((kind, (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))))
    return layout


def placed_box(layout, masters, name):
    """Bounding box of a placed component in database units."""
    master_name, status, x, y, orient = layout.components[name]
    master = masters[master_name]
    width = round(master.width * layout.units)
    height = round(master.height * layout.units)
    if orient in ("W", "E", "FW", "FE"):
        width, height = height, width
    return (x, y, x + width, y + height)


def to_layout(layout, masters, name, rect):
    """A rectangle of a master's LEF frame in the layout, by the component's orientation."""
    master_name, status, x, y, orient = layout.components[name]
    master = masters[master_name]
    turn = TURNS[orient]
    corners = [turn(cx, cy) for cx in (0.0, master.width) for cy in (0.0, master.height)]
    shift_x = min(c[0] for c in corners)
    shift_y = min(c[1] for c in corners)
    points = [turn(rect[0], rect[1]), turn(rect[2], rect[3])]
    xs = [round((p[0] - shift_x) * layout.units) + x for p in points]
    ys = [round((p[1] - shift_y) * layout.units) + y for p in points]
    return (min(xs), min(ys), max(xs), max(ys))


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def um(value, units):
    return f"{value / units:.3f}"


def read_used_list(path):
    used = {}
    try:
        handle = open(path)
    except OSError as error:
        raise ReadError(f"{path}: {error.strerror}")
    with handle:
        for number, line in enumerate(handle, 1):
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) < 3 or not SPARE_NAME.match(fields[1]):
                raise ReadError(f"{path}:{number}: not a used spare line (patch cell, spare, master, box)")
            if fields[1] in used:
                raise ReadError(f"{path}:{number}: {fields[1]} listed twice")
            used[fields[1]] = (fields[0], fields[2])
    return used


def read_spare_list(path):
    spares = {}
    try:
        handle = open(path)
    except OSError as error:
        raise ReadError(f"{path}: {error.strerror}")
    with handle:
        for number, line in enumerate(handle, 1):
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) < 5 or not re.fullmatch(r"-?\d+", fields[2]) or not re.fullmatch(r"-?\d+", fields[3]):
                raise ReadError(f"{path}:{number}: not a spare line (name, master, x, y, orientation)")
            orient = DATABASE_ORIENTS.get(fields[4], fields[4])
            spares[fields[0]] = (fields[1], int(fields[2]), int(fields[3]), orient)
    return spares


parser = argparse.ArgumentParser(description="spare-cell figures of a layout's DEF")
parser.add_argument("def_file", metavar="DEF")
parser.add_argument("--lef", action="append", default=[], help="LEF of the cells or macros; give every one that the DEF uses")
parser.add_argument("--groups", type=int, default=48, help="number of groups")
parser.add_argument("--reach", type=float, default=20.0, help="largest distance in um from a standard cell or placeable site to a group centre")
parser.add_argument("--halo", type=float, default=2.0, help="macro halo in um")
parser.add_argument("--pin-strip", type=float, default=5.0, help="depth in um of the keep-out in front of a macro's pin edge, from the macro edge")
parser.add_argument("--edge-band", type=float, default=5.0, help="depth in um of the keep-out inside a core edge that holds block pins")
parser.add_argument("--floorplan", action="store_true", help="standard cells are not placed yet: the distance is judged on the placeable sites alone")
parser.add_argument("--global-placement", action="store_true",
                    help="standard cells are where global placement put them, not yet legal: cells over a spare run or inside a macro or its halo are counted and not judged")
parser.add_argument("--clock", action="store_true", help="judge each spare flop's clock")
parser.add_argument("--clock-port", default="clk")
parser.add_argument("--unit-gate", default="*u_unit_gate*", help="instance-name pattern of the unit clock gates")
parser.add_argument("--write-tsv", metavar="FILE", help="write every spare: name, master, x, y (database units), orientation, group")
parser.add_argument("--against", metavar="FILE", help="spare list of an earlier stage; any change in number, master or place fails")
parser.add_argument("--used", metavar="FILE",
                    help="the spares that a change after release puts to use (patch cell, spare, master, box in um), which the tie rule leaves out")
parser.add_argument("--start", metavar="DEF", help="the layout that the change starts from; every spare that --used does not list keeps its nets")
parser.add_argument("--trunk-sink", action="append", default=[], metavar="PATTERN",
                    help="a used spare flop may take its clock from an ungated net of the clock port that clocks a flop of each pattern")
arguments = parser.parse_args()


def stop(reason):
    print(f"spare_figures: FAIL, {reason}")
    sys.exit(2)


if not arguments.lef:
    stop("no --lef given")
try:
    for path in arguments.lef:
        print(f"spare_figures: read {path}")
    masters, sites = parse_lefs(arguments.lef)
    print(f"spare_figures: read {arguments.def_file}")
    layout = parse_def(arguments.def_file)
    against = None
    if arguments.against:
        print(f"spare_figures: read {arguments.against}")
        against = read_spare_list(arguments.against)
    used = {}
    if arguments.used:
        print(f"spare_figures: read {arguments.used}")
        used = read_used_list(arguments.used)
    start_layout = None
    if arguments.start:
        print(f"spare_figures: read {arguments.start}")
        start_layout = parse_def(arguments.start)
except ReadError as error:
    stop(f"cannot read {error}")
except (ValueError, IndexError, UnicodeDecodeError) as error:
    stop(f"cannot parse the input: {error}")

units = layout.units
for name, (master, status, x, y, orient) in layout.components.items():
    if master not in masters or masters[master].width is None:
        stop(f"cannot read the layout: {name} is of {master}, which no LEF given describes with a size")
for row in layout.rows:
    if row[1] not in sites:
        stop(f"cannot read the layout: row {row[0]} is of the site {row[1]}, which no LEF given describes")
row_height = round(sites[layout.rows[0][1]][1] * units)
site_width = round(sites[layout.rows[0][1]][0] * units)

results = []    # (figure, passed, text, details)


def result(figure, passed, text, details=()):
    results.append((figure, passed, text, list(details)))


def pins_of(net):
    return layout.nets.get(net, [])


instance_pins = {}
for net, pins in layout.nets.items():
    for owner, pin in pins:
        if owner != "PIN":
            instance_pins.setdefault(owner, {})[pin] = net

# spares by group
groups = {}
odd_names = []
for name, (master, status, x, y, orient) in layout.components.items():
    if not name.startswith("spare_"):
        continue
    match = SPARE_NAME.match(name)
    if not match:
        odd_names.append(name)
        continue
    groups.setdefault(match.group(1), {})[match.group(2)] = name
spares = sorted(name for cells in groups.values() for name in cells.values())
grid_groups = sum(1 for group in groups if group.startswith("r"))
result("groups", len(groups) == arguments.groups,
       f"{len(groups)} groups ({grid_groups} on the grid, {len(groups) - grid_groups} in the band), {len(spares)} cells, expected {arguments.groups}")

# the mix of each group
expected = {kind: cell + FLAVOUR for kind, cell in GROUP}
mix_faults = [f"{name}: not a spare cell name (spare_<group>_<kind>_<n>)" for name in odd_names]
for group, cells in sorted(groups.items()):
    missing = [kind for kind in expected if kind not in cells]
    extra = [kind for kind in cells if kind not in expected]
    wrong = [f"{cells[kind]} is {layout.components[cells[kind]][0]}, expected {expected[kind]}"
             for kind in expected if kind in cells and layout.components[cells[kind]][0] != expected[kind]]
    if missing:
        mix_faults.append(f"group {group}: {len(cells)} cells, {', '.join(missing)} missing")
    if extra:
        mix_faults.append(f"group {group}: {', '.join(extra)} not of the group")
    mix_faults.extend(f"group {group}: {text}" for text in wrong)
mixed = {text.split(":")[0] for text in mix_faults if text.startswith("group ")}
result("mix", not mix_faults,
       f"{len(groups) - len(mixed)} of {len(groups)} groups hold the {len(GROUP)} cells of the group, each of its master", mix_faults)

# each group one run of abutting sites in one row, west to east in the listed order
rows_by_y = {}
for row in layout.rows:
    rows_by_y.setdefault(row[3], []).append(row)
by_y = {}
for name, (master, status, x, y, orient) in layout.components.items():
    if status != "UNPLACED" and not name.startswith("spare_"):
        by_y.setdefault(y, []).append(name)
macros = sorted(name for name, component in layout.components.items() if masters[component[0]].kind == "BLOCK")
tallest = max(round(masters[component[0]].height * units) for name, component in layout.components.items() if name not in macros)
order = [kind for kind, _ in GROUP]
group_width = sum(round(masters[cell + FLAVOUR].width * units) for _, cell in GROUP if cell + FLAVOUR in masters)
centres = {}
run_faults = []
run_overlaps = {}
for group, cells in sorted(groups.items()):
    placed = [name for name in cells.values() if layout.components[name][1] != "UNPLACED"]
    if len(placed) != len(cells):
        run_faults.append(f"group {group}: {len(cells) - len(placed)} cells not placed")
        continue
    boxes = {name: placed_box(layout, masters, name) for name in placed}
    west = min(box[0] for box in boxes.values())
    east = max(box[2] for box in boxes.values())
    south = min(box[1] for box in boxes.values())
    north = max(box[3] for box in boxes.values())
    centres[group] = ((west + east) / 2, (south + north) / 2)
    ys = {layout.components[name][3] for name in placed}
    orients = {layout.components[name][4] for name in placed}
    if len(ys) != 1:
        run_faults.append(f"group {group}: cells on {len(ys)} rows")
        continue
    y = ys.pop()
    row = next((r for r in rows_by_y.get(y, []) if r[2] <= west and east <= r[2] + r[5] * r[6]), None)
    if row is None:
        run_faults.append(f"group {group}: x {um(west, units)} to {um(east, units)} at y {um(y, units)} is on no row")
        continue
    faults = []
    off_site = [name for name in placed if (layout.components[name][2] - row[2]) % row[6]]
    if off_site:
        faults.append(f"{len(off_site)} cells off the site grid of {row[0]}")
    if orients != {row[4]}:
        faults.append(f"orientations {sorted(orients)} on row {row[0]} of {row[4]}")
    west_to_east = sorted(placed, key=lambda name: layout.components[name][2])
    kinds = [SPARE_NAME.match(name).group(2) for name in west_to_east]
    if kinds != [kind for kind in order if kind in cells]:
        faults.append(f"order west to east {' '.join(kinds)}")
    gaps = [f"{a} to {b}" for a, b in zip(west_to_east, west_to_east[1:]) if boxes[a][2] != boxes[b][0]]
    if gaps:
        faults.append(f"not abutting: {', '.join(gaps[:3])}")
    if east - west != group_width:
        faults.append(f"run of {(east - west) / site_width:g} sites, expected {group_width / site_width:g}")
    run = (west, y, east, y + row_height)
    intruders = [name for y_other in by_y if y - tallest < y_other < y + row_height
                 for name in by_y[y_other] if name not in macros and overlap(run, placed_box(layout, masters, name))]
    if arguments.global_placement and intruders:
        run_overlaps[group] = len(intruders)
        intruders = []
    intruders += [name for name in macros if layout.components[name][1] != "UNPLACED" and overlap(run, placed_box(layout, masters, name))]
    if intruders:
        faults.append(f"overlapped by {', '.join(sorted(set(intruders))[:3])}")
    if faults:
        run_faults.append(f"group {group}: {'; '.join(faults)}")
overlap_note = ""
if arguments.global_placement:
    overlap_note = (f" or macro; {sum(run_overlaps.values())} globally placed cells over {len(run_overlaps)} runs, "
                    f"which legalization moves, not judged")
result("runs", not run_faults and len(centres) == len(groups),
       f"{len(groups) - len(run_faults)} of {len(groups)} groups one run of {group_width / site_width:g} abutting sites in one row, "
       f"cells west to east in the listed order, on the row's site grid and orientation, overlapped by no other cell{overlap_note}", run_faults)

# spares fixed; the database's FIRM and LOCKED are both written as FIXED
loose = [f"{name} is {layout.components[name][1]}" for name in spares if layout.components[name][1] != "FIXED"]
result("fixed", not loose, f"{len(spares) - len(loose)} of {len(spares)} spares FIXED", loose)

# keep-outs, from the DEF and the LEFs
halo = round(arguments.halo * units)
strip = round(arguments.pin_strip * units)
band = round(arguments.edge_band * units)
keep_outs = []
for name in macros:
    if layout.components[name][1] == "UNPLACED":
        stop(f"cannot judge the keep-outs: the macro {name} is not placed")
    x0, y0, x1, y1 = placed_box(layout, masters, name)
    keep_outs.append((f"{name} with its halo", (x0 - halo, y0 - halo, x1 + halo, y1 + halo)))
    edges = set()
    for pin, (direction, use, rects) in masters[layout.components[name][0]].pins.items():
        if use in ("power", "ground"):
            continue
        for rect in rects:
            px0, py0, px1, py1 = to_layout(layout, masters, name, rect)
            gaps = {"west": px0 - x0, "east": x1 - px1, "south": py0 - y0, "north": y1 - py1}
            edges.add(min(gaps, key=gaps.get))
    strips = {
        "west": (x0 - strip, y0 - halo, x0, y1 + halo),
        "east": (x1, y0 - halo, x1 + strip, y1 + halo),
        "south": (x0 - halo, y0 - strip, x1 + halo, y0),
        "north": (x0 - halo, y1, x1 + halo, y1 + strip),
    }
    for edge in sorted(edges):
        keep_outs.append((f"the strip in front of {name}'s {edge} pin edge", strips[edge]))
for kind, rect in layout.blockages:
    keep_outs.append((f"the {kind} placement blockage ({um(rect[0], units)}, {um(rect[1], units)}) to ({um(rect[2], units)}, {um(rect[3], units)})", rect))
core = (min(r[2] for r in layout.rows), min(r[3] for r in layout.rows),
        max(r[2] + r[5] * r[6] for r in layout.rows), max(r[3] for r in layout.rows) + row_height)
pin_edges = {}
for port, (direction, special, places) in layout.ports.items():
    if special:
        continue
    if not places:
        stop(f"cannot judge the keep-outs: the block pin {port} is not placed")
    x, y = places[0]
    gaps = {"west": x - layout.die[0], "east": layout.die[2] - x, "south": y - layout.die[1], "north": layout.die[3] - y}
    edge = min(gaps, key=gaps.get)
    pin_edges[edge] = pin_edges.get(edge, 0) + 1
bands = {
    "west": (core[0], core[1], core[0] + band, core[3]),
    "east": (core[2] - band, core[1], core[2], core[3]),
    "south": (core[0], core[1], core[2], core[1] + band),
    "north": (core[0], core[3] - band, core[2], core[3]),
}
for edge in sorted(pin_edges):
    keep_outs.append((f"the band inside the {edge} core edge ({pin_edges[edge]} block pins)", bands[edge]))
inside = []
for name in spares:
    if layout.components[name][1] == "UNPLACED":
        continue
    box = placed_box(layout, masters, name)
    inside.extend(f"{name} in {text}" for text, rect in keep_outs if overlap(box, rect))
strip_count = sum(1 for text, _ in keep_outs if text.startswith("the strip"))
result("keep-outs", not inside,
       f"{len(inside)} spares in a keep-out (macros with their {arguments.halo:g} um halos: {len(macros)}; strips of "
       f"{arguments.pin_strip:g} um in front of a pin edge: {strip_count}; placement blockages: {len(layout.blockages)}; "
       f"bands of {arguments.edge_band:g} um inside the core edges with block pins: {', '.join(sorted(pin_edges)) or 'none'})", inside)


def nearest(x, y):
    best = None
    for group, (cx, cy) in centres.items():
        distance = ((x - cx) ** 2 + (y - cy) ** 2) ** 0.5
        if best is None or distance < best[0]:
            best = (distance, group)
    return best


reach = arguments.reach * units

# standard cells: every core cell but fill, decap and taps
standard = [name for name, component in layout.components.items()
            if not name.startswith("spare_") and (masters[component[0]].kind or "").split()[:1] == ["CORE"]
            and masters[component[0]].kind not in ("CORE SPACER", "CORE WELLTAP")]
unplaced = [name for name in standard if layout.components[name][1] == "UNPLACED"]
if not centres:
    result("distance", False, "no group placed, so no distance can be measured")
elif arguments.floorplan:
    result("distance", True, f"not judged at the floorplan: {len(standard) - len(unplaced)} of {len(standard)} standard cells placed; the sites below are judged")
elif unplaced:
    result("distance", False, f"{len(unplaced)} of {len(standard)} standard cells not placed, such as {unplaced[0]}")
elif not standard:
    result("distance", False, "no standard cell in the layout")
else:
    worst = None
    covered = [rect for text, rect in keep_outs if text.endswith("with its halo")]
    left_out = 0
    for name in standard:
        x0, y0, x1, y1 = placed_box(layout, masters, name)
        x, y = (x0 + x1) / 2, (y0 + y1) / 2
        if arguments.global_placement and any(rect[0] <= x <= rect[2] and rect[1] <= y <= rect[3] for rect in covered):
            left_out += 1
            continue
        distance, group = nearest(x, y)
        if worst is None or distance > worst[0]:
            worst = (distance, group, name)
    if worst is None:
        stop("cannot measure the distance: every standard cell lies inside a macro or its halo")
    distance, group, name = worst
    master, status, x, y, orient = layout.components[name]
    note = f", {left_out} globally placed cells inside a macro or its halo not judged" if arguments.global_placement else ""
    result("distance", distance <= reach,
           f"{len(standard) - left_out} standard cells (fill, decap, taps and spares left out{note}): largest distance {distance / units:.2f} um "
           f"from the cell's centre, {name} ({master} at {um(x, units)}, {um(y, units)}) to group {group}, at most {arguments.reach:g} um")

# Placeable sites: row sites outside the macros and their halos. Along a row
# the squared distance to the nearest centre is x^2 plus the lower envelope of
# one line a centre, so its largest value lies at a segment end or at a site
# beside a corner of the envelope.
if centres:
    blocked = [rect for text, rect in keep_outs if text.endswith("with its halo")]
    worst = None
    sites_counted = 0
    for name, site, x, y, orient, count, step in layout.rows:
        middle_y = y + row_height / 2
        segments = [(x, x + count * step)]
        for rect in blocked:
            if rect[1] < y + row_height and y < rect[3]:
                segments = [piece for a, b in segments
                            for piece in ((a, min(b, rect[0])), (max(a, rect[2]), b)) if piece[1] - piece[0] >= step]
        lines = {}
        for group, (cx, cy) in centres.items():
            slope = -2 * cx
            offset = cx * cx + (middle_y - cy) ** 2
            if slope not in lines or offset < lines[slope][0]:
                lines[slope] = (offset, group)
        for a, b in segments:
            first = a + ((x - a) % step)
            last = first + ((b - first) // step - 1) * step
            if last < first:
                continue
            sites_counted += (last - first) // step + 1
            candidates = {first + step / 2, last + step / 2}
            position = first + step / 2
            active = min(lines, key=lambda m: (m * position + lines[m][0], m))
            while True:
                crossings = [((lines[m][0] - lines[active][0]) / (active - m), m) for m in lines if m < active]
                crossings = [(at, m) for at, m in crossings if at > position]
                if not crossings:
                    break
                at, successor = min(crossings, key=lambda item: (item[0], item[1]))
                if at > last + step / 2:
                    break
                below = first + ((at - first - step / 2) // step) * step + step / 2
                for site_x in (below, below + step):
                    if first + step / 2 <= site_x <= last + step / 2:
                        candidates.add(site_x)
                position, active = at, successor
            for site_x in candidates:
                distance, group = nearest(site_x, middle_y)
                if worst is None or distance > worst[0]:
                    worst = (distance, group, site_x, middle_y, name)
    if worst is None:
        stop("cannot measure the distance: no row site lies outside the macros and halos")
    distance, group, site_x, site_y, row_name = worst
    result("sites", distance <= reach,
           f"{sites_counted} placeable sites (rows outside the macros and halos): largest distance {distance / units:.2f} um, "
           f"the site at {site_x / units:.3f}, {site_y / units:.3f} ({row_name}) to group {group}, at most {arguments.reach:g} um")
else:
    result("sites", False, "no group placed, so no distance can be measured")


# the pins of a spare that its group's tie net holds, and its outputs
def spare_pins(name, kind):
    tied = []
    outputs = []
    for pin, (direction, use, rects) in masters[layout.components[name][0]].pins.items():
        if use in ("power", "ground"):
            continue
        if kind == TIE_KIND:
            if pin == TIE_PIN:
                tied.append(pin)
        elif kind == FLOP_KIND:
            if pin in FLOP_TIED_PINS:
                tied.append(pin)
            elif direction == "output":
                outputs.append(pin)
        elif direction == "input":
            tied.append(pin)
        elif direction == "output":
            outputs.append(pin)
    return tied, outputs


def group_of(name):
    return SPARE_NAME.match(name).group(1)


# Spares put to use by a change after release: each must be listed, with its
# master, and each listed one must be off its tie or drive a load.
if arguments.used is not None:
    use_faults = []
    for name, (cell, master) in sorted(used.items()):
        if name not in layout.components:
            use_faults.append(f"{name}, listed for {cell}, is not in the layout")
        elif layout.components[name][0] != master:
            use_faults.append(f"{name}, listed as {master} for {cell}, is {layout.components[name][0]}")
    in_use = {}
    for group, cells in sorted(groups.items()):
        for kind, name in cells.items():
            if kind == TIE_KIND:
                continue
            tied, outputs = spare_pins(name, kind)
            off = [f"{pin} on {instance_pins.get(name, {}).get(pin) or 'nothing'}" for pin in tied
                   if instance_pins.get(name, {}).get(pin) != TIE_NET.format(group)]
            driving = [f"{pin} drives {instance_pins[name][pin]}" for pin in outputs
                       if instance_pins.get(name, {}).get(pin) and len(pins_of(instance_pins[name][pin])) > 1]
            if off or driving:
                in_use[name] = off + driving
    for name in sorted(set(in_use) - set(used)):
        use_faults.append(f"{name} in use ({', '.join(in_use[name][:3])}), but the change does not list it")
    for name in sorted(set(used) - set(in_use)):
        if name in layout.components:
            use_faults.append(f"{name}, listed for {used[name][0]}, is still free")
    named = []
    for name in sorted(set(used) & set(in_use)):
        master, status, x, y, orient = layout.components[name]
        named.append(f"{name} ({master}) of group {group_of(name)} at {um(x, units)}, {um(y, units)} um "
                     f"for {used[name][0]}: {', '.join(in_use[name])}")
    result("used", not use_faults,
           f"{len(set(used) & set(in_use))} spares put to use, as the change lists them in {arguments.used}; "
           f"{len(spares) - len(in_use)} free", use_faults + named)

# ties: every gate input and the flop's D, SE and SI on the group's tie net,
# which the group's TIELO drives and which reaches nothing else; outputs open.
# A spare that the change uses may keep inputs on its tie net.
tie_faults = []
for group, cells in sorted(groups.items()):
    net = TIE_NET.format(group)
    wanted = set()
    outputs = []
    for kind, name in cells.items():
        if name in used:
            continue
        tied, pins = spare_pins(name, kind)
        wanted.update((name, pin) for pin in tied)
        outputs.extend((name, pin) for pin in pins)
    if net not in layout.nets:
        tie_faults.append(f"group {group}: no net {net}")
        continue
    present = set(pins_of(net))
    for name, pin in sorted(wanted - present):
        elsewhere = instance_pins.get(name, {}).get(pin)
        tie_faults.append(f"{name} {pin} not on {net} ({'on ' + elsewhere if elsewhere else 'open'})")
    for owner, pin in sorted(present - wanted):
        if owner in used and group_of(owner) == group and pin in spare_pins(owner, SPARE_NAME.match(owner).group(2))[0]:
            continue
        tie_faults.append(f"{net} reaches {'port ' + pin if owner == 'PIN' else owner + ' ' + pin}, which is not a tied pin of its group")
    for name, pin in outputs:
        output_net = instance_pins.get(name, {}).get(pin)
        if output_net is not None and len(pins_of(output_net)) > 1:
            loads = [f"{owner} {other}" for owner, other in pins_of(output_net) if (owner, other) != (name, pin)]
            tie_faults.append(f"{name} {pin} drives {output_net} ({', '.join(loads[:2])})")
stray_ties = sorted(net for net in layout.nets if re.fullmatch(r"spare_.*_tie_low", net) and net[6:-8] not in groups)
tie_faults.extend(f"{net} belongs to no group" for net in stray_ties)
result("ties", not tie_faults,
       f"{len(groups)} tie nets: every gate input and the flop's {', '.join(FLOP_TIED_PINS)} on the group's tie net, "
       f"driven by its TIELO and reaching nothing else; {len(tie_faults)} faults; gate, TIEHI and flop outputs open"
       + (f"; the {len(used)} used spares left out" if used else ""), tie_faults)

# each spare flop's clock: back through buffers, inverters and clock gates to
# the clock port, under at least one unit gate
flops = [cells[FLOP_KIND] for group, cells in sorted(groups.items()) if FLOP_KIND in cells]
drivers = {}
for net, pins in layout.nets.items():
    for owner, pin in pins:
        if owner == "PIN":
            if layout.ports.get(pin, (None,))[0] == "input":
                drivers[net] = ("PIN", pin)
        elif masters[layout.components[owner][0]].pins.get(pin, [None])[0] == "output":
            drivers[net] = (owner, pin)
connected = [flop for flop in flops if instance_pins.get(flop, {}).get("CLK")]
if not arguments.clock:
    result("clock", True, f"not judged (no --clock): {len(connected)} of {len(flops)} spare flops have CLK on a net")
else:
    clock_faults = []
    under = {}
    trunk = []
    for flop in flops:
        net = instance_pins.get(flop, {}).get("CLK")
        if net is None:
            clock_faults.append(f"{flop} CLK open")
            continue
        start = net
        gates = []
        fault = None
        for _ in range(200):
            driver = drivers.get(net)
            if driver is None:
                fault = f"{flop} CLK on {start}, which reaches the undriven net {net}"
                break
            owner, pin = driver
            if owner == "PIN":
                if pin != arguments.clock_port:
                    fault = f"{flop} CLK on {start}, which comes from the port {pin}"
                break
            master = layout.components[owner][0]
            if master.startswith("ICG"):
                gates.append(owner)
                net = instance_pins.get(owner, {}).get("CLK")
            elif re.match(r"^(BUF|INV|HB)", master):
                inputs = [p for p, info in masters[master].pins.items() if info[0] == "input"]
                net = instance_pins.get(owner, {}).get(inputs[0]) if len(inputs) == 1 else None
            else:
                fault = f"{flop} CLK on {start}, driven through {owner} ({master}), which is no buffer, inverter or clock gate"
                break
            if net is None:
                fault = f"{flop} CLK on {start}, which reaches {owner} with its clock input open"
                break
        else:
            fault = f"{flop} CLK on {start}, traced 200 cells without reaching a port"
        if fault is None:
            units_above = [gate for gate in gates if fnmatch.fnmatchcase(gate, arguments.unit_gate)]
            if not gates and flop in used and arguments.trunk_sink:
                sinks = [owner for owner, pin in pins_of(start) if pin == "CLK" and owner != flop]
                missing = [pattern for pattern in arguments.trunk_sink if not any(fnmatch.fnmatchcase(sink, pattern) for sink in sinks)]
                if missing:
                    fault = f"{flop} CLK on {start}, an ungated net of {arguments.clock_port} that clocks no flop of {', '.join(missing)}"
                else:
                    trunk.append(f"{flop} on {start}")
            elif not gates:
                fault = f"{flop} CLK on {start}, the trunk of {arguments.clock_port}: no clock gate above it"
            elif not units_above:
                fault = f"{flop} CLK on {start}, below {', '.join(gates)}, none a unit gate ({arguments.unit_gate})"
            else:
                under[units_above[0]] = under.get(units_above[0], 0) + 1
        if fault:
            clock_faults.append(fault)
    trunk_note = ""
    if trunk:
        trunk_note = (f"; {len(trunk)} used spare flops on the ungated net that clocks {', '.join(arguments.trunk_sink)}: "
                      f"{', '.join(trunk)}")
    result("clock", not clock_faults and len(flops) > 0,
           f"{sum(under.values())} of {len(flops)} spare flops with CLK on a gated net of {arguments.clock_port} below a unit gate"
           f" ({', '.join(f'{gate} {count}' for gate, count in sorted(under.items())) or 'none'}){trunk_note}", clock_faults)

# against an earlier stage's list
if against is not None:
    now = {name: (layout.components[name][0], layout.components[name][2], layout.components[name][3], layout.components[name][4])
           for name in spares}
    missing = sorted(set(against) - set(now))
    added = sorted(set(now) - set(against))
    changed = []
    for name in sorted(set(now) & set(against)):
        old, new = against[name], now[name]
        if old[0] != new[0]:
            changed.append(f"{name} master {old[0]} now {new[0]}")
        elif old[1:] != new[1:]:
            changed.append(f"{name} at {um(old[1], units)}, {um(old[2], units)} {old[3]} now at "
                           + ("no place" if new[1] is None else f"{um(new[1], units)}, {um(new[2], units)} {new[3]}"))
    details = [f"{name} missing" for name in missing] + [f"{name} added" for name in added] + changed
    result("against", not details,
           f"{len(now)} spares against {len(against)} in {arguments.against}: {len(missing)} missing, {len(added)} added, "
           f"{len(changed)} with another master or place", details)

# every spare that the change does not list keeps each pin on its net of the start
if start_layout is not None:
    start_pins = {}
    for net, pins in start_layout.nets.items():
        for owner, pin in pins:
            if owner.startswith("spare_"):
                start_pins.setdefault(owner, {})[pin] = net
    kept_faults = []
    for name in spares:
        if name in used:
            continue
        before = start_pins.get(name, {})
        now = instance_pins.get(name, {})
        if name not in start_layout.components:
            kept_faults.append(f"{name} is not in {arguments.start}")
            continue
        for pin in sorted(set(before) | set(now)):
            if before.get(pin) != now.get(pin):
                kept_faults.append(f"{name} {pin} on {now.get(pin) or 'nothing'}, in the start on {before.get(pin) or 'nothing'}")
    result("kept", not kept_faults,
           f"{len(spares) - len(used)} spares not listed as used: every pin on its net of {arguments.start}; "
           f"{len(kept_faults)} changes", kept_faults)

if arguments.write_tsv:
    try:
        with open(arguments.write_tsv, "w") as handle:
            handle.write(f"# spare cells of {arguments.def_file}: name, master, x, y (database units), orientation, group\n")
            for name in spares:
                master, status, x, y, orient = layout.components[name]
                handle.write(f"{name}\t{master}\t{'' if x is None else x}\t{'' if y is None else y}\t{orient or ''}\t{SPARE_NAME.match(name).group(1)}\n")
    except OSError as error:
        stop(f"cannot write {arguments.write_tsv}: {error.strerror}")
    print(f"spare_figures: wrote {arguments.write_tsv}")

for figure, passed, text, details in results:
    print(f"spare_figures: {figure:<9} {text}: {'PASS' if passed else 'FAIL'}")
    for line in details[:20]:
        print(f"spare_figures: {figure}: {line}")
    if len(details) > 20:
        print(f"spare_figures: {figure}: and {len(details) - 20} more")
failed = [f"{figure} ({details[0] if details else text})" for figure, passed, text, details in results if not passed]
if failed:
    print(f"spare_figures: FAIL, {'; '.join(failed)}")
    sys.exit(1)
print("spare_figures: PASS")
