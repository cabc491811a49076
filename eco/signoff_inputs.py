#!/usr/bin/env python3
# Write the patched copy's design.json with every path of the copied folders
# pointing into the copy. The sign-off command takes the paths of a
# design.json from the project's root, so the copy's own file would name the
# released RTL and bench.
import argparse
import json
import os

COPIED = ("rtl/", "model/", "tb/", "tests/bench/", "constraints/")


def in_copy(path, copy):
    if path.startswith(copy.rstrip("/") + "/") or not path.startswith(COPIED):
        return path
    return os.path.join(copy, path)


def main():
    parser = argparse.ArgumentParser(description="design.json of the patched copy for sign-off")
    parser.add_argument("--copy", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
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
    os.makedirs(os.path.dirname(arguments.out) or ".", exist_ok=True)
    with open(arguments.out, "w") as handle:
        json.dump(description, handle, indent=2)
        handle.write("\n")
    print(f"signoff_inputs: {arguments.out}: {len(description['files'])} RTL files and "
          f"{len(bench['files'])} bench files under {arguments.copy}")


if __name__ == "__main__":
    main()
