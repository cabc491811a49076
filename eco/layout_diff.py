#!/usr/bin/env python3
import argparse
import re
import sys

FILLER = re.compile(r"FILLER.*")


def statements(lines, section):
    inside = False
    words = []
    for line in lines:
        if not inside:
            if line.startswith(section + " "):
                inside = True
            continue
        if line.startswith("END " + section):
            return
        words += line.split()
        if words and words[-1] == ";":
            yield words
            words = []


def read_def(path):
    with open(path) as handle:
        lines = handle.readlines()
    cells = {}
    for words in statements(lines, "COMPONENTS"):
        name, master = words[1], words[2]
        place = None
        for status in ("PLACED", "FIXED", "COVER"):
            if status in words:
                at = words.index(status)
                place = (words[at + 2], words[at + 3], words[at + 5])
        cells[name] = (master, place)
    nets = {}
    clocks = set()
    for words in statements(lines, "NETS"):
        nets[words[1]] = net_content(words)
        if "USE" in words and words[words.index("USE") + 1] == "CLOCK":
            clocks.add(words[1])
    supplies = {}
    for words in statements(lines, "SPECIALNETS"):
        supplies[words[1]] = net_content(words)[1]
    return cells, nets, supplies, clocks


def net_content(words):
    pins = set()
    at = 2
    while at < len(words) and words[at] == "(":
        pins.add((words[at + 1], words[at + 2]))
        at += 4
    text = " ".join(words[at:])
    routed = re.search(r"\+ (ROUTED|FIXED|COVER|NOSHIELD) (.*?)( \+ [A-Z]+ [^(]*)?;$", text)
    wiring = frozenset(part.strip() for part in re.split(r" NEW ", routed.group(2))) if routed else frozenset()
    return frozenset(pins), wiring


def wire_length(wiring):
    total = 0
    for part in wiring:
        points = re.findall(r"\( (\S+) (\S+) \)", part.split(" RECT ")[0])
        for (x1, y1), (x2, y2) in zip(points, points[1:]):
            x2 = x1 if x2 == "*" else x2
            y2 = y1 if y2 == "*" else y2
            total += abs(int(x2) - int(x1)) + abs(int(y2) - int(y1))
    return total


def main():
    parser = argparse.ArgumentParser(description="layout after an ECO against its start")
    parser.add_argument("start")
    parser.add_argument("end")
    parser.add_argument("--metal-only", help="nets that the metal-only change routed, one a line")
    parser.add_argument("--removed", help="nets that the metal-only change removed, one a line")
    parser.add_argument("--clock-moves", help="clock pins that the change moved: instance, pin, old net, new net")
    arguments = parser.parse_args()
    start_path, end_path = arguments.start, arguments.end
    start_cells, start_nets, start_supplies, start_clocks = read_def(start_path)
    end_cells, end_nets, end_supplies, end_clocks = read_def(end_path)
    print(f"layout_diff: read {start_path} ({len(start_cells)} cells, {len(start_nets)} nets)")
    print(f"layout_diff: read {end_path} ({len(end_cells)} cells, {len(end_nets)} nets)")

    def kind(cells, name):
        return "fillers" if FILLER.fullmatch(cells[name][0]) else "cells"

    added = {"cells": [], "fillers": []}
    removed = {"cells": [], "fillers": []}
    resized = []
    moved = []
    for name in sorted(end_cells):
        if name not in start_cells:
            added[kind(end_cells, name)].append(name)
            continue
        if end_cells[name][0] != start_cells[name][0]:
            resized.append(name)
        if end_cells[name][1] != start_cells[name][1]:
            moved.append(name)
    for name in sorted(start_cells):
        if name not in end_cells:
            removed[kind(start_cells, name)].append(name)

    new_nets = sorted(set(end_nets) - set(start_nets))
    gone_nets = sorted(set(start_nets) - set(end_nets))
    repinned = []
    rewired = []
    for name in sorted(set(start_nets) & set(end_nets)):
        if end_nets[name][0] != start_nets[name][0]:
            repinned.append(name)
        if end_nets[name][1] != start_nets[name][1]:
            rewired.append(name)
    shifted = [name for name in rewired if name not in repinned]
    supply_changes = sorted(name for name in set(start_supplies) | set(end_supplies)
                            if start_supplies.get(name) != end_supplies.get(name))

    def listed(names, most=12):
        shown = ", ".join(names[:most])
        return f" ({shown}{', ...' if len(names) > most else ''})" if names else ""

    print(f"layout_diff: cells added {len(added['cells'])}{listed(added['cells'])}")
    print(f"layout_diff: cells removed {len(removed['cells'])}{listed(removed['cells'])}")
    print(f"layout_diff: cells resized {len(resized)}{listed(resized)}")
    print(f"layout_diff: cells moved {len(moved)}{listed(moved)}")
    print(f"layout_diff: fillers added {len(added['fillers'])}, removed {len(removed['fillers'])}")
    print(f"layout_diff: nets added {len(new_nets)}{listed(new_nets)}, removed {len(gone_nets)}{listed(gone_nets)}")
    print(f"layout_diff: nets with other pins {len(repinned)}{listed(repinned)}")
    print(f"layout_diff: nets with other wiring {len(rewired)}, of which {len(shifted)} kept their pins{listed(shifted)}")
    print(f"layout_diff: nets routed again {len(rewired) + len(new_nets)}")
    print(f"layout_diff: supply nets with other wiring {len(supply_changes)}{listed(supply_changes)}")
    for name in sorted(set(rewired) | set(new_nets)):
        before = wire_length(start_nets[name][1]) if name in start_nets else 0
        after = wire_length(end_nets[name][1])
        kind = "clock net" if name in end_clocks else "net"
        old_parts = start_nets[name][1] if name in start_nets else frozenset()
        new_parts = end_nets[name][1]
        print(f"layout_diff: {kind} {name}: wire {before / 1000:.3f} um before, {after / 1000:.3f} um after "
              f"({(after - before) / 1000:+.3f} um); {len(old_parts & new_parts)} of {len(old_parts)} wires, vias "
              f"and patches kept, {len(new_parts - old_parts)} new")

    # clock nets, listed pin moves only
    moves = []
    if arguments.clock_moves:
        with open(arguments.clock_moves) as handle:
            moves = [line.split("\t") for line in handle.read().splitlines() if line.strip()]
    clock_faults = []
    allowed_clock = {}
    for inst, pin, old_net, new_net in moves:
        allowed_clock.setdefault(old_net, set()).add(("lost", inst, pin))
        allowed_clock.setdefault(new_net, set()).add(("gained", inst, pin))
    clock_changes = sorted((set(repinned) | set(rewired) | set(new_nets) | set(gone_nets)) & (start_clocks | end_clocks))
    for name in clock_changes:
        if name not in allowed_clock:
            clock_faults.append(f"clock net {name} changed, and no clock pin moves on it")
            continue
        lost = {("lost", *pin) for pin in start_nets.get(name, (set(),))[0] - end_nets.get(name, (set(),))[0]}
        gained = {("gained", *pin) for pin in end_nets.get(name, (set(),))[0] - start_nets.get(name, (set(),))[0]}
        if lost | gained != allowed_clock[name]:
            clock_faults.append(f"clock net {name} has other pin changes than the moved clock pins: "
                                f"{' '.join(sorted(f'{kind} {inst}/{pin}' for kind, inst, pin in lost | gained))}")
    for name in sorted(set(allowed_clock) - set(clock_changes)):
        clock_faults.append(f"clock net {name} of a moved clock pin is unchanged")
    print(f"layout_diff: clock nets changed {len(clock_changes)}{listed(clock_changes)}; clock pins moved {len(moves)}"
          + "".join(f" ({inst}/{pin} from {old_net} to {new_net})" for inst, pin, old_net, new_net in moves))
    for fault in clock_faults:
        print(f"layout_diff: {fault}")
    faults = []
    if clock_faults and arguments.metal_only:
        faults.append(f"{len(clock_faults)} clock net changes other than the moved clock pins")
    if moved:
        faults.append(f"{len(moved)} start cells moved")
    if supply_changes:
        faults.append("supply wiring changed")
    if arguments.metal_only:
        with open(arguments.metal_only) as handle:
            routed = set(handle.read().split())
        allowed_gone = set()
        if arguments.removed:
            with open(arguments.removed) as handle:
                allowed_gone = set(handle.read().split())
        cells_changed = len(added["cells"]) + len(removed["cells"]) + len(resized)
        fill_changed = len(added["fillers"]) + len(removed["fillers"])
        others = sorted((set(repinned) | set(rewired) | set(new_nets)) - routed)
        gone = sorted(set(gone_nets) - allowed_gone)
        unrouted = sorted(routed - set(end_nets))
        print(f"layout_diff: metal-only: {len(routed)} nets routed by the change, {len(others)} other nets "
              f"with other pins or wiring{listed(others)}, {len(gone)} nets removed that the change does not list{listed(gone)}")
        if cells_changed:
            faults.append(f"{cells_changed} cells added, removed or resized")
        if fill_changed:
            faults.append(f"{fill_changed} fillers added or removed")
        if others:
            faults.append(f"{len(others)} nets outside the change with other pins or wiring")
        if gone:
            faults.append(f"{len(gone)} nets removed that the change does not list")
        if unrouted:
            faults.append(f"{len(unrouted)} nets of the change missing")
    if faults:
        print(f"layout_diff: FAIL, {'; '.join(faults)}")
        sys.exit(1)
    if arguments.metal_only:
        print("layout_diff: PASS, every cell, filler and supply wire and every net outside the change is unchanged")
    else:
        print("layout_diff: PASS, no start cell moved and the supply wiring is unchanged")


if __name__ == "__main__":
    main()
