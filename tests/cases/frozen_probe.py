#!/usr/bin/env python3
"""Edited copies of a final DEF for probing the sign-off command's frozen check.

Each variant changes the start DEF in a few known ways, and a scratch
configuration freezes the start. The configuration takes the design file (the
1 GHz grade's by default), the limits file of the same name and the file's
clock period for the constraints:

    python3 tests/cases/frozen_probe.py START.def OUT_FOLDER [--design DESIGN_FILE]
    signoff run OUT_FOLDER/probe.toml -D variant=NAME --only frozen --out OUT_FOLDER/run_NAME
"""

import argparse
import json
import os
import re

# variant: list of edits (kind, instance, argument)
VARIANTS = {
    "filler": [
        ("remove", "FILLER_0_10", None),
        ("move", "FILLER_0_100", 54),
    ],
    "tap": [
        ("remove", "TAP_TAPCELL_ROW_0_1_3470", None),
    ],
    "logic": [
        ("move", "u_seq._0808_", 54),
        ("resize", "u_seq._0676_", "AO22x2_ASAP7_75t_R"),
        ("remove", "u_seq._0577_", None),
        ("add", "probe_added_buffer", ("BUFx2_ASAP7_75t_L", 1620, 1080, None)),
        ("add", "u_seq.probe_added_flop", ("SDFHx1_ASAP7_75t_L", 134082, 15660, ("clknet_leaf_26_clk", "CLK"))),
    ],
    "names": [
        ("move", "u_seq._0808_", 54),
        ("remove", "u_seq._0577_", None),
        ("remove", "u_seq.errors\\[7\\]$_SDFF_PP0_", None),
        ("add", "u_seq.probe_added_flop", ("SDFHx1_ASAP7_75t_L", 134082, 15660, ("clknet_leaf_26_clk", "CLK"))),
    ],
    "added": [
        ("add", "probe_loaded_buffer", ("BUFx2_ASAP7_75t_L", 134082, 14040, ("u_seq._0068_", "A"))),
        ("add", "probe_floating_buffer", ("BUFx2_ASAP7_75t_L", 134190, 14040, None)),
    ],
}

# the edits of "logic" with a listed exception for each name, and those of
# "names" with patterns and both spellings of a bus bit
EXCEPT = {
    "probe_except.toml": ["u_seq._0808_", "u_seq._0676_", "u_seq._0577_", "probe_added_buffer", "u_seq.probe_added_flop"],
    "probe_patterns.toml": ["u_seq._05*", "u_seq._0808_", "u_seq.probe_added_fl*", "u_seq.errors[7]*", "u_seq.errors\\[7\\]*"],
}

CONFIG = """include = "{limits}"
design = "{design}"

[vars]
variant = "logic"

[files]
synth = "build/flow/synth/foulard_dmm.v"
def = "{out}/$variant.def"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = {{ CLK_PERIOD = "{period}" }}
{macros}

[frozen]
start = "{start}"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
{except_line}"""


MACROS = ["fakeram_256x128", "fakeram_256x64", "fakeregfile_32x46", "fakeregfile_64x64"]


def component_pattern(name):
    return re.compile(r"^    - " + re.escape(name) + r" (\S+) (.*)\( (-?\d+) (-?\d+) \) (\S+) ;$")


def edit(lines, edits):
    components = next(i for i, line in enumerate(lines) if line.startswith("COMPONENTS "))
    end = next(i for i, line in enumerate(lines) if line.startswith("END COMPONENTS"))
    removed = []
    added = []
    for kind, name, argument in edits:
        if kind == "add":
            master, x, y, connection = argument
            added.append(f"    - {name} {master} + PLACED ( {x} {y} ) N ;\n")
            if connection:
                net, pin = connection
                start = f"    - {net} ("
                index = next(i for i in range(end, len(lines)) if lines[i].startswith(start))
                head, plus, tail = lines[index].rstrip("\n").partition(" +")
                lines[index] = f"{head} ( {name} {pin} ){plus}{tail}\n"
            continue
        pattern = component_pattern(name)
        index = next(i for i in range(components, end) if pattern.match(lines[i].rstrip("\n")))
        master, status, x, y, orient = pattern.match(lines[index].rstrip("\n")).groups()
        if kind == "remove":
            removed.append(index)
            pin = re.compile(r" \( " + re.escape(name) + r" \S+ \)")
            for i in range(end, len(lines)):
                if name.split(".")[-1] in lines[i]:
                    lines[i] = pin.sub("", lines[i])
        elif kind == "move":
            lines[index] = f"    - {name} {master} {status}( {int(x) + argument} {y} ) {orient} ;\n"
        elif kind == "resize":
            lines[index] = f"    - {name} {argument} {status}( {x} {y} ) {orient} ;\n"
    for index in sorted(removed, reverse=True):
        del lines[index]
        end -= 1
    lines[end:end] = added
    count = int(lines[components].split()[1]) - len(removed) + len(added)
    lines[components] = f"COMPONENTS {count} ;\n"
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start")
    parser.add_argument("out")
    parser.add_argument("--design", default="designs/foulard_dmm_1ghz.json")
    arguments = parser.parse_args()
    with open(arguments.design) as handle:
        period_ps = round(1000 * json.load(handle)["clocks"][0]["period_ns"])
    stem = os.path.splitext(os.path.basename(arguments.design))[0]
    limits = f"signoff/{stem}.limits.toml"
    os.makedirs(arguments.out, exist_ok=True)
    with open(arguments.start) as handle:
        original = handle.readlines()
    for variant, edits in VARIANTS.items():
        with open(os.path.join(arguments.out, variant + ".def"), "w") as handle:
            handle.writelines(edit(list(original), edits))
        print(f"frozen_probe: {variant}: {len(edits)} edits")
    macros = "".join(f'\n[[macro]]\nname = "{macro}"\nmodel = ["rtl/models/{macro}.sv"]\n' for macro in MACROS)
    configurations = {"probe.toml": ""}
    for name, names in EXCEPT.items():
        configurations[name] = "except = [" + ", ".join('"' + item.replace("\\", "\\\\") + '"' for item in names) + "]\n" \
            + 'reason = "probe: the listed cells were moved, resized, removed or added on purpose"\n'
    for name, line in configurations.items():
        with open(os.path.join(arguments.out, name), "w") as handle:
            handle.write(CONFIG.format(limits=limits, design=arguments.design, period=period_ps, out=arguments.out,
                                       start=arguments.start, except_line=line, macros=macros))


if __name__ == "__main__":
    main()
