import argparse
import re
import sys

parser = argparse.ArgumentParser(description="copy of a netlist in which each used spare flop takes the name of the register that it holds")
parser.add_argument("netlist")
parser.add_argument("used", help="the spares that a change after release puts to use (patch cell, spare, master, box)")
parser.add_argument("out")
arguments = parser.parse_args()


def fail(reason):
    print(f"proof_names: FAIL, {reason}")
    sys.exit(1)


# The equivalence checker pairs registers by name. A spare flop keeps its
# spare name in the layout, so the copy for the proof gives it the name of the
# register that the patch maps to it; no pin or net changes.
spare_flop = re.compile(r"^spare_[rb]\d+_c\d+_sdfh_\d+$")
renames = {}
try:
    print(f"proof_names: read {arguments.used}")
    with open(arguments.used) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if not line.strip() or line.startswith("#"):
                continue
            if len(fields) < 3:
                fail(f"{arguments.used}:{number}: not a used spare line (patch cell, spare, master, box)")
            if spare_flop.match(fields[1]):
                renames[fields[1]] = fields[0]
    print(f"proof_names: read {arguments.netlist}")
    with open(arguments.netlist) as handle:
        lines = handle.readlines()
except OSError as error:
    fail(error)

declared = {}
for index, line in enumerate(lines):
    match = re.match(r"^(\s*[A-Za-z_][A-Za-z0-9_]*\s+)(\\\S+ |[A-Za-z_][A-Za-z0-9_$]*)(\s*\()", line)
    if match:
        name = match.group(2)[1:].rstrip() if match.group(2).startswith("\\") else match.group(2)
        declared.setdefault(name, []).append(index)
for spare, register in sorted(renames.items()):
    if len(declared.get(spare, [])) != 1:
        fail(f"{len(declared.get(spare, []))} declarations of {spare} in {arguments.netlist}")
    if register in declared:
        fail(f"{arguments.netlist} already has an instance {register}")
    index = declared[spare][0]
    lines[index] = re.sub(rf"^(\s*\S+\s+){re.escape(spare)}(\s*\()", lambda m: f"{m.group(1)}\\{register} {m.group(2)}", lines[index], count=1)
    print(f"proof_names: {spare} named {register}")
try:
    with open(arguments.out, "w") as handle:
        handle.writelines(lines)
except OSError as error:
    fail(error)
print(f"proof_names: wrote {arguments.out}, {len(renames)} spare flops renamed")
