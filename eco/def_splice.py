#!/usr/bin/env python3
import argparse
import re
import sys


def sections(path):
    with open(path) as handle:
        lines = handle.readlines()
    statements = {}
    vias = []
    inside = None
    start = None
    for index, line in enumerate(lines):
        if inside is None:
            if line.startswith("NETS "):
                inside = "NETS"
            elif line.startswith("VIAS "):
                inside = "VIAS"
            continue
        if line.startswith("END " + inside):
            inside = None
            continue
        if inside == "VIAS":
            vias.append(line)
            continue
        if start is None and line.lstrip().startswith("- "):
            start = index
        if start is not None and line.rstrip().endswith(";"):
            name = lines[start].split()[1]
            statements[name] = (start, index + 1)
            start = None
    return lines, statements, vias


def pins(text):
    return sorted(re.findall(r"\( (\S+) (\S+) \)", text.split("+")[0]))


def write(lines, replacement, out_path):
    out = []
    index = 0
    while index < len(lines):
        if index in replacement:
            last, new = replacement[index]
            out.append(new)
            index = last
        else:
            out.append(lines[index])
            index += 1
    with open(out_path, "w") as handle:
        handle.writelines(out)


def splice(arguments):
    with open(arguments.nets) as handle:
        nets = handle.read().split()
    kept = set()
    if arguments.kept:
        with open(arguments.kept) as handle:
            kept = set(handle.read().split())
    patched, patched_nets, patched_vias = sections(arguments.patched)
    routed, routed_nets, routed_vias = sections(arguments.routed)
    faults = []
    if patched_vias != routed_vias:
        faults.append("the VIAS sections differ")
    replacement = {}
    for name in nets:
        if name not in patched_nets or name not in routed_nets:
            faults.append(f"net {name} missing from {arguments.patched if name not in patched_nets else arguments.routed}")
            continue
        first, last = patched_nets[name]
        old = "".join(patched[first:last])
        begin, end = routed_nets[name]
        new = "".join(routed[begin:end])
        if pins(old) != pins(new):
            faults.append(f"net {name} has other pins in {arguments.routed}")
        if "ROUTED" in old and name not in kept:
            faults.append(f"net {name} has wires in {arguments.patched}")
        if "ROUTED" not in new:
            faults.append(f"net {name} has no wires in {arguments.routed}")
        replacement[first] = (last, new)
    if faults:
        for fault in faults:
            print(f"def_splice: {fault}")
        print("def_splice: FAIL")
        return 1
    write(patched, replacement, arguments.out)
    print(f"def_splice: {len(replacement)} nets of {arguments.routed} spliced into {arguments.patched}, wrote {arguments.out}")
    return 0


# pruning

def routing_layers(lef_path):
    layers = []
    vias = {}
    layer = None
    via = None
    with open(lef_path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if via is None and layer is None and words[0] == "LAYER" and len(words) == 2:
                layer = words[1]
            elif layer and words[:2] == ["TYPE", "ROUTING"]:
                layers.append(layer)
            elif layer and words[:2] == ["END", layer]:
                layer = None
            elif layer is None and via is None and words[0] == "VIA" and len(words) >= 2:
                via = words[1]
                vias[via] = []
            elif via and words[0] == "LAYER":
                vias[via].append(words[1].rstrip(";"))
            elif via and words[:2] == ["END", via]:
                via = None
    return layers, vias


def def_vias(via_lines, vias):
    for line in via_lines:
        words = line.split()
        if len(words) < 2 or words[0] != "-":
            continue
        named = []
        for at, word in enumerate(words):
            if word == "LAYERS":
                named += words[at + 1:at + 4]
            elif word == "RECT":
                named.append(words[at + 1])
        vias[words[1]] = named


class Wiring:
    KEYWORDS = {"TAPER", "TAPERRULE", "STYLE", "MASK", "VIRTUAL", "SHAPE"}

    def __init__(self, text, layers, vias):
        self.layers = layers
        self.vias = vias
        at = text.find("+ ROUTED ")
        if at < 0:
            raise ValueError("no routed wiring")
        self.header = text[:at].rstrip()
        body = text[at + len("+ ROUTED "):].rstrip()
        if not body.endswith(";"):
            raise ValueError("statement does not end with ;")
        body = body[:-1]
        if re.search(r"(^|\s)\+\s", body):
            raise ValueError("properties after the wiring are not handled")
        self.paths = [self.path(part.split()) for part in re.split(r"\sNEW\s", body)]

    def path(self, words):
        layer = words[0]
        prefix = [layer]
        at = 1
        while at < len(words) and words[at] in ("TAPER", "TAPERRULE", "STYLE"):
            step = 1 if words[at] == "TAPER" else 2
            prefix += words[at:at + step]
            at += step
        elements = []
        point = None
        while at < len(words):
            word = words[at]
            if word == "(":
                close = words.index(")", at)
                values = words[at + 1:close]
                if len(values) != 2:
                    raise ValueError(f"point with an extension: {' '.join(words)}")
                x = point[0] if values[0] == "*" and point else int(values[0])
                y = point[1] if values[1] == "*" and point else int(values[1])
                if point is not None:
                    elements.append(["wire", layer, point, (x, y)])
                point = (x, y)
                at = close + 1
            elif word == "RECT":
                close = words.index(")", at)
                elements.append(["rect", layer, point, tuple(int(value) for value in words[at + 2:close])])
                at = close + 1
            elif word in self.KEYWORDS:
                raise ValueError(f"{word} in a path is not handled: {' '.join(words)}")
            else:
                joined = [name for name in self.vias.get(word, []) if name in self.layers]
                if layer not in joined or len(joined) != 2:
                    raise ValueError(f"via {word} on {layer} joins {joined}")
                other = joined[1] if joined[0] == layer else joined[0]
                elements.append(["via", (layer, other), point, word])
                layer = other
                at += 1
        return {"prefix": prefix, "elements": elements, "words": words}


def contacts(element):
    kind, layer, point, extra = element
    if kind == "wire":
        return [(layer, *point), (layer, *extra)]
    if kind == "via":
        return [(layer[0], *point), (layer[1], *point)]
    return [(layer, *point)]


def covers(element, contact):
    kind, layer, point, extra = element
    if contact in contacts(element):
        return True
    if kind != "wire" or contact[0] != layer:
        return False
    (x1, y1), (x2, y2) = point, extra
    return min(x1, x2) <= contact[1] <= max(x1, x2) and min(y1, y2) <= contact[2] <= max(y1, y2)


def inside(contact, pin):
    layer, xmin, ymin, xmax, ymax = pin
    return contact[0] == layer and xmin <= contact[1] <= xmax and ymin <= contact[2] <= ymax


def on_pin(element, pin):
    for box in pin:
        if any(inside(contact, box) for contact in contacts(element)):
            return True
        kind, layer, start, end = element
        if kind == "wire" and layer == box[0] \
                and min(start[0], end[0]) <= box[3] and max(start[0], end[0]) >= box[1] \
                and min(start[1], end[1]) <= box[4] and max(start[1], end[1]) >= box[2]:
            return True
    return False


def prune_net(wiring, lost, kept):
    elements = [element for path in wiring.paths for element in path["elements"]]
    owner = [index for index, path in enumerate(wiring.paths) for _ in path["elements"]]
    alive = set(range(len(elements)))

    # a patch holds nothing: it only widens the wire or via it sits on
    def touched(contact, this):
        return any(covers(elements[other], contact) for other in alive if other != this and elements[other][0] != "rect") \
            or any(inside(contact, box) for pin in kept for box in pin)

    # ends that were open before the change stay as they are
    open_before = {(index, contact) for index in alive for contact in contacts(elements[index])
                   if not touched(contact, index)}
    removed = {index for index in alive if any(on_pin(elements[index], pin) for pin in lost)}
    alive -= removed
    trimmed = set()
    changed = True
    while changed:
        changed = False
        for index in sorted(alive):
            element = elements[index]
            for contact in contacts(element):
                if (index, contact) in open_before or touched(contact, index):
                    continue
                if element[0] != "wire":
                    alive.discard(index)
                    removed.add(index)
                    changed = True
                    break
                # back to the nearest point that another element or pin holds
                layer, start, end = element[1], element[2], element[3]
                loose, other = (start, end) if contact[1:] == start else (end, start)
                held = [other] + [point[1:] for peer in alive if peer != index and elements[peer][0] != "rect"
                                  for point in contacts(elements[peer]) if covers(element, point)]
                nearest = min(held, key=lambda point: abs(point[0] - loose[0]) + abs(point[1] - loose[1]))
                if nearest == other:
                    alive.discard(index)
                    removed.add(index)
                else:
                    elements[index] = ["wire", layer, nearest, other]
                    trimmed.add(index)
                changed = True
                break
    return elements, owner, alive, removed, trimmed


def connected_pins(elements, alive, pins):
    parent = {index: index for index in alive}

    def root(index):
        while parent[index] != index:
            parent[index] = parent[parent[index]]
            index = parent[index]
        return index

    ordered = sorted(alive)
    for first in ordered:
        for second in ordered:
            if second > first and any(covers(elements[second], contact) for contact in contacts(elements[first])) \
                    or second > first and any(covers(elements[first], contact) for contact in contacts(elements[second])):
                parent[root(first)] = root(second)
    reached = {}
    for number, pin in enumerate(pins):
        for index in alive:
            if on_pin(elements[index], pin):
                reached[number] = root(index)
                break
    return reached, len({root(index) for index in alive})


def path_text(path, elements):
    words = list(path["prefix"])
    point = None
    for element in elements:
        kind, layer, start, extra = element
        if kind == "wire":
            if point != start:
                words += ["(", str(start[0]), str(start[1]), ")"]
            words += ["(", str(extra[0]), str(extra[1]), ")"]
            point = extra
        elif kind == "via":
            if point != start:
                words += ["(", str(start[0]), str(start[1]), ")"]
            words.append(extra)
            point = start
        else:
            if point != start:
                words += ["(", str(start[0]), str(start[1]), ")"]
            words += ["RECT", "(", *(str(value) for value in extra), ")"]
            point = start
    return " ".join(words)


def prune(arguments):
    layers, vias = routing_layers(arguments.tech_lef)
    lines, statements, via_lines = sections(arguments.patched)
    def_vias(via_lines, vias)
    by_net = {}
    with open(arguments.pins) as handle:
        for line in handle:
            if not line.strip():
                continue
            net, kind, inst, pin, layer, *box = line.rstrip("\n").split("\t")
            entry = by_net.setdefault(net, {"lost": {}, "kept": {}, "gained": {}})
            entry[kind].setdefault((inst, pin), []).append((layer, *(int(value) for value in box)))
    replacement = {}
    faults = []
    for net, named in sorted(by_net.items()):
        pins_of = {kind: list(boxes.values()) for kind, boxes in named.items()}
        if net not in statements:
            faults.append(f"net {net} missing from {arguments.patched}")
            continue
        first, last = statements[net]
        text = "".join(lines[first:last])
        try:
            wiring = Wiring(text, layers, vias)
        except ValueError as error:
            faults.append(f"net {net}: {error}")
            continue
        everything = [element for path in wiring.paths for element in path["elements"]]
        reached_before, _ = connected_pins(everything, set(range(len(everything))), pins_of["kept"])
        elements, owner, alive, removed, trimmed = prune_net(wiring, pins_of["lost"], pins_of["kept"])
        reached, pieces = connected_pins(elements, alive, pins_of["kept"])
        # every kept pin that the wiring reached before, in one piece
        missing = set(reached_before) - set(reached)
        if len(reached_before) > 1 and (missing or len(set(reached.values())) > 1):
            faults.append(f"net {net}: the wiring left reaches {len(reached)} of the {len(reached_before)} kept pins "
                          f"that it reached before, in {len(set(reached.values()))} pieces")
        if pins_of["lost"] and not removed:
            faults.append(f"net {net}: no wire or via ends on its {len(pins_of['lost'])} lost pins")
        paths = []
        for index, path in enumerate(wiring.paths):
            members = [number for number, path_index in enumerate(owner) if path_index == index]
            if all(number in alive and number not in trimmed for number in members):
                paths.append(" ".join(path["words"]))
            elif all(number not in alive for number in members):
                continue
            elif len(members) == 1:
                paths.append(path_text(path, [elements[members[0]]]))
            else:
                faults.append(f"net {net}: a path of {len(members)} pieces is cut in part")
        length = lambda chosen: sum(abs(elements[number][2][0] - elements[number][3][0])
                                    + abs(elements[number][2][1] - elements[number][3][1])
                                    for number in chosen if elements[number][0] == "wire")
        statement = wiring.header
        if paths:
            statement += "\n      + ROUTED " + "\n      NEW ".join(paths)
        replacement[first] = (last, statement + " ;\n")
        counts = {kind: len(pins_of[kind]) for kind in ("lost", "kept", "gained")}
        print(f"def_prune: {net}: {counts['lost']} pins lost, {counts['kept']} kept ({len(reached_before)} of them on "
              f"its wires), {counts['gained']} gained; {len(removed)} of {len(elements)} wires, vias and patches cut, "
              f"{len(trimmed)} wires shortened, {length(alive) / 1000:.3f} um of wire left")
    if faults:
        for fault in faults:
            print(f"def_prune: {fault}")
        print("def_prune: FAIL")
        return 1
    write(lines, replacement, arguments.out)
    print(f"def_prune: {len(replacement)} nets pruned in {arguments.patched}, wrote {arguments.out}")
    return 0


def main():
    parser = argparse.ArgumentParser(description="wiring of a metal-only change in DEF")
    commands = parser.add_subparsers(dest="command", required=True)
    cut = commands.add_parser("prune")
    cut.add_argument("patched")
    cut.add_argument("pins", help="pins of the nets to prune: net, lost|kept|gained, instance, pin, layer, box")
    cut.add_argument("tech_lef")
    cut.add_argument("out")
    join = commands.add_parser("splice")
    join.add_argument("patched")
    join.add_argument("routed")
    join.add_argument("nets")
    join.add_argument("out")
    join.add_argument("kept", nargs="?")
    arguments = parser.parse_args()
    return prune(arguments) if arguments.command == "prune" else splice(arguments)


if __name__ == "__main__":
    sys.exit(main())
