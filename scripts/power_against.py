import argparse
import re
import sys

WINDOW = re.compile(r"^power: (load|idle)\s+window \S+ to \S+ ns, standard cells ([0-9.]+) mW")

parser = argparse.ArgumentParser(description="standard-cell power of a changed layout against the release's, window by window")
parser.add_argument("--base", required=True, help="log of the release's power check")
parser.add_argument("--changed", required=True, help="log of the power check of the changed layout")
parser.add_argument("--load-tolerance", type=float, required=True, help="largest change of the full-load figure in percent")
parser.add_argument("--idle-tolerance", type=float, required=True, help="largest change of the idle figure in percent")
parser.add_argument("--idle-share", type=float, required=True, help="largest idle figure of the changed layout in percent of its full-load figure")
arguments = parser.parse_args()


def fail(reason):
    print(f"power_against: FAIL, {reason}")
    sys.exit(1)


def windows(path):
    print(f"power_against: read {path}")
    figures = {}
    try:
        with open(path) as handle:
            for line in handle:
                match = WINDOW.match(line)
                if match:
                    if match.group(1) in figures:
                        fail(f"{path} gives the {match.group(1)} window twice")
                    figures[match.group(1)] = float(match.group(2))
    except OSError as error:
        fail(error)
    missing = sorted({"load", "idle"} - set(figures))
    if missing:
        fail(f"{path} gives no {' or '.join(missing)} window")
    if figures["load"] <= 0:
        fail(f"{path} gives no full-load power")
    return figures


base = windows(arguments.base)
changed = windows(arguments.changed)

# the logs give mW to three decimals, so each change is good to about 0.5 uW
faults = []
for window, tolerance in (("load", arguments.load_tolerance), ("idle", arguments.idle_tolerance)):
    change = 100.0 * (changed[window] / base[window] - 1.0)
    verdict = "PASS" if abs(change) <= tolerance else "FAIL"
    if verdict == "FAIL":
        faults.append(f"{window} {change:+.2f}%")
    print(f"power_against: {window} standard cells {base[window]:.3f} -> {changed[window]:.3f} mW ({change:+.2f}%), "
          f"within {tolerance:g}%: {verdict}")
share = 100.0 * changed["idle"] / changed["load"]
verdict = "PASS" if share <= arguments.idle_share else "FAIL"
if verdict == "FAIL":
    faults.append(f"idle {share:.2f}% of full load")
print(f"power_against: idle over full load {100.0 * base['idle'] / base['load']:.2f}% -> {share:.2f}%, "
      f"at most {arguments.idle_share:g}%: {verdict}")
if faults:
    fail(", ".join(faults))
print("power_against: PASS")
