#!/usr/bin/env python3
"""Full-load power of the two-lane derivative, estimated from release 2.0's
per-instance power at 1.000 ns, or with --two-lane-run from the derivative's
own per-instance power on sign-off's workload.

Writes the estimate by group and by macro to standard output, and with
--watts FILE the estimated power of every instance (name and watts, the
locked macro figures included) for the grid estimate.
"""

import argparse
import json
import math
import os

CLUSTERS = 12
LANES = (1, 2)

# cell count and standard-cell area (um2) of release 2.0's synthesis at
# 1.111 ns and of the derivative's trial synthesis at 1.000 ns
SYNTHESIS = {
    1: {"cells": 47469, "area": 12706.4 - 6201.0, "u_spass": 1026.4, "u_accum": 1975.3},
    2: {"cells": 57442, "area": 13895.0 - 6201.0, "u_spass": 2078.7, "u_accum": 2024.5},
}

LOCKED_MW = {"fakeram_256x128": 2.0, "fakeram_256x64": 2.0, "fakeregfile_32x46": 1.0, "fakeregfile_64x64": 1.0}

UNITS = ("u_intake", "u_tri_intake", "u_fnorm", "u_accum", "u_dir", "u_spass", "u_leaf", "u_result",
         "u_seq", "u_cdc", "u_apb")
ALWAYS_ON = ("u_seq", "u_cdc", "u_apb", "u_rst_sync_core", "u_rst_sync_apb")


def phases(lanes):
    """Cycles of each phase of a full cluster, as the specification's cluster period gives them."""
    return {
        "T": 256 + 12,
        "D": 128 + 12,
        "S": 3 * math.ceil(256 / lanes) + 12,
        "L": 64 + 1,
    }


def clocked_cycles(lanes):
    """Clock edges of each macro in one full cluster, from the port schedule and the gate enables.

    The accumulator, leaf and triangle-store macros sit behind group gates
    opened for whole phases, so they are clocked on every cycle of those
    phases whatever they access. Each replica is clocked only at its own
    accesses: the intake's 128 writes, one triangle-pass read a triangle, and
    the shell-pass reads of its own lane.
    """
    phase = phases(lanes)
    shell_reads = 3 * math.ceil(256 / lanes)
    replica = [128 + 256 + (shell_reads if lane < lanes else 0) for lane in range(3)]
    cycles = {f"u_accmem_b{bank}_{half}": phase["T"] + phase["D"] + phase["S"]
              for bank in range(4) for half in ("lo", "hi")}
    cycles.update({
        "u_leafmem_min": phase["S"] + phase["L"],
        "u_leafmem_max": phase["S"] + phase["L"],
        "u_tstore": phase["T"] + phase["S"],
        "u_vstore_a": replica[0],
        "u_vstore_b": replica[1],
        "u_vstore_c": replica[2],
    })
    return cycles


def size_ratio(unit):
    if unit in ("u_spass", "u_accum"):
        return SYNTHESIS[2][unit] / SYNTHESIS[1][unit]
    rest = [SYNTHESIS[lanes]["area"] - SYNTHESIS[lanes]["u_spass"] - SYNTHESIS[lanes]["u_accum"] for lanes in LANES]
    return rest[1] / rest[0]


def classify(instance):
    """Group of an instance for the split, and the scaling rule of its dynamic power."""
    head = instance.split(".")[0]
    macros = clocked_cycles(1)
    if head in macros:
        if instance.endswith((".u_rf", ".u_ram")):
            kind = {"u_accm": "accumulator macros", "u_leaf": "leaf macros", "u_tsto": "triangle store"}
            return "macros: " + kind.get(head[:6], "replica " + head[-1].upper()), ("macro", head)
        return "memory wrappers", ("macro", head)
    if head in ALWAYS_ON or head.startswith("reset_"):
        return "sequencer, APB, crossing, resets", ("always", None)
    if head in UNITS:
        return head, ("cluster", head)
    if head.startswith("macro_clock"):
        macro = head.replace("macro_clock_tap_", "").replace("macro_clock_", "").rsplit("_u_", 1)[0]
        return "clock tree", ("macro", macro)
    if head in ("u_accmem_gate", "u_leafmem_gate", "u_tstore_gate"):
        macro = {"u_accmem_gate": "u_accmem_b0_lo", "u_leafmem_gate": "u_leafmem_min",
                 "u_tstore_gate": "u_tstore"}[head]
        return "clock tree", ("macro", macro)
    if head.startswith("clkbuf_leaf_"):
        net = head.split("_", 3)[3]
        for unit in sorted(UNITS + tuple(macros), key=len, reverse=True):
            if net.startswith(unit + "_"):
                if unit in macros:
                    return "clock tree", ("macro", unit)
                return "clock tree", ("always", None) if unit in ALWAYS_ON else ("cluster", unit)
        return "clock tree", ("tree", None)
    if head.startswith(("clkbuf_", "port_clock", "u_unit_gate_")):
        return "clock tree", ("tree", None)
    if head.startswith("spare_"):
        return "spare cells", ("always", None)
    return "top level (ports, repair, hold)", ("cluster", None)


def factors(rule, scenario, timing):
    """Dynamic power of one rule in one scenario, relative to release 2.0's workload average."""
    kind, name = rule
    period = timing["period"]
    run = timing["run"]
    one = {"full": run[1] / (CLUSTERS * period[1]), "run": 1.0}[scenario]
    two = {"full": run[1] / (CLUSTERS * period[2]), "run": run[1] / run[2]}[scenario]
    if kind == "cluster":
        return one, two
    if kind == "macro":
        ratio = clocked_cycles(2)[name] / clocked_cycles(1)[name]
        return one, two * ratio
    if kind == "tree":
        return 1.0, SYNTHESIS[2]["cells"] / SYNTHESIS[1]["cells"]
    return 1.0, 1.0


def instances(run):
    """Instances with power in a sign-off folder: name, master, dynamic and leakage watts."""
    with open(os.path.join(run, "power", "instances.tsv")) as table:
        next(table)
        for line in table:
            instance, cell, internal, switching, leakage, total = line.rstrip("\n").split("\t")
            dynamic = float(internal) + float(switching)
            if dynamic + float(leakage) > 0.0:
                yield instance, cell, dynamic, float(leakage)


def two_lane_full_load(run, scenario, watts_file):
    """The derivative's own workload power scaled to full load.

    The workload's 12 clusters and its idle stretch are those of the bench, so
    the logic that follows the cluster and the macros, whose gates pass no edge
    in idle, draw their workload average times the run's cycles over those of
    the 12 clusters back to back. The clock trunk and the always-on logic run
    on every cycle, and leakage and the locked macro figures do not change.
    """
    report = json.load(open(os.path.join(run, "report.json")))
    figures = report["figures"]
    if figures.get("bench_shell_lanes") != 2:
        raise SystemExit(f"{run}: the bench did not run at two lanes")
    period = figures["bench_cluster_cycles"]
    cycles = figures["workload_ns"] / figures["period_clk_ns"]
    duty = cycles / (CLUSTERS * period)

    totals = {}
    macro_rows = {}
    watts = []
    for instance, cell, dynamic, leakage in instances(run):
        group, (kind, _) = classify(instance)
        locked = LOCKED_MW.get(cell, 0.0) * 1e-3
        scale = duty if kind in ("cluster", "macro") else 1.0
        values = (dynamic + leakage, dynamic * scale + leakage)
        row = totals.setdefault(group, [0.0, 0.0])
        row[0] += values[0]
        row[1] += values[1]
        if cell in LOCKED_MW:
            macro_rows[instance.split(".")[0]] = (cell, [value + locked for value in values])
        watts.append((instance, values[1 if scenario == "full" else 0] + locked))
    locked = sum(LOCKED_MW[cell] for cell, _ in macro_rows.values()) * 1e-3
    totals["macros: locked figures"] = [locked, locked]

    print(f"{run}: workload of {cycles:.0f} cycles with {CLUSTERS} clusters of {period:.0f}, "
          f"logic of the cluster and macros scaled by {duty:.4f} to full load")
    header = ("group", "2.1 workload", "2.1 full load")
    print(f"{header[0]:36s}{header[1]:>15s}{header[2]:>15s}")
    for group in sorted(totals, key=lambda group: -totals[group][1]):
        print(f"{group:36s}{totals[group][0] * 1e3:15.3f}{totals[group][1] * 1e3:15.3f}")
    sums = [sum(row[column] for row in totals.values()) * 1e3 for column in (0, 1)]
    print(f"{'total':36s}{sums[0]:15.3f}{sums[1]:15.3f}")
    print(f"{'sign-off power on the workload':36s}{figures['power_mw']:15.3f}")
    for item in report["checks"]["ir"]["items"]:
        print(f"sign-off {item['name']}: {item['text']}")

    print()
    print(f"{'macro':16s}{'master':20s}{header[1]:>15s}{header[2]:>15s}")
    for name in sorted(macro_rows):
        cell, values = macro_rows[name]
        print(f"{name:16s}{cell:20s}{values[0] * 1e3:15.3f}{values[1] * 1e3:15.3f}")

    if watts_file:
        with open(watts_file, "w") as out:
            for instance, power in watts:
                out.write(f"{instance}\t{power:.6e}\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("run", help="release 2.0's 1 GHz sign-off folder (report.json, power/instances.tsv), "
                                    "or the derivative's with --two-lane-run")
    parser.add_argument("--two-lane-period", type=float,
                        help="cluster_cycles of the derivative's bench workload")
    parser.add_argument("--two-lane-run", action="store_true",
                        help="RUN is a sign-off folder of the derivative: scale its own power from the workload")
    parser.add_argument("--watts", help="write every instance's two-lane power here")
    parser.add_argument("--scenario", choices=("full", "run", "release"), default="full",
                        help="power written by --watts: the derivative at steady full load or on the sign-off "
                             "workload, or release 2.0 as signed off")
    args = parser.parse_args()
    if args.two_lane_run:
        if args.scenario == "release":
            parser.error("--two-lane-run writes the derivative's power at full load or on the workload")
        two_lane_full_load(args.run, args.scenario, args.watts)
        return
    if args.two_lane_period is None:
        parser.error("release 2.0's folder needs --two-lane-period")

    report = json.load(open(os.path.join(args.run, "report.json")))
    figures = report["figures"]
    period = {1: figures["bench_cluster_cycles"], 2: args.two_lane_period}
    run_one = figures["workload_ns"] / figures["period_clk_ns"]
    # the workload's idle stretch and tail are fixed cycle counts, so the run
    # shortens by the clusters' cycles alone
    timing = {"period": period, "run": {1: run_one, 2: run_one - CLUSTERS * (period[1] - period[2])}}

    totals = {}
    macro_rows = {}
    watts = []
    for instance, cell, dynamic, leakage in instances(args.run):
        group, rule = classify(instance)
        unit = rule[1] if rule[0] == "cluster" and rule[1] else None
        leak_two = leakage * (size_ratio(unit) if unit else size_ratio(None))
        if cell in LOCKED_MW:
            leak_two = leakage
        values = [dynamic + leakage]
        for scenario in ("full", "run"):
            one, two = factors(rule, scenario, timing)
            values += [dynamic * one + leakage, dynamic * two + leak_two]
        row = totals.setdefault(group, [0.0] * 5)
        for column, value in enumerate(values):
            row[column] += value
        if cell in LOCKED_MW:
            macro_rows[instance.split(".")[0]] = (cell, values)
        if args.scenario == "release":
            power = dynamic + leakage
        else:
            power = dynamic * factors(rule, args.scenario, timing)[1] + leak_two
        power += LOCKED_MW.get(cell, 0.0) * 1e-3
        watts.append((instance, power))

    locked = sum(LOCKED_MW[cell] for cell, _ in macro_rows.values()) * 1e-3
    totals["macros: locked figures"] = [locked] * 5

    print(f"cluster period {period[1]:.0f} and {period[2]:.0f} cycles; sign-off workload "
          f"{timing['run'][1]:.0f} and {timing['run'][2]:.0f} cycles for {CLUSTERS} clusters")
    header = ("group", "2.0 workload", "2.0 full load", "2.1 full load", "2.1 workload")
    print(f"{header[0]:36s}" + "".join(f"{name:>15s}" for name in header[1:]))
    order = sorted(totals, key=lambda group: -totals[group][2])
    for group in order:
        values = totals[group]
        print(f"{group:36s}{values[0] * 1e3:15.3f}{values[1] * 1e3:15.3f}{values[2] * 1e3:15.3f}{values[4] * 1e3:15.3f}")
    sums = [sum(totals[group][column] for group in totals) for column in range(5)]
    print(f"{'total':36s}{sums[0] * 1e3:15.3f}{sums[1] * 1e3:15.3f}{sums[2] * 1e3:15.3f}{sums[4] * 1e3:15.3f}")

    print()
    print("each macro with its locked figure, clocked cycles a cluster at one and two lanes")
    print(f"{'macro':16s}{'master':20s}{'cycles 1':>9s}{'cycles 2':>9s}" + "".join(f"{name:>15s}" for name in header[1:]))
    one_lane = clocked_cycles(1)
    two_lanes = clocked_cycles(2)
    largest = {}
    for name in sorted(macro_rows):
        cell, values = macro_rows[name]
        figures = [value * 1e3 + LOCKED_MW[cell] for value in values]
        largest[cell] = max(largest.get(cell, 0.0), figures[2])
        print(f"{name:16s}{cell:20s}{one_lane[name]:9d}{two_lanes[name]:9d}{figures[0]:15.3f}{figures[1]:15.3f}"
              f"{figures[2]:15.3f}{figures[4]:15.3f}")
    print()
    print("two-lane full load of the largest instance of each master, for the bump-cell check")
    for cell, figure in sorted(largest.items()):
        print(f"{cell:20s}{figure:8.2f}")

    if args.watts:
        with open(args.watts, "w") as out:
            for instance, power in watts:
                out.write(f"{instance}\t{power:.6e}\n")


if __name__ == "__main__":
    main()
