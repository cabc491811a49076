#!/usr/bin/env python3
import json
import sys

BUFFER = "BUFx4_ASAP7_75t_L"


def main():
    patch_path, misses_path, out_path = sys.argv[1:4]
    with open(patch_path) as handle:
        patch = json.load(handle)
    with open(misses_path) as handle:
        misses = [line.rstrip("\n").split("\t") for line in handle if line.strip()]
    if not misses:
        sys.exit(f"hold_spares: FAIL, no hold miss in {misses_path}")
    taken = set(patch["nets"]) | {cell["name"] for cell in patch["add"]}
    number = 0
    for inst, pin, net, corner, slack in misses:
        number += 1
        while f"eco_hold_{number}" in taken or f"eco_hold_net_{number}" in taken:
            number += 1
        name, new_net = f"eco_hold_{number}", f"eco_hold_net_{number}"
        patch["nets"].append(new_net)
        patch["add"].append({"name": name, "master": BUFFER, "pins": {"A": net, "Y": new_net}})
        patch["reconnect"].append({"inst": inst, "pin": pin, "net": new_net})
        print(f"hold_spares: {name} ({BUFFER}) in front of {inst}/{pin}, {slack} ps at {corner}, reads {net}")
    with open(out_path, "w") as handle:
        handle.write("{\n" + ",\n".join(
            f' "{key}": [' + ("\n" + ",\n".join(f"  {json.dumps(item)}" for item in items) + "\n ]" if items else "]")
            for key, items in patch.items()) + "\n}\n")
    print(f"hold_spares: {len(misses)} buffers added, wrote {out_path}")


if __name__ == "__main__":
    main()
