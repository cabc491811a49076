#!/usr/bin/env python3
"""Files that the release 1.2 sign-off configuration reads from the build.

design  writes the patched copy's design.json with every path of the copied
        folders pointing into the copy. The sign-off command takes the paths
        of a design.json from the project's root, so the copy's own file would
        name release 1.1's RTL and bench.
frozen  writes the [frozen] exceptions of the ECO from its patch: each cell
        that the patch removes and each flop that it adds, with the reason.
"""

import argparse
import json
import os

COPIED = ("rtl/", "model/", "tb/", "tests/", "constraints/")


def in_copy(path, copy):
    if path.startswith(copy.rstrip("/") + "/") or not path.startswith(COPIED):
        return path
    return os.path.join(copy, path)


def design(arguments):
    with open(os.path.join(arguments.copy, "design.json")) as handle:
        description = json.load(handle)
    description["files"] = [in_copy(path, arguments.copy) for path in description["files"]]
    description["inc"] = [in_copy(path, arguments.copy) for path in description["inc"]]
    bench = description["bench"]
    for key in ("files", "inc", "data"):
        bench[key] = [in_copy(path, arguments.copy) for path in bench[key]]
    description["model"] = in_copy(description["model"], arguments.copy)
    for macro in description["macros"]:
        macro["model"] = [in_copy(path, arguments.copy) for path in macro["model"]]
    missing = [path for path in description["files"] + bench["files"] if not os.path.isfile(path)]
    if missing:
        raise SystemExit(f"signoff_inputs: FAIL, the copy lacks {' '.join(missing)}")
    with open(arguments.out, "w") as handle:
        json.dump(description, handle, indent=2)
        handle.write("\n")
    print(f"signoff_inputs: {arguments.out}: {len(description['files'])} RTL files and "
          f"{len(bench['files'])} bench files under {arguments.copy}")


def toml_string(text):
    return '"' + text.replace("\\", "\\\\").replace('"', '\\"') + '"'


def count(number, noun):
    return f"{number} {noun}" if number == 1 else f"{number} {noun}s"


def frozen(arguments):
    with open(arguments.patch) as handle:
        patch = json.load(handle)
    entries = []
    for name in patch["remove"]:
        entries.append((name, "removed: drives nothing once the patch has moved its loads"))
    for flop in patch["flops"]:
        entries.append((flop["name"], f"added: new flop of the patch, on the clock net of {flop['beside']}"))
    if not entries:
        raise SystemExit(f"signoff_inputs: FAIL, {arguments.patch} removes no cell and adds no flop")
    lines = ["# eco/signoff_inputs.py writes this file from the ECO's patch (make eco-signoff-inputs), and",
             "# make update-eco-except copies it to eco/frozen_except.toml; sign-off compares the two", ""]
    lines += [f"# {name}: {reason}" for name, reason in entries]
    lines += ["", "[frozen]", "except = ["]
    lines += [f"    {toml_string(name)}," for name, _ in entries]
    lines += ["]",
              "reason = " + toml_string(
                  f"the functional patch of release 1.2 removes {count(len(patch['remove']), 'cell')} that drive "
                  f"nothing once their loads have moved, and adds {count(len(patch['flops']), 'flop')} on the "
                  "clock net of the register beside each; every other start cell keeps its place"),
              ""]
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(lines))
    print(f"signoff_inputs: {arguments.out}: {len(patch['remove'])} removed cells, {len(patch['flops'])} added flops")


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("design")
    command.add_argument("--copy", required=True)
    command.add_argument("--out", required=True)
    command = commands.add_parser("frozen")
    command.add_argument("--patch", required=True)
    command.add_argument("--out", required=True)
    arguments = parser.parse_args()
    os.makedirs(os.path.dirname(arguments.out) or ".", exist_ok=True)
    {"design": design, "frozen": frozen}[arguments.command](arguments)


if __name__ == "__main__":
    main()
