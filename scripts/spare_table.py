#!/usr/bin/env python3
# The integration notes' table of spare groups: each group's centre, its run
# of sites, and the clock net and unit gate of its flop, from the floorplan's
# spare table (name, master, x, y in database units, orientation, group), the
# cell LEFs for the masters' widths, and the place stage's "spare clocks:"
# lines. Prints reStructuredText and fails on anything missing.

import argparse
import re
import sys


def fail(reason):
    sys.exit(f"spare_table: {reason}")


parser = argparse.ArgumentParser(description="table of the spare groups for the integration notes")
parser.add_argument("--spares", required=True, help="the floorplan's spares.tsv")
parser.add_argument("--lef", required=True, action="append", help="a cell LEF")
parser.add_argument("--place-log", required=True, help="the place stage's log")
parser.add_argument("--dbu", type=int, default=1000, help="database units a micron")
args = parser.parse_args()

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

clocks = {}
pattern = re.compile(r"^spare clocks: spare_(\S+)_sdfh_1\s+on (\S+)\s+below (\S+)\s+nearest register ([0-9.]+) um")
for line in open(args.place_log):
    match = pattern.match(line)
    if match:
        clocks[match.group(1)] = (match.group(2).replace("\\", ""), match.group(3), match.group(4))
missing = sorted(set(groups) - set(clocks))
if missing:
    fail(f"no spare clock line for groups {missing[:5]} in {args.place_log}")


def order(group):
    kind, row, column = re.match(r"([rb])(\d+)_c(\d+)", group).groups()
    return (kind != "r", int(row), int(column))


print(".. list-table:: Spare groups of the release layout (written by scripts/spare_table.py)")
print("   :header-rows: 1")
print()
for heading in ("Group", "Centre x, y (um)", "Run x (um)", "Cells", "Flop clock net", "Unit gate above it"):
    print(f"   {'*' if heading == 'Group' else ' '} - {heading}")
for group in sorted(groups, key=order):
    entry = groups[group]
    net, gate, _ = clocks[group]
    centre_x = (entry["x0"] + entry["x1"]) / 2
    centre_y = entry["y"] + 0.135
    print(f"   * - ``{group}``")
    print(f"     - {centre_x:.2f}, {centre_y:.2f}")
    print(f"     - {entry['x0']:.3f} to {entry['x1']:.3f}")
    print(f"     - {entry['cells']}")
    print(f"     - ``{net}``")
    print(f"     - ``{gate.replace('.u_cell', '')}``")
