#!/usr/bin/env python3
"""Count the instances of a Verilog netlist that are not on the restricted cell list.

Usage: check_celllist.py ALLOWED_LIST NETLIST [MACRO ...]

Exits 1 on any off-list instance, and 2 when the netlist or list can't be read
or holds no instance. Modules that the netlist defines are hierarchy, and the
named macros are allowed.
"""

import collections
import pathlib
import re
import sys

KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "logic",
            "assign", "supply0", "supply1", "tri", "parameter", "localparam", "defparam"}


def statements(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    for statement in text.split(";"):
        yield statement.strip()


def instances(text):
    """Return (modules defined, [(master, instance)])."""
    modules = set()
    found = []
    for statement in statements(text):
        while statement.startswith("endmodule"):
            statement = statement[len("endmodule"):].strip()
        if not statement:
            continue
        words = statement.split()
        if words[0] == "module":
            modules.add(re.split(r"[\s(#]", statement[len("module"):].strip(), maxsplit=1)[0])
            continue
        if words[0] in KEYWORDS:
            continue
        match = re.match(r"(\\\S+|[A-Za-z_][\w$]*)\s*(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\(", statement, re.S)
        if match:
            found.append((match.group(1).lstrip("\\"), match.group(2)))
    return modules, found


def flavour(master):
    if master.endswith("_SL"):
        return "SLVT"
    if master.endswith("_R"):
        return "RVT"
    if master.endswith("_L"):
        return "LVT"
    return "other"


def main():
    if len(sys.argv) < 3:
        print(__doc__.strip(), file=sys.stderr)
        return 2
    allowed_path, netlist_path = pathlib.Path(sys.argv[1]), pathlib.Path(sys.argv[2])
    macros = set(sys.argv[3:])
    try:
        allowed = {line.strip() for line in allowed_path.read_text().splitlines() if line.strip()}
        text = netlist_path.read_text()
    except OSError as error:
        print(f"check-celllist: FAIL, cannot read {error.filename}: {error.strerror}")
        return 2
    if not allowed:
        print(f"check-celllist: FAIL, the list {allowed_path} is empty")
        return 2

    modules, found = instances(text)
    leaves = [(master, name) for master, name in found if master not in modules]
    if not leaves:
        print(f"check-celllist: FAIL, no cell instance found in {netlist_path}")
        return 2

    counts = collections.Counter(master for master, _ in leaves)
    off_list = {master: count for master, count in counts.items() if master not in allowed and master not in macros}
    physical = {name for name in allowed if re.match(r"(TAPCELL|FILLER|DECAP)", name)}
    logic = [master for master, _ in leaves if master not in macros and master not in physical]
    by_flavour = collections.Counter(flavour(master) for master in logic)

    print(f"check-celllist: {netlist_path}: {len(leaves)} instances, {len(logic)} logic cells, "
          f"{sum(counts[name] for name in macros)} macros")
    for name in ("LVT", "RVT", "SLVT", "other"):
        if by_flavour[name]:
            print(f"  {name:5s} {by_flavour[name]:7d}  {100.0 * by_flavour[name] / max(len(logic), 1):5.1f}%")
    if off_list:
        print(f"check-celllist: FAIL, {sum(off_list.values())} off-list instances of {len(off_list)} cells")
        for master, count in sorted(off_list.items(), key=lambda item: (-item[1], item[0])):
            names = [name for cell, name in leaves if cell == master][:3]
            print(f"  {master:32s} {count:6d}  e.g. {' '.join(names)}")
        return 1
    print("check-celllist: PASS, no off-list instance")
    return 0


if __name__ == "__main__":
    sys.exit(main())
