#!/usr/bin/env python3
# The integration notes' table of spare groups: each group's centre, its run
# of sites, and the clock net and unit gate of its flop, from the floorplan's
# spare table (name, master, x, y in database units, orientation, group), the
# cell LEFs for the masters' widths, and the place stage's "spare clocks:"
# lines. With a layout's netlist it also gives the spares that a change has
# put to use, read from their pins, apart from the free ones. Prints
# reStructuredText and fails on anything missing.

import argparse
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import netlist  # noqa: E402


def fail(reason):
    sys.exit(f"spare_table: {reason}")


parser = argparse.ArgumentParser(description="table of the spare groups for the integration notes")
parser.add_argument("--spares", required=True, help="the floorplan's spares.tsv")
parser.add_argument("--lef", required=True, action="append", help="a cell LEF")
parser.add_argument("--place-log", required=True, help="the place stage's log")
parser.add_argument("--dbu", type=int, default=1000, help="database units a micron")
parser.add_argument("--netlist", help="netlist of a changed layout, whose spares are judged by their pins")
parser.add_argument("--start-netlist", help="netlist of the layout before the change, for the spare flops' clock nets")
parser.add_argument("--used", help="the change's list of used spares (cell of the change, spare, master, place), held to the netlist")
parser.add_argument("--title", default="Spare groups of the release layout")
args = parser.parse_args()
if (args.used or args.start_netlist) and not args.netlist:
    fail("--used and --start-netlist need --netlist")
if args.netlist and not args.start_netlist:
    fail("--netlist needs --start-netlist")

widths = {}
for path in args.lef:
    master = None
    for line in open(path):
        words = line.split()
        if len(words) >= 2 and words[0] == "MACRO":
            master = words[1]
        elif master and len(words) >= 4 and words[0] == "SIZE":
            widths[master] = float(words[1])

groups = {}
spares = {}
for line in open(args.spares):
    if not line.strip() or line.startswith("#"):
        continue
    fields = line.rstrip("\n").split("\t")
    if len(fields) != 6:
        fail(f"unreadable line in {args.spares}: {line.strip()}")
    name, master, x, y, orientation, group = fields
    if master not in widths:
        fail(f"no width for {master} in the LEFs")
    x0 = int(x) / args.dbu
    x1 = x0 + widths[master]
    entry = groups.setdefault(group, {"x0": x0, "x1": x1, "y": int(y) / args.dbu, "cells": 0})
    entry["x0"] = min(entry["x0"], x0)
    entry["x1"] = max(entry["x1"], x1)
    entry["cells"] += 1
    spares[name] = (master, group, x0, int(y) / args.dbu)

clocks = {}
pattern = re.compile(r"^spare clocks: spare_(\S+)_sdfh_1\s+on (\S+)\s+below (\S+)\s+nearest register ([0-9.]+) um")
for line in open(args.place_log):
    match = pattern.match(line)
    if match:
        clocks[match.group(1)] = (match.group(2).replace("\\", ""), match.group(3), match.group(4))
missing = sorted(set(groups) - set(clocks))
if missing:
    fail(f"no spare clock line for groups {missing[:5]} in {args.place_log}")


# A spare is in use once any of its pins leaves its group's tie net: an input
# cut from the tie or an output that drives a net. The flop's clock pin is
# left out, since every spare flop has one, and so are the tie cells, which
# drive the tie nets themselves.
used = {}
clock_nets = {}
moved_clocks = {}
if args.netlist:
    try:
        design = netlist.read_verilog(args.netlist)
    except (OSError, netlist.NetlistError) as error:
        fail(f"cannot read {args.netlist}: {error}")
    for name, (master, group, _, _) in spares.items():
        if name not in design.instances:
            fail(f"{name} is not in {args.netlist}")
        netlist_master, pins = design.instances[name]
        if netlist_master != master:
            fail(f"{name} is {netlist_master} in {args.netlist}, {master} in {args.spares}")
        if master.startswith(("TIELO", "TIEHI")):
            continue
        tie = f"spare_{group}_tie_low"
        off_tie = {pin: net for pin, net in pins.items() if pin != "CLK" and design.net(net) != tie}
        if off_tie:
            used[name] = off_tie
        if "CLK" in pins:
            clock_nets[name] = design.net(pins["CLK"])
    try:
        start = netlist.read_verilog(args.start_netlist)
    except (OSError, netlist.NetlistError) as error:
        fail(f"cannot read {args.start_netlist}: {error}")
    for name, net in clock_nets.items():
        if name not in start.instances or "CLK" not in start.instances[name][1]:
            fail(f"{name} has no clock pin in {args.start_netlist}")
        before = start.net(start.instances[name][1]["CLK"])
        if before != net:
            moved_clocks[name] = (before, net)
    print(f"spare_table: {len(used)} of {len(spares)} spare cells used in {args.netlist}, "
          f"{len(moved_clocks)} spare flop clock pins moved", file=sys.stderr)

change_cells = {}
if args.used:
    for line in open(args.used):
        if not line.strip():
            continue
        fields = line.rstrip("\n").split("\t")
        if len(fields) < 3 or fields[1] not in spares:
            fail(f"unreadable line in {args.used}: {line.strip()}")
        change_cells[fields[1]] = fields[0]
    if set(change_cells) != set(used):
        fail(f"the netlist and {args.used} disagree: used in the netlist only "
             f"{sorted(set(used) - set(change_cells))}, listed only {sorted(set(change_cells) - set(used))}")


def order(group):
    kind, row, column = re.match(r"([rb])(\d+)_c(\d+)", group).groups()
    return (kind != "r", int(row), int(column))


def short(name):
    return name.split("_", 3)[3]


def function(master):
    return master.replace("_ASAP7_75t_L", "")


def heading_rows(headings):
    for index, heading in enumerate(headings):
        print(f"   {'*' if index == 0 else ' '} - {heading}")


if args.netlist:
    print(".. list-table:: Spare cells in use (written by scripts/spare_table.py)")
    print("   :header-rows: 1")
    print()
    heading_rows(["Spare cell", "Master", "Place x, y (um)", "Cell of the change", "Pins off the tie net"])
    for name in sorted(used, key=lambda name: (order(spares[name][1]), name)):
        master, group, x, y = spares[name]
        pins = ", ".join(f"{pin} ``{net}``" for pin, net in sorted(used[name].items()))
        print(f"   * - ``{name}``")
        print(f"     - {function(master)}")
        print(f"     - {x:.3f}, {y:.3f}")
        print(f"     - ``{change_cells.get(name, '-')}``")
        print(f"     - {pins}")
    print()

    print(".. list-table:: Free spare cells by function (written by scripts/spare_table.py)")
    print("   :header-rows: 1")
    print()
    heading_rows(["Master", "In the groups", "In use", "Free"])
    masters = {}
    for name, (master, _, _, _) in spares.items():
        counts = masters.setdefault(master, [0, 0])
        counts[0] += 1
        counts[1] += name in used
    for master, (total, in_use) in masters.items():
        print(f"   * - {function(master)}")
        print(f"     - {total}")
        print(f"     - {in_use}")
        print(f"     - {total - in_use}")
    print("   * - Every spare")
    print(f"     - {len(spares)}")
    print(f"     - {len(used)}")
    print(f"     - {len(spares) - len(used)}")
    print()

print(f".. list-table:: {args.title} (written by scripts/spare_table.py)")
print("   :header-rows: 1")
print()
headings = ["Group", "Centre x, y (um)", "Run x (um)", "Cells", "Flop clock net", "Unit gate above it"]
if args.netlist:
    headings[3:6] = ["Cells free", "Flop clock net before the change", "Unit gate above it before the change", "In use"]
heading_rows(headings)
for group in sorted(groups, key=order):
    entry = groups[group]
    net, gate, _ = clocks[group]
    centre_x = (entry["x0"] + entry["x1"]) / 2
    centre_y = entry["y"] + 0.135
    print(f"   * - ``{group}``")
    print(f"     - {centre_x:.2f}, {centre_y:.2f}")
    print(f"     - {entry['x0']:.3f} to {entry['x1']:.3f}")
    members = [name for name in spares if spares[name][1] == group]
    in_use = [name for name in members if name in used]
    if args.netlist:
        print(f"     - {entry['cells'] - len(in_use)} of {entry['cells']}")
    else:
        print(f"     - {entry['cells']}")
    print(f"     - ``{net}``")
    print(f"     - ``{gate.replace('.u_cell', '')}``")
    if args.netlist:
        words = []
        for name in in_use:
            word = f"``{short(name)}``"
            if name in moved_clocks:
                word += f" (clock pin moved from ``{moved_clocks[name][0]}`` to ``{moved_clocks[name][1]}``)"
            words.append(word)
        for name in members:
            if name in moved_clocks and name not in used:
                words.append(f"``{short(name)}`` free, clock pin moved to ``{moved_clocks[name][1]}``")
        print(f"     - {', '.join(words) if words else '-'}")
