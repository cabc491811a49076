#!/usr/bin/env python3
import argparse
import glob
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "eco"))
from layout_diff import read_def  # noqa: E402

VIA_LAYERS = ((21, 0), (25, 0), (35, 0))


def window_boxes(folder):
    import klayout.db as db

    boxes = {}
    for path in glob.glob(os.path.join(folder, "window*.gds")):
        name = os.path.basename(path)[: -len(".gds")]
        layout = db.Layout()
        layout.read(path)
        top = layout.top_cell()
        region = db.Region()
        for layer, datatype in VIA_LAYERS:
            index = layout.find_layer(layer, datatype)
            if index is not None:
                region += db.Region(top.begin_shapes_rec(index))
        if region.is_empty():
            print(f"drc_windows: FAIL, {path} has no via on V1 to V3")
            sys.exit(1)
        box = region.bbox()
        boxes[name] = tuple(round(value * layout.dbu, 3) for value in (box.left, box.bottom, box.right, box.top))
    if not boxes:
        print(f"drc_windows: FAIL, no window*.gds in {folder}")
        sys.exit(1)
    return boxes


def markers(folder):
    path = os.path.join(folder, "violations.txt")
    if not os.path.exists(path):
        print(f"drc_windows: FAIL, no {path}")
        sys.exit(1)
    found = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if len(words) != 5:
                print(f"drc_windows: FAIL, line {number} of {path} is not 'RULE X1 Y1 X2 Y2': {line.strip()}")
                sys.exit(1)
            found.append(tuple(words))
    return found


def segments(part, scale):
    points = []
    last = None
    for x, y in re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", part.split(" RECT ")[0]):
        x = last[0] if x == "*" else int(x)
        y = last[1] if y == "*" else int(y)
        points.append((x, y))
        last = (x, y)
    boxes = []
    for (x1, y1), (x2, y2) in zip(points, points[1:]):
        boxes.append((min(x1, x2) / scale, min(y1, y2) / scale, max(x1, x2) / scale, max(y1, y2) / scale))
    if len(points) == 1:
        x, y = points[0]
        boxes.append((x / scale, y / scale, x / scale, y / scale))
    return boxes


def units(path):
    with open(path) as handle:
        for line in handle:
            match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                return int(match.group(1))
    print(f"drc_windows: FAIL, no UNITS line in {path}")
    sys.exit(1)


def overlaps(a, b):
    return a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start-def", required=True)
    parser.add_argument("--eco-def", required=True)
    parser.add_argument("--start-drc", required=True)
    parser.add_argument("--eco-drc", required=True)
    args = parser.parse_args()

    scale = units(args.eco_def)
    _, start_nets, _, _ = read_def(args.start_def)
    _, eco_nets, _, _ = read_def(args.eco_def)
    added = []
    for net, (_, wiring) in sorted(eco_nets.items()):
        before = start_nets.get(net, (frozenset(), frozenset()))[1]
        for part in sorted(wiring - before):
            for box in segments(part, scale):
                added.append((net, box))
    nets = sorted({net for net, _ in added})
    print(f"drc_windows: {len(added)} new wire and via pieces on {len(nets)} nets of {args.eco_def}")

    start_windows = window_boxes(args.start_drc)
    eco_windows = window_boxes(args.eco_drc)
    print(f"drc_windows: {len(eco_windows)} windows in {args.eco_drc}, {len(start_windows)} in {args.start_drc}")
    status = 0
    if start_windows != eco_windows:
        print("drc_windows: FAIL, the two runs sampled other windows")
        status = 1

    for name in sorted(eco_windows, key=lambda text: int(re.sub(r"\D", "", text))):
        box = eco_windows[name]
        inside = [(net, piece) for net, piece in added if overlaps(piece, box)]
        if inside:
            names = sorted({net for net, _ in inside})
            print(f"drc_windows: {name} x {box[0]:.2f} to {box[2]:.2f}, y {box[1]:.2f} to {box[3]:.2f} um: "
                  f"{len(inside)} new pieces of {len(names)} nets ({', '.join(names)})")
    reached = [index for index, (_, piece) in enumerate(added) if any(overlaps(piece, box) for box in eco_windows.values())]
    print(f"drc_windows: {len(reached)} of {len(added)} new pieces lie in a window, {len(added) - len(reached)} in none")

    start_markers = markers(args.start_drc)
    eco_markers = markers(args.eco_drc)
    new = sorted(set(eco_markers) - set(start_markers))
    gone = sorted(set(start_markers) - set(eco_markers))
    print(f"drc_windows: markers {len(eco_markers)} against {len(start_markers)}: {len(new)} new, {len(gone)} gone")
    for marker in new[:20]:
        print(f"drc_windows: new marker {' '.join(marker)}")
    if new:
        status = 1
    print("drc_windows: PASS" if status == 0 else "drc_windows: FAIL")
    sys.exit(status)


if __name__ == "__main__":
    main()
