#!/usr/bin/env python3
"""Write the restricted cell list from the installed ASAP7 views, and the flow's do-not-use list.

Usage: celllist.py PLATFORM_DIR OUT_DIR PROJECT_LIST

The restricted list (restricted.txt) applies the three rules of the statement
of work and nothing else. The flow's do-not-use list (dont_use.txt) is every
cell that the rules remove and the project's own cells of PROJECT_LIST.
"""

import gzip
import itertools
import pathlib
import re
import sys

FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
CORNERS = ("SS", "TT", "FF")
FAMILIES = {"AO": "211120", "OA": "211120", "INVBUF": "220122", "SIMPLE": "211120", "SEQ": "220123"}
MULTI_BIT = ("DFFHQNV2X", "DFFHQNV4X", "DFFHQNH2V2X")


def read_text(path):
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rt") as handle:
        return handle.read()


def liberty_cells(path):
    """Return {cell: {"sequential": kind or None, "functions": {pin: text}}}."""
    cells = {}
    depth = 0
    cell = None
    pin = None
    pin_depth = 0
    for line in read_text(path).splitlines():
        stripped = line.strip()
        match = re.match(r"cell\s*\(\s*\"?([\w]+)\"?\s*\)", stripped)
        if match and depth == 1:
            cell = match.group(1)
            cells[cell] = {"sequential": None, "functions": {}}
        elif cell and depth == 2:
            if re.match(r"ff(_bank)?\s*\(", stripped):
                cells[cell]["sequential"] = "flop"
            elif re.match(r"latch(_bank)?\s*\(", stripped):
                cells[cell]["sequential"] = cells[cell]["sequential"] or "latch"
            elif stripped.startswith("clock_gating_integrated_cell"):
                cells[cell]["sequential"] = "clock gate"
            match = re.match(r"pin\s*\(\s*\"?(\w+)\"?\s*\)", stripped)
            if match:
                pin = match.group(1)
                pin_depth = depth + 1
        if cell and pin and depth == pin_depth:
            match = re.match(r"function\s*:\s*\"([^\"]*)\"", stripped)
            if match:
                cells[cell]["functions"][pin] = match.group(1)
        depth += line.count("{") - line.count("}")
        if depth < pin_depth:
            pin = None
        if depth <= 1:
            cell = None
    return cells


def lef_spacers(path):
    """Return the physical-only cells (taps, fill, decap) of a cell LEF."""
    names = []
    current = None
    for line in read_text(path).splitlines():
        match = re.match(r"MACRO\s+(\S+)", line)
        if match:
            current = match.group(1)
        match = re.match(r"\s*CLASS\s+CORE\s+(SPACER|WELLTAP)", line)
        if match and current:
            names.append((current, match.group(1).lower()))
    return names


def and_or_tree(name):
    """Parse the name of an AND-OR or OR-AND cell into (tree, inverted).

    A tree is ("and"|"or", [children]); a leaf is the letter of its input group.
    Returns None for cells of other kinds.
    """
    base = name.split("_")[0]
    match = re.match(r"^(AO|OA)(I?)(\d+)x", base)
    if match:
        kind, inverted, digits = match.groups()
        inner, outer = ("and", "or") if kind == "AO" else ("or", "and")
        groups = []
        for index, digit in enumerate(digits):
            letter = chr(ord("A") + index)
            leaves = [letter] * int(digit)
            groups.append(leaves[0] if len(leaves) == 1 else (inner, leaves))
        return (outer, groups), inverted == "I"
    match = re.match(r"^((?:[AO]\d)+)(I?)x", base)
    if match and len(match.group(1)) > 2:
        steps = re.findall(r"([AO])(\d)", match.group(1))
        tree = None
        letter = ord("A")
        for operator, digit in steps:
            kind = "and" if operator == "A" else "or"
            leaves = [chr(letter)] * int(digit)
            letter += 1
            tree = (kind, leaves) if tree is None else (kind, [tree] + leaves)
        return tree, match.group(2) == "I"
    return None


def stack_depth(tree, network):
    """Longest series chain of transistors in the pull-down or pull-up network."""
    if isinstance(tree, str):
        return 1
    kind, children = tree
    depths = [stack_depth(child, network) for child in children]
    series = (kind == "and") == (network == "pull-down")
    return sum(depths) if series else max(depths)


def evaluate_tree(tree, values):
    if isinstance(tree, str):
        return next(values[tree])
    kind, children = tree
    results = [evaluate_tree(child, values) for child in children]
    return all(results) if kind == "and" else any(results)


def liberty_expression(text):
    text = text.replace("!", " not ").replace("*", " and ").replace("&", " and ")
    text = text.replace("+", " or ").replace("|", " or ")
    return compile(text, "<function>", "eval")


def tree_matches_function(tree, inverted, function):
    """Compare the parsed tree with the Liberty function on every input."""
    pins = sorted(set(re.findall(r"[A-Z]\d*", function)))
    groups = {}
    for pin in pins:
        groups.setdefault(pin[0], []).append(pin)
    expression = liberty_expression(function)
    for bits in itertools.product((False, True), repeat=len(pins)):
        assignment = dict(zip(pins, bits))
        values = {letter: iter(assignment[pin] for pin in members) for letter, members in groups.items()}
        try:
            expected = evaluate_tree(tree, values)
        except StopIteration:
            return False
        if any(next(iterator, None) is not None for iterator in values.values()):
            return False
        if inverted:
            expected = not expected
        if bool(eval(expression, {}, assignment)) != expected:
            return False
    return True


def decide(name, flavour, info):
    """Return (allowed, reason) for one logic cell; every rule that removes it is named."""
    base = name.split("_")[0]
    reasons = []
    if re.search(r"xp\d", base):
        reasons.append("drive below x1")
    if flavour == "SLVT" and info["sequential"]:
        reasons.append(f"SLVT {info['sequential']}")
    parsed = and_or_tree(name)
    stacks = ""
    if parsed:
        tree, inverted = parsed
        function = next(iter(info["functions"].values()), "")
        if not tree_matches_function(tree, inverted, function):
            raise SystemExit(f"celllist: the name of {name} does not match its function {function!r}")
        pull_down = stack_depth(tree, "pull-down")
        pull_up = stack_depth(tree, "pull-up")
        stacks = f"stacks {pull_down} down, {pull_up} up"
        if max(pull_down, pull_up) >= 3:
            reasons.append(f"and-or with a three-input stack ({stacks})")
    if reasons:
        return False, "; ".join(reasons)
    return True, f"and-or, {stacks}" if stacks else "kept"


def project_list(path):
    """Return [(pattern, reason)] of the project's own do-not-use cells."""
    rows = []
    for line in path.read_text().splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        pattern, reason = line.split("\t", 1)
        rows.append((re.compile(pattern + "$"), reason.strip()))
    if not rows:
        raise SystemExit(f"celllist: {path} holds no cell")
    return rows


def main():
    if len(sys.argv) != 4:
        raise SystemExit(__doc__.strip())
    platform = pathlib.Path(sys.argv[1])
    out = pathlib.Path(sys.argv[2])
    own = project_list(pathlib.Path(sys.argv[3]))
    library_dir = platform / "lib" / "NLDM"

    # logic cells
    decisions = {}
    per_corner = {}
    for tag, flavour in FLAVOURS.items():
        for corner in CORNERS:
            files = [path for family, release in FAMILIES.items() for path in library_dir.glob(f"asap7sc7p5t_{family}_{flavour}_{corner}_nldm_{release}.lib*")]
            files += [path for family in MULTI_BIT for path in library_dir.glob(f"asap7sc7p5t_{family}_{flavour}_{corner}_nldm_FAKE.lib")]
            if len(files) != len(FAMILIES) + len(MULTI_BIT):
                raise SystemExit(f"celllist: expected {len(FAMILIES) + len(MULTI_BIT)} Liberty files for {flavour} {corner}, found {len(files)}")
            names = set()
            for path in sorted(files):
                for name, info in liberty_cells(path).items():
                    names.add(name)
                    if corner == "SS":
                        decisions[name] = (flavour, *decide(name, flavour, info))
            per_corner[(flavour, corner)] = names
    for (flavour, corner), names in per_corner.items():
        slow = per_corner[(flavour, "SS")]
        if names != slow:
            raise SystemExit(f"celllist: {flavour} {corner} and SS hold different cells: {sorted(names ^ slow)[:8]}")

    # physical-only cells
    for tag, flavour in FLAVOURS.items():
        for name, kind in lef_spacers(platform / "lef" / f"asap7sc7p5t_28_{tag}_1x_220121a.lef"):
            decisions[name] = (flavour, True, f"{kind} without transistors that drive a net")

    # the project's own cells, on top of the rules
    project = {}
    for pattern, reason in own:
        matched = [name for name in decisions if pattern.match(name)]
        if not matched:
            raise SystemExit(f"celllist: the project's pattern {pattern.pattern} matches no cell")
        for name in matched:
            project.setdefault(name, reason)

    out.mkdir(parents=True, exist_ok=True)
    allowed = sorted(name for name, (_, keep, _) in decisions.items() if keep)
    barred = sorted(name for name, (_, keep, _) in decisions.items() if not keep)
    flow_barred = sorted(set(barred) | set(project))
    (out / "restricted.txt").write_text("".join(f"{name}\n" for name in allowed))
    (out / "dont_use.txt").write_text("".join(f"{name}\n" for name in flow_barred))
    with open(out / "decisions.tsv", "w") as table:
        table.write("cell\tflavour\trestricted list\treason\tproject\n")
        for name in sorted(decisions):
            flavour, keep, reason = decisions[name]
            table.write(f"{name}\t{flavour}\t{'yes' if keep else 'no'}\t{reason}\t{project.get(name, '')}\n")

    for name in sorted(decisions):
        flavour, keep, reason = decisions[name]
        if name.endswith("_L") and and_or_tree(name):
            print(f"{name.split('_')[0]:14s} {'allowed' if keep else 'removed':8s} {reason}")
    own_only = sorted(set(project) - set(barred))
    for name in own_only:
        print(f"{name:28s} project  {project[name]}")
    print(f"celllist: restricted list {len(allowed)} cells, {len(barred)} removed by its rules; "
          f"the flow also leaves out {len(own_only)} of the project's own; written to {out}")


if __name__ == "__main__":
    main()
