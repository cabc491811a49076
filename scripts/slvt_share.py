import argparse
import re
import sys

from netlist import NetlistError, read_design

parser = argparse.ArgumentParser(description="SLVT share of the standard-cell instances of a flat netlist or DEF")
parser.add_argument("design", help="netlist (.v) or DEF")
parser.add_argument("--limit", type=float, default=28.0, help="largest share in percent")
arguments = parser.parse_args()

print(f"slvt: read {arguments.design}")
try:
    design = read_design(arguments.design)
except (NetlistError, OSError) as error:
    print(f"slvt: FAIL, {error}")
    sys.exit(1)

# fill, taps and decaps are not counted; macros are not standard cells
flavours = {}
unknown = set()
for master, _ in design.instances.values():
    cell = re.match(r"^(\w+?)_ASAP7_75t_(SL|L|R)$", master)
    if cell is None:
        if not re.match(r"^(fakeram|fakeregfile)", master):
            unknown.add(master)
        continue
    if re.match(r"^(FILLER|TAPCELL|DECAP)", cell.group(1)):
        continue
    flavours[cell.group(2)] = flavours.get(cell.group(2), 0) + 1

if unknown:
    print(f"slvt: FAIL, cells of no known library: {sorted(unknown)[:5]}")
    sys.exit(1)
total = sum(flavours.values())
if total == 0:
    print(f"slvt: FAIL, no standard cell in {arguments.design}")
    sys.exit(1)
share = 100.0 * flavours.get("SL", 0) / total
counts = ", ".join(f"{name} {flavours.get(name, 0)}" for name in ("L", "R", "SL"))
verdict = "PASS" if share <= arguments.limit else "FAIL"
print(f"slvt: {share:.1f}% SLVT of {total} standard-cell instances ({counts}), at most {arguments.limit:g}%: {verdict}")
sys.exit(0 if verdict == "PASS" else 1)
