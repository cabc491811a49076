#!/usr/bin/env python3
import json
import sys

KEYS = {"remove", "nets", "add", "reconnect", "flops", "endpoints"}


def field(value, what):
    if not isinstance(value, str) or not value or any(c in value for c in "\t\n\r "):
        sys.exit(f"patch_table: {what} {value!r} is not a plain name")
    return value


def pins(entry, what):
    items = entry.get("pins")
    if not isinstance(items, dict) or not items:
        sys.exit(f"patch_table: {what} has no pins")
    return [field(x, f"{what} pin") for pin, net in sorted(items.items()) for x in (pin, net)]


def main():
    source, table = sys.argv[1:3]
    with open(source) as handle:
        patch = json.load(handle)
    unknown = set(patch) - KEYS
    if unknown:
        sys.exit(f"patch_table: unknown keys {sorted(unknown)}")
    rows = []
    for name in patch.get("remove", []):
        rows.append(["remove", field(name, "removed instance")])
    for name in patch.get("nets", []):
        rows.append(["net", field(name, "net")])
    for entry in patch.get("add", []):
        name = field(entry.get("name"), "added instance")
        rows.append(["add", name, field(entry.get("master"), f"master of {name}")] + pins(entry, name))
    for entry in patch.get("reconnect", []):
        rows.append(["reconnect", field(entry.get("inst"), "reconnected instance"),
                     field(entry.get("pin"), "reconnected pin"), field(entry.get("net"), "net")])
    for entry in patch.get("flops", []):
        name = field(entry.get("name"), "flop")
        beside = entry.get("beside")
        if not isinstance(beside, list) or not beside:
            sys.exit(f"patch_table: flop {name} has no registers beside it")
        beside = ",".join(f"{field(register, f'register beside {name}')}={int(shared)}" for register, shared in beside)
        rows.append(["flop", name, field(entry.get("master"), f"master of {name}"), beside] + pins(entry, name))
    for entry in patch.get("endpoints", []):
        kind = entry.get("kind")
        if kind not in ("changed", "new"):
            sys.exit(f"patch_table: endpoint kind {kind!r}")
        rows.append(["endpoint", field(entry.get("name"), "endpoint"), kind])
    with open(table, "w") as handle:
        for row in rows:
            handle.write("\t".join(row) + "\n")
    counts = {kind: sum(1 for row in rows if row[0] == kind)
              for kind in ("remove", "net", "add", "reconnect", "flop", "endpoint")}
    print("patch_table: read", source, ", ".join(f"{count} {kind}" for kind, count in counts.items()))


if __name__ == "__main__":
    main()
