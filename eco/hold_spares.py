#!/usr/bin/env python3
import json
import math
import os
import sys

BUFFER = "BUFx4_ASAP7_75t_L"


def read_rows(path):
    with open(path) as handle:
        return [line.rstrip("\n").split("\t") for line in handle if line.strip()]


def corner_slacks(text):
    return {corner: float(slack) for corner, slack in (item.split("=") for item in text.split(","))}


def slacks_text(slacks):
    return ",".join(f"{corner}={slack:.1f}" for corner, slack in slacks.items())


# buffers still needed at one endpoint, from the gain of those already in front of it
def buffers_needed(endpoint, buffers, before, now, target):
    count = 0
    for corner, slack in now.items():
        if slack >= target or corner not in before:
            continue
        gain = (slack - before[corner]) / buffers
        if gain <= 0:
            sys.exit(f"hold_spares: FAIL, {buffers} buffers in front of {endpoint} gained {slack - before[corner]:.1f} ps at {corner}")
        count = max(count, math.ceil((target - slack) / gain))
        print(f"hold_spares: {endpoint}: {gain:.1f} ps a buffer at {corner}, {target - slack:.1f} ps to go")
    return max(count, 1)


def main():
    patch_path, misses_path, history_path, target, out_path = sys.argv[1:6]
    target = float(target)
    with open(patch_path) as handle:
        patch = json.load(handle)
    misses = read_rows(misses_path)
    if not misses:
        sys.exit(f"hold_spares: FAIL, no hold miss in {misses_path}")

    # buffers in front of each endpoint so far, with its slacks before them
    history = {}
    if os.path.exists(history_path):
        for endpoint, buffers, before in read_rows(history_path):
            history[endpoint] = (int(buffers), corner_slacks(before))

    # A first buffer measures what a spare buffer gains on the path, and later
    # rounds add as many as that gain asks for. One buffer a round would take a
    # round for each buffer of a large miss.
    taken = set(patch["nets"]) | {cell["name"] for cell in patch["add"]}
    number = 0
    added = 0
    for inst, pin, net, corner, slack, by_corner in misses:
        endpoint = f"{inst}/{pin}"
        now = corner_slacks(by_corner)
        if endpoint in history:
            buffers, before = history[endpoint]
            count = buffers_needed(endpoint, buffers, before, now, target)
        else:
            buffers, before, count = 0, now, 1
        history[endpoint] = (buffers + count, before)

        source = net
        names = []
        for _ in range(count):
            number += 1
            while f"eco_hold_{number}" in taken or f"eco_hold_net_{number}" in taken:
                number += 1
            name, new_net = f"eco_hold_{number}", f"eco_hold_net_{number}"
            taken |= {name, new_net}
            patch["nets"].append(new_net)
            patch["add"].append({"name": name, "master": BUFFER, "pins": {"A": source, "Y": new_net}})
            names.append(name)
            source = new_net
        patch["reconnect"].append({"inst": inst, "pin": pin, "net": source})
        added += count
        print(f"hold_spares: {', '.join(names)} ({BUFFER}) in front of {endpoint}, {slack} ps at {corner}, reads {net}; "
              f"buffers there: {buffers + count}")

    with open(out_path, "w") as handle:
        handle.write("{\n" + ",\n".join(
            f' "{key}": [' + ("\n" + ",\n".join(f"  {json.dumps(item)}" for item in items) + "\n ]" if items else "]")
            for key, items in patch.items()) + "\n}\n")
    with open(history_path, "w") as handle:
        for endpoint, (buffers, before) in history.items():
            handle.write(f"{endpoint}\t{buffers}\t{slacks_text(before)}\n")
    print(f"hold_spares: {added} buffers added, wrote {out_path}")


if __name__ == "__main__":
    main()
