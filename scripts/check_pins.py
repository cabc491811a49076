import argparse
import subprocess
import sys
from pathlib import Path

parser = argparse.ArgumentParser(description="signal pins of a LEF abstract against a released one")
parser.add_argument("released", help="LEF file, or COMMIT:PATH read from git")
parser.add_argument("built", help="LEF file")
arguments = parser.parse_args()


def read(source):
    if Path(source).is_file():
        return Path(source).read_text()
    result = subprocess.run(["git", "show", source], capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"pins: FAIL, cannot read {source}: {result.stderr.strip()}")
    return result.stdout


def abstract(text):
    size = None
    pins = {}
    order = []
    pin = None
    layer = None
    for line in text.splitlines():
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "SIZE":
            size = (words[1], words[3])
        elif words[0] == "PIN":
            pin = words[1]
            pins[pin] = {"shapes": []}
            order.append(pin)
        elif words[0] == "END" and len(words) > 1 and words[1] == pin:
            pin = None
        elif pin and words[0] in ("DIRECTION", "USE"):
            pins[pin][words[0]] = words[1]
        elif pin and words[0] == "LAYER":
            layer = words[1]
        elif pin and words[0] == "RECT":
            pins[pin]["shapes"].append((layer, tuple(words[1:5])))
    return size, pins, order


def signal(pins, order):
    return [name for name in order if pins[name].get("USE") not in ("POWER", "GROUND")]


old_size, old_pins, old_order = abstract(read(arguments.released))
new_size, new_pins, new_order = abstract(read(arguments.built))
old_signals = signal(old_pins, old_order)
new_signals = signal(new_pins, new_order)
print(f"pins: read {arguments.released} ({len(old_signals)} signal pins) and {arguments.built} ({len(new_signals)})")

faults = []
if not old_signals:
    faults.append("the released abstract has no signal pin")
if old_size != new_size:
    faults.append(f"size {old_size} -> {new_size}")
missing = [name for name in old_signals if name not in new_signals]
added = [name for name in new_signals if name not in old_signals]
if missing or added:
    faults.append(f"{len(missing)} pins missing ({' '.join(missing[:4])}), {len(added)} added ({' '.join(added[:4])})")
elif old_signals != new_signals:
    first = next(index for index, (a, b) in enumerate(zip(old_signals, new_signals)) if a != b)
    faults.append(f"pin order differs from position {first} ({old_signals[first]} against {new_signals[first]})")
changed = [name for name in old_signals if name in new_pins and old_pins[name] != new_pins[name]]
if changed:
    faults.append(f"{len(changed)} pins with other shapes, layers, direction or use ({' '.join(changed[:4])})")

supplies = sorted(name for name in new_pins if name not in new_signals)
print(f"pins: supply pins left out of the comparison: {' '.join(supplies)}")
for fault in faults:
    print(f"pins: {fault}")
if faults:
    print("check_pins: FAIL")
    sys.exit(1)
print(f"check_pins: PASS {len(new_signals)} of {len(old_signals)} signal pins equal in name, order, layer, shape, direction and use; size {new_size[0]} x {new_size[1]} um")
