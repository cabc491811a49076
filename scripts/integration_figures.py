import argparse
import hashlib
import importlib.util
import json
import pathlib
import re
import sys

parser = argparse.ArgumentParser(description="figures of the integration notes from the hand-off views and the sign-off report")
parser.add_argument("--views", required=True, type=pathlib.Path, help="folder of the hand-off views")
parser.add_argument("--design", default="foulard_dmm")
parser.add_argument("--def", dest="def_file", required=True, type=pathlib.Path, help="final DEF of the views")
parser.add_argument("--signoff", required=True, type=pathlib.Path, help="report.json of a sign-off run")
parser.add_argument("--netlist", required=True, type=pathlib.Path, help="routed netlist")
parser.add_argument("--dont-use", required=True, type=pathlib.Path, help="the flow's do-not-use list")
arguments = parser.parse_args()
missing = []


def union_area(rects):
    """Area covered by axis-parallel rectangles (x0, y0, x1, y1), overlaps counted once."""
    xs = sorted({x for x0, _, x1, _ in rects for x in (x0, x1)})
    rects = sorted(rects)
    area = 0.0
    active = []
    next_rect = 0
    for left, right in zip(xs, xs[1:]):
        while next_rect < len(rects) and rects[next_rect][0] <= left:
            active.append(rects[next_rect])
            next_rect += 1
        active = [rect for rect in active if rect[2] > left]
        spans = sorted((y0, y1) for x0, y0, x1, y1 in active if x0 <= left and x1 >= right)
        covered = 0.0
        top = None
        for low, high in spans:
            if top is None or low > top:
                covered += high - low
                top = high
            elif high > top:
                covered += high - top
                top = high
        area += covered * (right - left)
    return area


# clock pins of the timing views
for code in ("SS", "TT", "FF"):
    path = arguments.views / f"{arguments.design}_{code}.lib"
    print(f"integration: {path}")
    try:
        text = path.read_text()
    except OSError as error:
        print(f"liberty: {code} cannot read {path}: {error.strerror}")
        missing.append(f"timing view {code}")
        continue
    for clock in ("clk", "pclk"):
        match = re.search(r'pin\("?%s"?\)\s*\{(.*?)timing\(\)' % clock, text, re.S)
        fields = {}
        if match:
            for name in ("capacitance", "rise_capacitance_range", "fall_capacitance_range", "max_transition"):
                found = re.search(r"\b%s\s*[:(]\s*([^;)]+)" % name, match.group(1))
                if found:
                    fields[name] = found.group(1).strip()
        if "capacitance" not in fields:
            print(f"liberty: {code} {clock}: no capacitance in {path}")
            missing.append(f"{clock} capacitance at {code}")
            continue
        print(f"liberty: {code} {clock:4s} capacitance {fields['capacitance']} fF, rise range {fields.get('rise_capacitance_range')}, "
              f"fall range {fields.get('fall_capacitance_range')}, max_transition {fields.get('max_transition')} ps")

# obstructions and supply pins of the abstract
lef_path = arguments.views / f"{arguments.design}.lef"
print(f"integration: {lef_path}")
try:
    lines = lef_path.read_text().splitlines()
except OSError as error:
    print(f"abstract: cannot read {lef_path}: {error.strerror}")
    missing.append("abstract")
    lines = []
size = None
section = None
layer = None
pin = None
obstructions = {}
supply = {}
for line in lines:
    words = line.replace(";", " ").split()
    if not words:
        continue
    if words[0] == "SIZE":
        size = (float(words[1]), float(words[3]))
    elif words[0] == "PIN":
        section, pin = "pin", words[1]
    elif words[0] == "OBS":
        section = "obs"
    elif words[0] == "LAYER":
        layer = words[1]
    elif words[0] == "RECT":
        rect = tuple(float(value) for value in words[1:5])
        if section == "obs":
            obstructions.setdefault(layer, []).append(rect)
        elif section == "pin" and pin in ("VDD", "VSS"):
            supply.setdefault((pin, layer), []).append(rect)
if size:
    die = size[0] * size[1]
    print(f"abstract: size {size[0]} x {size[1]} um")
    for (name, layer_name), rects in sorted(supply.items()):
        print(f"abstract: pin {name} {len(rects)} rectangles on {layer_name}")
    for layer_name in sorted(obstructions, key=lambda name: (len(name), name)):
        if not re.match(r"M\d$", layer_name):
            continue
        rects = obstructions[layer_name]
        pins = [rect for (name, pin_layer), pin_rects in supply.items() if pin_layer == layer_name for rect in pin_rects]
        same = "; the supply pins' shapes" if pins and sorted(rects) == sorted(pins) else ""
        print(f"abstract: obstruction {layer_name} {len(rects)} rectangles, {100 * union_area(rects) / die:.1f}% of the block{same}")
elif lines:
    print(f"abstract: no SIZE in {lef_path}")
    missing.append("abstract size")

# static drop of the sign-off report, if it judged this DEF
print(f"integration: {arguments.signoff}")
try:
    report = json.loads(arguments.signoff.read_text())
    def_hash = hashlib.sha256(arguments.def_file.read_bytes()).hexdigest()
except (OSError, ValueError) as error:
    print(f"ir: cannot read the sign-off report or the DEF: {error}")
    missing.append("IR drop")
else:
    judged = [name for name, digest in report.get("inputs", {}).items() if name.endswith(".def")]
    same = [name for name in judged if report["inputs"][name] == def_hash]
    items = report.get("checks", {}).get("ir", {}).get("items", [])
    if not same:
        print(f"ir: the report judged another DEF than {arguments.def_file}")
        missing.append("IR drop")
    elif not items:
        print("ir: the report holds no IR item")
        missing.append("IR drop")
    else:
        print(f"ir: report of {arguments.def_file} (sha256 {def_hash[:12]}), verdict {report.get('verdict')}")
        for item in items:
            print(f"ir: {item['name']} {item['status']} {item['text']}")

        # the other sign-off figures that the notes quote
        checks = report.get("checks", {})
        for item in checks.get("slack", {}).get("items", []):
            if item["name"] in ("setup/func/SS", "hold/func/FF"):
                print(f"signoff: slack {item['name']} {item['text']}")
        for item in checks.get("power", {}).get("items", []):
            if item["name"] == "total":
                print(f"signoff: power {item['text']}")
        for name in ("drc", "lvs", "antenna"):
            for note in checks.get(name, {}).get("notes", []):
                print(f"signoff: {name} {note}")

# instances of the flow's do-not-use cells, the project's own among them
netlist = arguments.netlist
print(f"integration: {arguments.dont_use} {netlist}")
spec = importlib.util.spec_from_file_location("check_celllist", pathlib.Path(__file__).resolve().parent.parent / "flow" / "check_celllist.py")
check_celllist = importlib.util.module_from_spec(spec)
spec.loader.exec_module(check_celllist)
try:
    barred = {line.strip() for line in arguments.dont_use.read_text().splitlines() if line.strip()}
    _, found = check_celllist.instances(netlist.read_text())
except OSError as error:
    print(f"celllist: cannot read {error.filename}: {error.strerror}")
    missing.append("do-not-use count")
else:
    used = [master for master, _ in found if master in barred]
    print(f"celllist: {len(used)} instances of the {len(barred)} do-not-use cells of the flow among {len(found)} in {netlist}")

if missing:
    print(f"integration-figures: FAIL, missing: {', '.join(missing)}")
    sys.exit(1)
