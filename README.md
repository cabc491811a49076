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
| `foulard_dmm` | 1 | 1,194 cycles | 1.000 ns and 1.111 ns (two bins of one layout) | 204.66 x 137.16 um | 2.4 (from 2.0) |
| `foulard_dmm_2l` | 2 (`DMM_SHELL_LANES=2`) | 811 cycles | 1.000 ns | 212.76 x 142.56 um | 2.4 (from 2.1) |

<img src="runs/layout_2l.png" width="320" alt="routed layout of foulard_dmm_2l, spare groups marked">

**Status: release 2.4. Both designs are signed off in all three sign-off
configurations. A fan's centre now keeps its bank's hot path through its
run, and full clusters keep the cluster period in the slowest orders found,
but 20 of the 288 fan and bipyramid rim orders still take 1 to 11
cycles more than strips for 256 triangles (a listed miss).** Each accumulator
bank keeps its hot vertex until two triangles in a row have not named it,
and issues the hot vertex's updates from anywhere in an 11-entry queue
(specification, section "Pipeline and hazards"). The layouts (release 2.0's
design on 500 rows by 3,750 sites, the derivative on 520 by 3,900) were made
with the scripts of commit 0d47822 and signed off with `--record`:
`SIGNOFF PASS foulard_dmm_1ghz: 29 passed` (run `signoff_2_4_1ghz`),
`SIGNOFF PASS foulard_dmm: 28 passed` (run `signoff_2_4_900`, the 1.111 ns
bin) and `SIGNOFF PASS foulard_dmm_2l: 29 passed` (run `signoff_2_4_2l`).
Every project check passed and both final netlists are proved equal to the
RTL. The figures below come from those runs
([runs/release.rst](runs/release.rst), section "Release 2.4: the hot vertex
kept through its run").
`make ci` in a fresh clone of 1457d32 passed 37 of 37 steps in 1,040 s;
later commits change the README, the documents and run records, and the
default sign-off report of `make integration-figures` for the derivative.

The specification is [doc/plan.rst](doc/plan.rst) (release 2.0 in section
"1 GHz speed grade (release 2.0)", the derivative in "Two-lane derivative
(release 2.1)"), the port and register behaviour
[doc/interface.rst](doc/interface.rst), the review table
[doc/design_review.rst](doc/design_review.rst), the project's own checks
[doc/checks.rst](doc/checks.rst) and the integration notes
[doc/integration.rst](doc/integration.rst).

## Targets and results

Measured on the release 2.4 layouts. Release 2.0's column is its 1 GHz bin;
its 1.111 ns bin reads setup +156.1 ps, IR VDD 1.58% and VSS 1.58%, 64.533 mW.

| Figure | Target | `foulard_dmm_2l` | `foulard_dmm` (`foulard_dmm_1ghz`) | Run |
|---|---|---|---|---|
| Sign-off | `SIGNOFF PASS`, with the die-area, lane and cluster goals | `SIGNOFF PASS`, 29 passed; die 30,331 of 30,500 um2, 2 lanes, 1.014 of 1.05 | `SIGNOFF PASS`, 29 passed; die 28,071 of 28,200 um2, 1 lane, 1.038 of 1.05 | `signoff_2_4_2l`, `signoff_2_4_1ghz` |
| Cluster period, workload | at most 840 (two lanes) and 1,207 (one lane) cycles | 811 cycles | 1,194 cycles | sign-off `bench` |
| Cluster period, eight fans of 32 triangles | as above | 812 cycles | 1,195 cycles | `make bench-fan` |
| Cluster period, slowest fan and bipyramid orders | as above | 820 and 822 cycles | 1,203 and 1,205 cycles | `make bench-fan` |
| Triangles taken, fan of 256 around a vertex of each bank and (5, 6, r) | 256 plus the fill (4), as strips | 260 and 260 cycles | 260 and 260 cycles | `make bench-fan` |
| Triangles taken, every rim order: 126 fans around vertex 0, 126 around vertex 3, 36 bipyramids | as strips (260 cycles) | over in 6, 4 and 10, up to 265, 267 and 271 cycles (listed miss) | the same | `make bench-fan-orders` |
| Setup, SS, `func` | at least +20 ps at 1.000 ns | +44.2 ps | +45.1 ps | sign-off `slack` |
| Hold, FF, both modes | at least +5 ps | +5.9 ps | +7.4 ps | sign-off `slack` |
| IR drop per rail, workload | at most 2.35% (limit 2.5%) | VDD 1.24%, VSS 1.35% | VDD 1.71%, VSS 1.71% | sign-off `ir` |
| Workload power | reported | 66.842 mW | 69.437 mW | sign-off `power` |
| Starting utilization | 54 +- 1%, spares aside | 54.4% (54.7% with them) | 54.3% (54.6% with them) | `make check-floorplan` |
| Cells | at most 111,000 | 68,057 synthesized, 73,673 placed | 58,584 synthesized, 65,142 placed | sign-off `size` |
| SLVT, off-list | at most 20%, 0 | 10.0%, 0 | 15.2%, 0 | `make check-slvt`, `check-celllist-final` |
| Idle power | at most 11% of full load | 0.976 of 12.497 mW, 7.8% | 0.917 of 9.033 mW, 10.1% | `make check-power` |
| Gating, idle clocks | at least 98%; 119 flops, no macro | 98.6% of 8,786; 119, no macro | 98.5% of 8,044; 119, no macro | `make check-gating`, `check-idle-clocks` |
| Hold cells by class | reported | 1,057: port 657, other 229, scan 131, macro 40 | 983: other 391, port 278, macro 159, scan 155 | `make hold-classes` |
| Scan | 16 chains flushed | 16 of 16, 8,731 flops | 16 of 16, 7,996 flops | `make check-scan` |
| Spares | every group unchanged through final | 55 groups, 880 cells; farthest cell 19.20 um | 48 groups, 768 cells; farthest cell 19.00 um | `make check-spares` |
| Pins | release 2.0's by side and order | 445 of 445 | 445 of 445 | `make check-pin-sides` |
| Equivalence | placed and final netlists equal to the RTL | both, with the define | both | `make equivalence`, `equivalence-final` |
| Coverage, mutants | 100/99.37%; 96.7% and 85.0% | 100/99.46%; 96.7% (29 of 30), 90.0% | 100/99.46%; 96.7% (29 of 30), 90.0% | sign-off `coverage`, `mutants` |
| DRC, routing | 0 violations | 0; 105,056 stock markers on 66 of 330 windows | 0; 81,397 stock markers on 59 of 294 windows | sign-off `drc`, `routing` |

## Open items

- Rim orders that stall. A bank takes one update a cycle of its hot vertex
  and one of all its other vertices together. A fan whose rim crosses the
  centre's bank in long runs needs more: 6 of the 126 rim steps around
  vertex 0 take 261 to 265 cycles for 256 triangles, 4 of 126 around vertex
  3 take 262 to 267, and 10 of the 36 bipyramids 262 to 271. Two poles in
  one bank take 290, and a vertex kept hot by every second triangle held
  the design review's case to 369 cycles for 256 triangles on the 12-entry
  queue (review row Q2). Full clusters of the slowest fan and bipyramid orders keep the cluster
  period, 2 cycles under the bound at one lane. `make bench-fan-orders` runs
  the rim orders as a listed miss, outside `make ci` and sign-off, whose
  extra benches must pass with no mutant on. A third update a cycle into a
  bank, or an acquire that costs the main path no cycle, was not tried.
- The APB reset's crossing is ordered by one `pclk` cycle, not by a
  handshake: it holds while the two synchronizers resolve fewer than nine
  `clk` edges apart.
- The direction bounds hold by a worst-case derivation
  (`scripts/direction_figures.py --derivation`) only where every triangle is
  at least 8,192 grid steps high with a longest edge of at most 4 heights,
  and the derivation leaves 1.7% to the worst-case bound. A search near that
  limit found at most 4.08e-3, about half of the bound
  ([runs/release.rst](runs/release.rst), section "Release 2.3: direction
  precision"), so the conditions are conservative. A cluster whose extent
  passes 256 of its smallest triangle heights cannot meet them. The MED bound
  is measured on the case sets, not derived, and one cluster within the
  conditions has a mean above it (specification, section "Direction
  precision").
- The surviving mutants are clock-only or listed in
  [doc/checks.rst](doc/checks.rst): release 2.0's 14 and 102 are caught by
  the gate watch and 101 by no test; at two lanes 14, 101 and 109 survive
  and the gate watch catches each. Mutant 9 of release 2.4's draw (bank 3's
  queue losing the hot vertex's naming) survived the first sign-off runs and
  is caught by `fan_banks_intake` since 54da856.
- The derivative's full-load drop is an estimate. Each lane's
  direction-word select takes the outputs of all eight accumulator macros.
- The ECO stage and its planted faults (`eco/`, `make eco-faults`) run
  outside CI and `make signoff`, at commit d4feb25 on release 2.0's layout
  de5c7bf27151; releases 2.2 to 2.4 needed no ECO, and they were not run on
  the new layouts. The ECO stage has no proof or sign-off configuration of its own.
- Carried from release 1.4: the stop edge is not visible at the ports; the
  patch generator matches by signatures; the SRAM models are typical only and
  carry no power; DRC runs on sampled windows; LVS is sign-off's trace; the
  clock-tree budgets are the project's own.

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

`make ci` is the test of every landing: 37 steps for both designs side by
side within 15 cores, each with its log in `build/ci/` or
`build/foulard_dmm_2l/ci/`, ending with `N passed, N failed`. Release 2.0:
tool versions and `signoff lock`; sign-off's function groups; the
stop-on-error and wake-up benches with their planted faults; the
shared-vertex bench; the accumulator's unit and paths benches with their
planted faults; the clock-gate watch with its faults and mutants; the flow
through global placement with the floorplan, scan, pin-side, spare and
cell-list checks and their faults; the placed netlist's proof and its fault;
sign-off's early run. The derivative: its function groups and shared-vertex bench; its flow through
placement with the floorplan, scan, pin-side (and its fault), lane-path and
cell-list checks; its placed proof; its early run.

`make signoff` builds both designs from a clean checkout in nine parts, each
running even where one before it failed, and fails if any part failed:
release 2.0's layout, project checks, sign-off at 1.000 ns and at 1.111 ns
and final proof; then the derivative's layout, project checks, sign-off and
final proof. A whole sign-off run takes up to 36 GB, so run `make signoff`
alone. The thread counts are pinned in `flow/foulard_dmm/setup.tcl` (4, 6 for
routing; sign-off with `-j 4`).

The flush, crossing-reset, shared-vertex and both accumulator benches run as
extra benches of all three sign-off configurations, so they count in its
coverage and mutants and run in `make ci`. `make bench-fan-orders` runs the
shared-vertex bench's runs over every rim order, a listed miss, outside CI.
Single benches and checks are described in [doc/checks.rst](doc/checks.rst).

The project's sign-off is the installed `signoff` command, and only `SIGNOFF
PASS` signs a design off. The synthesis, layout, simulation and equivalence
tools, with their versions, are in [tools/README.rst](tools/README.rst).
OpenROAD, KLayout, Verilator, Python 3 and the ASAP7 platform of
OpenROAD-flow-scripts under `$FLOW_HOME` are needed too.

## Releases

Releases 1.0 to 2.1 were built by `make signoff` in a checkout of their
commit; releases 2.2 to 2.4 by their record runs on layouts that their
commits rebuild.
Each release's record is in [runs/release.rst](runs/release.rst).

| Release | Commit | Change |
|---|---|---|
| 1.0 | 4984104 | First release, signed off on the restricted cell list at 900 MHz |
| 1.1 | 53006b0 | A second clock-gate level and hold repair on known wires: idle power 13.2% to 10.1% of full load, hold cells 3,904 to 1,098; three own objectives missed |
| 1.2 | de92b41 | `CONTROL.stop_on_error`, an all-layer ECO on release 1.1's layout (13 cells added, 4 removed) |
| 1.3 | 16abcc4 | Release 1.2's change in the RTL and 48 groups of spare cells, a new base for metal-only changes |
| 1.4 | e16ff05 | `ERRORS.stopped` and `ID` 0x444D4D03, a metal-only ECO on release 1.3's layout |
| 2.0 | fcfc154 | The 1 GHz speed grade: release 1.4 in the RTL, closed at 1.000 ns and signed off in two bins from one layout |
| 2.1 | f66f47c | The two-lane derivative `foulard_dmm_2l` (811-cycle cluster) on its own outline, beside release 2.0 rebuilt unchanged |
| 2.2 | 6e6a25f | Flush and APB-reset defects mended in the RTL, both designs laid out and signed off again; the stall on vertex runs stays open |
| 2.3 | 70a2e40 | A hot add path in each accumulator bank mends the stall on vertex runs; both designs on larger outlines, release 2.0's over its die-area goal |
| 2.4 | 1457d32 | The hot vertex kept through its run and issued from anywhere in its bank's queue; both designs on new outlines within their die-area goals, all three configurations signed off |
