# Foulard-DMM

Foulard-DMM is the displacement-micromap direction and shell-bound refit
engine of a ray-tracing BVH builder. It takes the skinned vertices and the
triangles of one cluster (up to 128 vertices and 256 triangles) on two streams,
forms an area-weighted normal per vertex, normalizes it to FP16, places each
vertex on an inner and an outer shell, and merges each triangle's prism box into
the bounds of its leaf. It is a flat ASAP7 block with 14 SRAM macros on a
restricted cell list, in two designs from one RTL:

| Design | Shell lanes | Cluster period | Period | Die | Release |
|---|---|---|---|---|---|
| `foulard_dmm` | 1 | 1,194 cycles | 1.000 ns and 1.111 ns (two bins of one layout) | 194.94 x 130.68 um | 2.0 |
| `foulard_dmm_2l` | 2 (`DMM_SHELL_LANES=2`) | 811 cycles | 1.000 ns | 204.66 x 137.16 um | 2.1 |

<img src="runs/layout_2l.png" width="320" alt="routed layout of foulard_dmm_2l, spare groups marked">

**Status: release 2.1 signed off.** `make signoff` in a fresh clone of
f66f47c, with an empty build folder, an empty `HOME` and the pinned
thread counts, ran its nine parts in sequence with exit 0 in 156 minutes
(run `release_2_1`):
`SIGNOFF PASS foulard_dmm_1ghz: 30 passed`, `SIGNOFF PASS foulard_dmm: 29
passed` and `SIGNOFF PASS foulard_dmm_2l: 30 passed`, every project check of
both designs PASS, and both final netlists proved equal to the RTL. Release
2.0 was rebuilt unchanged in the same run (final DEF de5c7bf27151). The
derivative's final DEF is e11c4b2b1e7c. `make ci` in a fresh clone of
f66f47c passed 29 of 29 steps in 1,076 s, beside the release run. The
figures below come from that release run
([runs/release.rst](runs/release.rst)). The commits after f66f47c change
documents and records, and add `make grid-final`, which runs outside CI and
`make signoff`.

The specification is [doc/plan.rst](doc/plan.rst) (release 2.0 in section
"1 GHz speed grade (release 2.0)", the derivative in "Two-lane derivative
(release 2.1)"), the port and register behaviour
[doc/interface.rst](doc/interface.rst), the review table
[doc/design_review.rst](doc/design_review.rst), the project's own checks
[doc/checks.rst](doc/checks.rst) and the integration notes
[doc/integration.rst](doc/integration.rst). The derivative's runs are in
[runs/first_pass_2l.rst](runs/first_pass_2l.rst),
[runs/closure_2l.rst](runs/closure_2l.rst) and
[runs/bench_2l.rst](runs/bench_2l.rst); release 2.0's in
[runs/grade_2_0.rst](runs/grade_2_0.rst).

## Targets and results

Measured in the release run at f66f47c. Release 2.0's column is its
1 GHz bin; its 1.111 ns bin reads setup +151.3 ps, IR VDD 1.59% and VSS
1.87%, 64.396 mW.

| Figure | Release 2.1 target | `foulard_dmm_2l` | Release 2.0 (`foulard_dmm_1ghz`) | Run |
|---|---|---|---|---|
| Sign-off | `SIGNOFF PASS`, with the die-area, lane and cluster goals | `SIGNOFF PASS foulard_dmm_2l: 30 passed`; goals: die 28,071 of 28,072 um2, 2 lanes, 1.014 of 1.05 | `SIGNOFF PASS`, 30 and 29 passed | sign-off |
| Cluster period | at most 840 cycles; per-cluster checks pass | 811 cycles, 0.811 us | 1,194 cycles, 1.194 us | sign-off `bench`, `goals` |
| Setup, SS, `func` | at least +20 ps at 1.000 ns | +39.9 ps | +40.3 ps | sign-off `slack` |
| Hold, FF, both modes | at least +5 ps | +6.4 ps | +6.4 ps | sign-off `slack` |
| IR drop per rail, workload | at most 2.35% (limit 2.5%) | VDD 1.28%, VSS 1.29% | VDD 1.72%, VSS 2.02% | sign-off `ir` |
| IR drop per rail, full-load estimate | at most 2.35% | VDD 1.78%, VSS 1.79% at 90.246 mW (estimate on the final layout) | not made | `make grid-final` |
| Workload power | reported | 66.696 mW | 69.288 mW | sign-off `power` |
| Starting utilization | 54 +- 1%, spares aside | 54.1% (54.5% with them) | 54.6% | `make check-floorplan` |
| Cells | at most 111,000 | 57,428 synthesized, 62,113 placed | 47,455 and 54,011 | sign-off `size` |
| SLVT, off-list | at most 20%, 0 | 10.4%, 0 | 11.1%, 0 | `make check-slvt`, `check-celllist-final` |
| Idle power | at most 11% of full load | 0.902 of 12.306 mW, 7.3% | 0.876 of 8.846 mW, 9.9% | `make check-power` |
| Gating, idle clocks | at least 98%; 119 flops, no macro | 98.6% of 8,458; 119, no macro | 98.5% of 7,716; 119, no macro | `make check-gating`, `check-idle-clocks` |
| Hold cells by class | reported | 757: port 218, macro 182, other 179, scan 178 | 1,025: port 646, other 203, scan 102, macro 74 | `make hold-classes` |
| Scan | 16 chains flushed | 16 of 16, 8,403 flops | 16 of 16, 7,668 flops | `make check-scan` |
| Spares | every group unchanged through final | 55 groups, 880 cells; farthest site 19.93 um | 48 groups, 768 cells | `make check-spares` |
| Pins | release 2.0's by side and order | 445 of 445 | release 1.4's, 445 of 445 | `make check-pin-sides`, `check-pins` |
| Equivalence | placed and final netlists equal to the RTL | both, with the define | both | `make equivalence`, `equivalence-final` |
| Coverage, mutants | 100/99.37%; 96.7% and 85.0% | 100/99.37%; 96.7% (29 of 30), 90.0% | 100/99.37%; 96.7%, 85.0% | sign-off `coverage`, `mutants` |
| DRC, routing | 0 violations | 0; 95,939 stock markers on 59 of 294 windows | 0; 75,100 on 56 of 280 | sign-off `drc`, `routing` |

## Open items

- The surviving mutants are clock-only or listed in
  [doc/checks.rst](doc/checks.rst): at two lanes 13, 103 and 108 survive
  sign-off's draw and the gate watch catches each; release 2.0's 103 is
  caught by no test.
- Each lane's direction-word select takes the outputs of all eight
  accumulator macros, since the lane's column choice is a register that
  synthesis keeps (specification, derivative's floorplan). It costs load on
  the macro outputs and is not changed in this release.
- The derivative's full-load drop is an estimate. Sign-off's power follows
  the macros' clock edges, not their accesses.
- The ECO stage has no proof or sign-off configuration of its own since
  release 1.4's retired, stops at a used spare flop's name on an ECO layout,
  and has no fallback when the spare BUFx4 near a hold miss run out.
- Carried from release 1.4: the stop edge is not visible at the ports; the
  patch generator matches by signatures, so the proofs are the check; the
  SRAM models are typical only and carry no power; DRC runs on sampled
  windows; LVS is sign-off's trace; the clock-tree budgets are the project's
  own.
- `tb/pending` holds only its locked `*` row. No target of either release is
  missed.

## Hand-off

`make views` writes each design's abstract, timing models at SS, TT and FF,
routed netlist, SPEF and constraints; `make update-views` copies the
abstract and models into `views/` (release 2.0) or `views/foulard_dmm_2l/`,
and the `[[rebuilt]]` items hold them. Both designs name the cell
`foulard_dmm`, so a chip library holds one of the two.

| File | Built by |
|---|---|
| `build/flow/final/foulard_dmm.gds`, `build/foulard_dmm_2l/flow/final/foulard_dmm.gds` | `make gds` (`make check-gds-repeat` streams it twice and compares) |
| `views/`, `views/foulard_dmm_2l/` | `make views`, `make update-views` |
| `.../views/foulard_dmm.v`, `.spef`, `_func.sdc`, `_shift.sdc` | `make views` |
| `.../celllist/restricted.txt`, `flow/check_celllist.py` | `make celllist`; the check runs on every netlist |

Make selects the derivative with `DESIGN_FILE=designs/foulard_dmm_2l.json`
(build folder `build/foulard_dmm_2l/`, block files `flow/foulard_dmm_2l/`,
configuration `signoff/foulard_dmm_2l.toml`).

## Building and testing

`make` builds the flow through global placement, with the spare cells, at
the period of the design file that `DESIGN_FILE` names
(`designs/foulard_dmm_1ghz.json` unless it is set), and checks the
synthesized and placed netlists against the restricted cell list.

`make ci` is the test of every landing: 29 steps for both designs side by
side within 15 cores, each with its log in `build/ci/` or
`build/foulard_dmm_2l/ci/`, ending with `N passed, N failed`. Release 2.0:
tool versions and `signoff lock`; sign-off's function groups and the
stop-on-error and wake-up benches with their planted faults; the clock-gate
watch; the flow through global placement with the floorplan, scan, spare and
cell-list checks and their faults; the placed netlist's proof; sign-off's
early run. The derivative: its function groups; its flow through placement
with the floorplan, scan, pin-side (and its fault), lane-path and cell-list
checks; its placed proof; its early run.

`make signoff` builds both designs from a clean checkout in nine parts, each
running even where one before it failed, and fails if any part failed:
release 2.0's layout, project checks, sign-off at 1.000 ns and at 1.111 ns
and final proof; then the derivative's layout, project checks, sign-off and
final proof. A whole sign-off run takes up to 36 GB, so run `make signoff`
alone. The thread counts are pinned in `flow/foulard_dmm/setup.tcl` (4, 6 for
routing; sign-off with `-j 4`).

`make eco-faults` runs the ECO stage's planted faults on release 2.0's
database, outside CI. Single benches and checks are described in
[doc/checks.rst](doc/checks.rst).

The project's sign-off is the installed `signoff` command, and only `SIGNOFF
PASS` signs a design off. The synthesis, layout, simulation and equivalence
tools, with their versions, are in [tools/README.rst](tools/README.rst).
OpenROAD, KLayout, Verilator, Python 3 and the ASAP7 platform of
OpenROAD-flow-scripts under `$FLOW_HOME` are needed too.

## Releases

Each release is built by `make signoff` in a checkout of its commit. Its
record and its status at release are in [runs/release.rst](runs/release.rst).

| Release | Commit | Change |
|---|---|---|
| 1.0 | 4984104 | First release, signed off on the restricted cell list at 900 MHz |
| 1.1 | 53006b0 | A second clock-gate level and hold repair on known wires: idle power 13.2% to 10.1% of full load, hold cells 3,904 to 1,098; three own objectives missed |
| 1.2 | de92b41 | `CONTROL.stop_on_error`, an all-layer ECO on release 1.1's layout (13 cells added, 4 removed) |
| 1.3 | 16abcc4 | Release 1.2's change in the RTL and 48 groups of spare cells, a new base for metal-only changes |
| 1.4 | e16ff05 | `ERRORS.stopped` and `ID` 0x444D4D03, a metal-only ECO on release 1.3's layout |
| 2.0 | fcfc154 | The 1 GHz speed grade: release 1.4 in the RTL, closed at 1.000 ns and signed off in two bins from one layout |
| 2.1 | f66f47c | The two-lane derivative `foulard_dmm_2l` (811-cycle cluster) on its own outline, beside release 2.0 rebuilt unchanged |
