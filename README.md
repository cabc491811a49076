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
| `foulard_dmm` | 1 | 1,194 cycles | 1.000 ns and 1.111 ns (two bins of one layout) | 194.94 x 130.68 um | 2.2 (from 2.0) |
| `foulard_dmm_2l` | 2 (`DMM_SHELL_LANES=2`) | 811 cycles | 1.000 ns | 204.66 x 137.16 um | 2.2 (from 2.1) |

<img src="runs/layout_2l.png" width="320" alt="routed layout of foulard_dmm_2l, spare groups marked">

**Status: release 2.2, both designs signed off again; one of its four RTL
defects stays open.** Release 2.2 mends three defects that releases 2.0 and
2.1 share: a flush at the edge at which a cluster starts hung the block, a
flush kept the beats in the ports' skid buffers, and an APB reset alone could
apply the last core-register access again. Both designs were laid out anew
from the mended RTL (release 2.0's final DEF 061cfe01e8eb, the derivative's
1338f97790b6) and signed off with `--record`:
`SIGNOFF PASS foulard_dmm_1ghz: 29 passed` (run `signoff_2_2_1ghz`),
`SIGNOFF PASS foulard_dmm_2l: 29 passed` (run `signoff_2_2_2l`) and `SIGNOFF PASS foulard_dmm: 28 passed` (run `signoff_2_2_900`, the 1.111 ns bin), with every project check PASS and both final netlists
proved equal to the RTL. The fourth defect is open: a vertex named by a run
of triangles stalls the triangle stream (see Open items). The figures below
come from those runs ([runs/release.rst](runs/release.rst), section "Release
2.2"). The scripts of commit 6e6a25f rebuild both final DEFs byte for byte,
every stage from synthesis on rerun. `make ci` in a fresh clone of
71fac90 passed 29 of 29 steps in 676 s.

The specification is [doc/plan.rst](doc/plan.rst) (release 2.0 in section
"1 GHz speed grade (release 2.0)", the derivative in "Two-lane derivative
(release 2.1)"), the port and register behaviour
[doc/interface.rst](doc/interface.rst), the review table
[doc/design_review.rst](doc/design_review.rst), the project's own checks
[doc/checks.rst](doc/checks.rst) and the integration notes
[doc/integration.rst](doc/integration.rst).

## Targets and results

Measured on the release 2.2 layouts. Release 2.0's column is its 1 GHz bin;
its 1.111 ns bin reads setup +156.5 ps, IR VDD 1.59% and VSS 1.88%, 64.347 mW.

| Figure | Target | `foulard_dmm_2l` | `foulard_dmm` (`foulard_dmm_1ghz`) | Run |
|---|---|---|---|---|
| Sign-off | `SIGNOFF PASS`, with the die-area, lane and cluster goals | `SIGNOFF PASS`, 29 passed; die 28,071 of 28,072 um2, 2 lanes, 1.014 of 1.05 | `SIGNOFF PASS`, 29 passed; die 25,475 um2, 1 lane, 1.038 of 1.05 | `signoff_2_2_2l`, `signoff_2_2_1ghz` |
| Cluster period, workload | at most 840 (two lanes) and 1,207 (one lane) cycles | 811 cycles | 1,194 cycles | sign-off `bench` |
| Cluster period, eight fans of 32 triangles | as above | 885 cycles (missed) | 1,268 cycles (missed) | `make bench-fan` |
| Setup, SS, `func` | at least +20 ps at 1.000 ns | +43.1 ps | +45.5 ps | sign-off `slack` |
| Hold, FF, both modes | at least +5 ps | +5.8 ps | +6.6 ps | sign-off `slack` |
| IR drop per rail, workload | at most 2.35% (limit 2.5%) | VDD 1.28%, VSS 1.29% | VDD 1.72%, VSS 2.03% | sign-off `ir` |
| IR drop per rail, full-load estimate | at most 2.35% | VDD 1.78%, VSS 1.80% at 90.119 mW (estimate on the final layout, run `grid_final_2_2`) | not made | `make grid-final` |
| Workload power | reported | 66.617 mW | 69.235 mW | sign-off `power` |
| Starting utilization | 54 +- 1%, spares aside | 54.1% (54.5% with them) | 54.6% (54.9% with them) | `make check-floorplan` |
| Cells | at most 111,000 | 57,523 synthesized, 62,107 placed | 47,466 synthesized, 53,566 placed | sign-off `size` |
| SLVT, off-list | at most 20%, 0 | 9.9%, 0 | 10.9%, 0 | `make check-slvt`, `check-celllist-final` |
| Idle power | at most 11% of full load | 0.909 of 12.200 mW, 7.5% | 0.841 of 8.774 mW, 9.6% | `make check-power` |
| Gating, idle clocks | at least 98%; 119 flops, no macro | 98.6% of 8,458; 119, no macro | 98.5% of 7,716; 119, no macro | `make check-gating`, `check-idle-clocks` |
| Hold cells by class | reported | 701: port 449, scan 123, other 101, macro 28 | 1,133: port 539, macro 273, other 189, scan 132 | `make hold-classes` |
| Scan | 16 chains flushed | 16 of 16, 8,403 flops | 16 of 16, 7,668 flops | `make check-scan` |
| Spares | every group unchanged through final | 55 groups, 880 cells; farthest site 19.93 um | 48 groups, 768 cells; farthest site 18.07 um | `make check-spares` |
| Pins | release 2.0's by side and order | 445 of 445 | release 1.4's, 445 of 445 | `make check-pin-sides`, `check-pins` |
| Equivalence | placed and final netlists equal to the RTL | both, with the define | both | `make equivalence`, `equivalence-final` |
| Coverage, mutants | 100/99.37%; 96.7% and 85.0% | 100/99.38%; 96.7% (29 of 30), 90.0% | 100/99.38%; 96.7%, 85.0% | sign-off `coverage`, `mutants` |
| DRC, routing | 0 violations | 0; 94,879 stock markers on 59 of 294 windows | 0; 73,526 stock markers on 56 of 280 windows | sign-off `drc`, `routing` |

## Open items

- A vertex named by a run of triangles stalls the triangle stream. Each
  accumulator bank applies one update a cycle, and such a vertex takes its
  bank's whole rate. A fan of 256 triangles is taken in 374 cycles, and full
  clusters ordered as eight fans of 32 take 1,268 cycles at one lane and 885
  at two, against 1,207 and 840 (`make bench-fan`, whose three runs on
  these lists fail and which is outside CI and `make signoff`). A second add
  path per bank removes the stall but costs about 600 um2 (an estimate from
  the bank's synthesis area), which takes release 2.0 from 54.6% to about 57%
  starting utilization on its locked outline, past the floorplan's 55%
  bound (specification, section "Pipeline and hazards"). The mend waits for
  a decision on area.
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
  [doc/checks.rst](doc/checks.rst): release 2.0's 13, 104 and 109 are caught
  by the gate watch and 103 by no test; at two lanes 13, 103 and 108 survive and the gate watch catches each.
- The derivative's full-load drop is an estimate. Each lane's
  direction-word select takes the outputs of all eight accumulator macros.
- The ECO stage and its planted faults (`eco/`, `make eco-faults`) run
  outside CI and `make signoff`, at commit d4feb25 on release 2.0's layout
  de5c7bf27151; release 2.2 needed no ECO, and they were not run on the new
  layouts. The ECO stage has no proof or sign-off configuration of its own.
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

The flush and crossing-reset benches run as extra benches of all three
sign-off configurations, so they count in its coverage and mutants and run in
`make ci`. `make bench-fan` runs the shared-vertex bench outside CI; its runs
on vertex runs fail while the stall is open. Single benches and checks are
described in [doc/checks.rst](doc/checks.rst).

The project's sign-off is the installed `signoff` command, and only `SIGNOFF
PASS` signs a design off. The synthesis, layout, simulation and equivalence
tools, with their versions, are in [tools/README.rst](tools/README.rst).
OpenROAD, KLayout, Verilator, Python 3 and the ASAP7 platform of
OpenROAD-flow-scripts under `$FLOW_HOME` are needed too.

## Releases

Releases 1.0 to 2.1 were built by `make signoff` in a checkout of their
commit; release 2.2 by its record runs on layouts that its commit rebuilds.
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
