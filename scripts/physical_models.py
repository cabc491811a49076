import argparse
import re
import sys

parser = argparse.ArgumentParser(description="empty simulation models of the cells that have only supply pins")
parser.add_argument("--lef", action="append", default=[], required=True, help="cell LEF, once a file")
parser.add_argument("--defined", action="append", default=[], help="model file whose modules are left out")
parser.add_argument("output")
arguments = parser.parse_args()

defined = set()
for path in arguments.defined:
    with open(path) as handle:
        defined.update(re.findall(r"^\s*module\s+(\w+)", handle.read(), re.M))

# a cell whose every pin is a supply pin: fill, taps, decaps
physical = []
for path in arguments.lef:
    with open(path) as handle:
        text = handle.read()
    for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1\b", text, re.M | re.S):
        pins = re.findall(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\b", body, re.M | re.S)
        supply = [re.search(r"^\s*USE\s+(POWER|GROUND)\s*;", pin_body, re.M) is not None for _, pin_body in pins]
        if pins and all(supply) and name not in defined:
            physical.append(name)

if not physical:
    print(f"physical models: FAIL, no cell with supply pins alone in {' '.join(arguments.lef)}")
    sys.exit(1)
with open(arguments.output, "w") as handle:
    for name in sorted(physical):
        handle.write(f"module {name};\nendmodule\n\n")
print(f"physical models: {len(physical)} cells without logic written to {arguments.output}")
