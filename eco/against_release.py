#!/usr/bin/env python3
"""Release 1.2 against release 1.1, from their two whole sign-off runs.

Reads the report.json and drc/violations.txt of the sign-off run of each
configuration and judges the targets of release 1.2 that compare the two
layouts (plan section 9, "Targets of the release"):

- setup and hold slack at every corner and mode no more than 2 ps below
  release 1.1's;
- static IR drop of each rail within 0.05 percentage points of release 1.1's;
- no DRC marker in the ECO's layout that release 1.1's lacks (the same rule at
  the same box; the deck runs on the same windows in both runs, and a window
  set that differs fails the check).

A figure or report section that is missing fails the check. Exit status 0 only
when every item passes.
"""

import argparse
import json
import os
import re
import sys

SLACK_TOLERANCE_NS = 0.002
IR_TOLERANCE_POINTS = 0.05
SLACK_KEY = re.compile(r"^(setup|hold)_slack_([a-z]+)_([A-Z]+)_ns$")
IR_ITEM = re.compile(r"^drop/(\S+)$")
IR_TEXT = re.compile(r"^([0-9.]+) %")
WINDOWS_NOTE = re.compile(r"the deck ran on (\d+) of the die's (\d+) windows")


def load_report(path):
    if not os.path.isfile(path):
        sys.exit(f"against_release: FAIL, no report {path}")
    with open(path) as handle:
        return json.load(handle)


def slacks(report, path):
    found = {}
    for key, value in report.get("figures", {}).items():
        match = SLACK_KEY.match(key)
        if match:
            found[match.groups()] = float(value)
    if not found:
        sys.exit(f"against_release: FAIL, {path} has no slack by mode and corner")
    return found


def drops(report, path):
    check = report.get("checks", {}).get("ir")
    if not check:
        sys.exit(f"against_release: FAIL, {path} has no ir check")
    found = {}
    for item in check.get("items", []):
        match = IR_ITEM.match(item.get("name", ""))
        if not match:
            continue
        value = IR_TEXT.match(item.get("text", ""))
        if not value:
            sys.exit(f"against_release: FAIL, unread ir item in {path}: {item}")
        found[match.group(1)] = float(value.group(1))
    if not found:
        sys.exit(f"against_release: FAIL, {path} has no drop by rail")
    return found


def drc_windows(report, path):
    check = report.get("checks", {}).get("drc")
    if not check:
        sys.exit(f"against_release: FAIL, {path} has no drc check")
    for note in check.get("notes", []):
        match = WINDOWS_NOTE.search(note)
        if match:
            return match.group(0)
    sys.exit(f"against_release: FAIL, the drc check of {path} names no window set")


def markers(path):
    if not os.path.isfile(path):
        sys.exit(f"against_release: FAIL, no marker list {path}")
    found = set()
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields:
                continue
            if len(fields) != 5:
                sys.exit(f"against_release: FAIL, unread line {number} of {path}: {line.rstrip()}")
            rule = fields[0]
            box = tuple(round(float(value), 4) for value in fields[1:])
            found.add((rule, box))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--base", required=True, help="release 1.1's sign-off output folder")
    parser.add_argument("--eco", required=True, help="release 1.2's sign-off output folder")
    arguments = parser.parse_args()

    base_report = load_report(os.path.join(arguments.base, "report.json"))
    eco_report = load_report(os.path.join(arguments.eco, "report.json"))
    failed = 0

    base_slacks = slacks(base_report, arguments.base)
    eco_slacks = slacks(eco_report, arguments.eco)
    for key in sorted(base_slacks):
        kind, mode, corner = key
        if key not in eco_slacks:
            print(f"against_release: {kind} {mode} {corner}: no figure in the ECO's report: FAIL")
            failed += 1
            continue
        change_ps = (eco_slacks[key] - base_slacks[key]) * 1000.0
        verdict = "PASS" if change_ps >= -SLACK_TOLERANCE_NS * 1000.0 - 1e-9 else "FAIL"
        failed += verdict == "FAIL"
        print(f"against_release: {kind} {mode} {corner}: {base_slacks[key] * 1000.0:+.1f} -> "
              f"{eco_slacks[key] * 1000.0:+.1f} ps ({change_ps:+.1f}), at most 2 ps lower: {verdict}")

    base_drops = drops(base_report, arguments.base)
    eco_drops = drops(eco_report, arguments.eco)
    for rail in sorted(base_drops):
        if rail not in eco_drops:
            print(f"against_release: IR {rail}: no figure in the ECO's report: FAIL")
            failed += 1
            continue
        change = eco_drops[rail] - base_drops[rail]
        verdict = "PASS" if abs(change) <= IR_TOLERANCE_POINTS else "FAIL"
        failed += verdict == "FAIL"
        print(f"against_release: IR {rail}: {base_drops[rail]:.4f} -> {eco_drops[rail]:.4f}% ({change:+.4f} points), "
              f"within 0.05 points: {verdict}")

    base_windows = drc_windows(base_report, arguments.base)
    eco_windows = drc_windows(eco_report, arguments.eco)
    if base_windows != eco_windows:
        print(f"against_release: DRC windows differ ('{base_windows}' against '{eco_windows}'): FAIL")
        failed += 1
    base_markers = markers(os.path.join(arguments.base, "drc", "violations.txt"))
    eco_markers = markers(os.path.join(arguments.eco, "drc", "violations.txt"))
    new = sorted(eco_markers - base_markers)
    gone = len(base_markers - eco_markers)
    by_rule = {}
    for rule, _ in new:
        by_rule[rule] = by_rule.get(rule, 0) + 1
    for rule, box in new[:40]:
        print(f"against_release: DRC marker that release 1.1 lacks: {rule} at {box[0]:.4f} {box[1]:.4f} {box[2]:.4f} {box[3]:.4f}")
    if len(new) > 40:
        print(f"against_release: ... and {len(new) - 40} more")
    verdict = "PASS" if not new else "FAIL"
    failed += verdict == "FAIL"
    rules = ", ".join(f"{rule} {count}" for rule, count in sorted(by_rule.items())) or "none"
    print(f"against_release: DRC markers {len(base_markers)} -> {len(eco_markers)} on {eco_windows}; "
          f"{len(new)} that release 1.1 lacks ({rules}), {gone} of release 1.1's gone: {verdict}")

    if failed:
        print(f"against_release: FAIL, {failed} items")
        return 1
    print("against_release: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
