#!/usr/bin/env python3
# Splice the wiring of the routed nets of a metal-only change into the
# patched DEF: each listed net's statement in the patched DEF (pins, and no
# wires unless the net is in the optional file of kept nets) gives way to the
# same net's statement from the routing session's DEF.
# Nothing else of the patched DEF changes, so every other wire, cell and
# filler stays as it is. Fails where a listed net's pins differ between the
# two files or the two files define other vias.
import re
import sys


def sections(path):
    """The lines of a DEF, with the NETS statements by name and the VIAS section."""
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


def main():
    patched_path, routed_path, nets_path, out_path = sys.argv[1:5]
    with open(nets_path) as handle:
        nets = handle.read().split()
    kept = set()
    if len(sys.argv) > 5:
        with open(sys.argv[5]) as handle:
            kept = set(handle.read().split())
    patched, patched_nets, patched_vias = sections(patched_path)
    routed, routed_nets, routed_vias = sections(routed_path)
    faults = []
    if patched_vias != routed_vias:
        faults.append("the VIAS sections differ")
    replacement = {}
    for name in nets:
        if name not in patched_nets or name not in routed_nets:
            faults.append(f"net {name} missing from {patched_path if name not in patched_nets else routed_path}")
            continue
        first, last = patched_nets[name]
        old = "".join(patched[first:last])
        begin, end = routed_nets[name]
        new = "".join(routed[begin:end])
        if pins(old) != pins(new):
            faults.append(f"net {name} has other pins in {routed_path}")
        if "ROUTED" in old and name not in kept:
            faults.append(f"net {name} has wires in {patched_path}")
        if "ROUTED" not in new:
            faults.append(f"net {name} has no wires in {routed_path}")
        replacement[first] = (last, new)
    if faults:
        for fault in faults:
            print(f"def_splice: {fault}")
        print("def_splice: FAIL")
        sys.exit(1)
    out = []
    index = 0
    while index < len(patched):
        if index in replacement:
            last, new = replacement[index]
            out.append(new)
            index = last
        else:
            out.append(patched[index])
            index += 1
    with open(out_path, "w") as handle:
        handle.writelines(out)
    print(f"def_splice: {len(replacement)} nets of {routed_path} spliced into {patched_path}, wrote {out_path}")


if __name__ == "__main__":
    main()
