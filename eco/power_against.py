#!/usr/bin/env python3
"""Standard-cell power of the ECO layout against release 1.1's, window by window.

Reads the logs of two power checks (scripts/power_windows.tcl) and fails when
the full-load or the idle standard-cell power of the second differs from the
first's by more than the tolerance.
"""

import argparse
import re
import sys

WINDOW = re.compile(r"^power: (load|idle)\s+window \S+ to \S+ ns, standard cells ([0-9.]+) mW")


def windows(path):
    figures = {}
    with open(path) as handle:
        for line in handle:
            match = WINDOW.match(line)
            if match:
                figures[match.group(1)] = float(match.group(2))
    missing = {"load", "idle"} - set(figures)
    if missing:
        print(f"power_against: FAIL, {path} gives no {' or '.join(sorted(missing))} window")
        sys.exit(1)
    return figures


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--base", required=True, help="power log of release 1.1")
    parser.add_argument("--eco", required=True, help="power log of the ECO layout")
    parser.add_argument("--tolerance-pct", type=float, default=1.0)
    arguments = parser.parse_args()
    print(f"power_against: read {arguments.base} {arguments.eco}")
    base = windows(arguments.base)
    eco = windows(arguments.eco)
    failed = False
    for window in ("load", "idle"):
        change = 100.0 * (eco[window] / base[window] - 1.0) if base[window] > 0 else float("inf")
        verdict = "PASS" if abs(change) <= arguments.tolerance_pct else "FAIL"
        failed |= verdict == "FAIL"
        print(f"power_against: {window} standard cells {base[window]:.3f} -> {eco[window]:.3f} mW "
              f"({change:+.2f}%), within {arguments.tolerance_pct:g}%: {verdict}")
    print(f"power_against: {'FAIL' if failed else 'PASS'}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
