# Foulard-DMM

Foulard-DMM is the displacement-micromap direction and shell-bound refit
engine of a ray-tracing BVH builder. It takes the skinned vertices and the
triangles of one cluster (up to 128 vertices and 256 triangles) on two streams,
forms an area-weighted normal per vertex, normalizes it to FP16, places each
vertex on an inner and an outer shell, and merges each triangle's prism box into
the bounds of its leaf. It is a flat ASAP7 block with 14 SRAM macros on a
restricted cell list. Release 2.0 is its 1 GHz speed grade: release 1.4's
function, registers, ports, pins, pin order and outline, closed at 1.000 ns,
with 47,455 synthesized cells (54,011 standard cells after layout, taps and
fillers aside, with the clock tree, 1,025 hold cells and 768 spare cells in
48 groups).

<img src="runs/layout.png" width="320" alt="routed layout of foulard_dmm, spare groups in red">

Release 2.1 adds the two-lane derivative `foulard_dmm_2l` for a cluster that
needs a result about every 800 cycles: the same RTL with `SHELL_LANES` at 2
(the define `DMM_SHELL_LANES=2`) on an outline of its own, at 1.000 ns. It
is in work. Its first full pass is described below, and release 2.0 stays
the block's signed-off release.

One layout serves two bins. It is signed off at 1.000 ns with
`signoff/foulard_dmm_1ghz.toml` and at 1.111 ns with
`signoff/foulard_dmm.toml`. Each bin has its design file in `designs/`, and
the constraints take its period from `CLK_PERIOD`. Release 1.4's change,
`ERRORS` bit 9 `stopped` and `ID` 0x444D4D03, is now in the RTL.

**Status: release 2.0 signed off.** `make signoff` in a fresh clone of
commit fcfc154, with an empty build folder, an empty `HOME` and the pinned
thread counts, built the layout, ran every project check at 1.000 ns, signed
the layout off in both bins (`SIGNOFF PASS foulard_dmm_1ghz: 30 passed`,
`SIGNOFF PASS foulard_dmm: 29 passed`, each with `record` 22 of 22) and
proved the final netlist equal to the RTL: 0 of 5 parts failed, in about 111
minutes. The commits after fcfc154 add the two-lane derivative. Release
2.0's parts of `make signoff` ran again in a fresh clone of 3cf767d, whose
release 2.0 flow inputs equal those of the last commit: the same final DEF
(sha256 de5c7bf27151), views and picture, every project check PASS, and the
same two `SIGNOFF PASS` with `record` 22 of 22
([runs/release.rst](runs/release.rst)). `make ci` in a fresh clone of
ae70521, with both designs side by side, passed 29 of 29 steps in 988 s, and
the same clone then rebuilt release 2.0 to final DEF de5c7bf27151 with the
committed views and picture. The commits after ae70521 change only documents
and records.

The specification is [doc/plan.rst](doc/plan.rst) (release 2.0 in its
section "1 GHz speed grade (release 2.0)"), the port and register behaviour
[doc/interface.rst](doc/interface.rst), the review table
[doc/design_review.rst](doc/design_review.rst), the project's own checks
[doc/checks.rst](doc/checks.rst) and the integration notes
[doc/integration.rst](doc/integration.rst). The runs that set the flow at
1.000 ns are in [runs/grade_2_0.rst](runs/grade_2_0.rst), and each release's
record is in [runs/release.rst](runs/release.rst).

## Release 2.0 targets and results

Release 1.4's figures come from `make signoff` in a fresh clone of e16ff05.
Release 2.0's come from that `make signoff` of fcfc154, whose final DEF
(sha256 de5c7bf27151) and figures equal the recording runs of
[runs/signoff.rst](runs/signoff.rst).

| Figure | Release 1.4 (1.111 ns) | Release 2.0 target | Release 2.0 | Run |
|---|---|---|---|---|
| `SIGNOFF PASS`, project checks | `foulard_dmm` 29 and `foulard_dmm_eco` 32 passed; exit 0 | `foulard_dmm_1ghz` and `foulard_dmm` on one layout from one clean-checkout `make signoff`; every project check PASS; exit 0 | `SIGNOFF PASS foulard_dmm_1ghz: 30 passed`, `SIGNOFF PASS foulard_dmm: 29 passed` on final DEF de5c7bf27151; every project check PASS; 0 of 5 parts failed | `make signoff` |
| Setup, SS, `func` | +47.2 ps at 1.111 ns | at least +20 ps at 1.000 ns | +40.3 ps at 1.000 ns; +151.3 ps at 1.111 ns | sign-off `slack` |
| Hold, FF, both modes | +6.9 ps | at least +5 ps | +6.4 ps (`func` and `shift`) | sign-off `slack` |
| Cluster period | 1,194 cycles (1.33 us) | the locked bench's per-cluster checks pass; within 1.05 x 1,150 cycles; at most 1.21 us | 1,194 cycles, 1.038 of plan, 1.194 us at 1.000 ns; per-cluster checks pass | sign-off `bench`, `goals` |
| Starting utilization | 54.8% (spares aside) | 54% within 1 point on the frozen outline | 54.6% (spares aside), 55.0% with them | `make check-floorplan` |
| Die, pins, pin order | 25,474.8 um2, 445 pins | unchanged; LEF pins equal to release 1.4's | 25,474.8 um2; 445 of 445 signal pins equal in name, order, layer and shape | sign-off `goals`; `make check-pins` |
| IR drop per rail | VDD 1.81%, VSS 2.24% | at most 2.35% each | VDD 1.72%, VSS 2.02% at 1.000 ns; VDD 1.59%, VSS 1.87% at 1.111 ns | sign-off `ir` |
| SLVT, off-list | 6.5%, 0 | at most 20%, 0 | 11.1% of 54,011, 0 | `make check-slvt`, `check-celllist-final` |
| Idle and full-load standard-cell power | 0.781 and 7.805 mW, 10.0% | idle at most 11% of full load, both at 1.000 ns | 0.876 and 8.846 mW, 9.9%, at 1.000 ns | `make check-power` |
| Gating, idle clocks | 98.5%; 119 flops, no macro | at least 98%; at most 119 flops, no macro | 98.5%; 119 flops, no macro | `make check-gating`, `check-idle-clocks` |
| Hold cells | 1,027 | reported by class | 1,025: port paths 646, other registers 203, scan inputs 102, macro inputs 74 | `make hold-classes` |
| Scan | 16 chains, 7,668 flops | 16 chains, a scan flush through every chain | 16 chains, 7,668 flops; flush 16 of 16 over 567 shifts | `make check-scan` |
| Spares | 48 groups of 16 | the same, unchanged through final | 48 groups, 768 cells, unchanged | `make check-spares` |
| Equivalence | ECO netlist equal to the patched RTL | placed and routed netlists equal to the RTL | placed and final netlists proved equal to the RTL; sign-off `equiv` and `rtl` PASS | `make equivalence`, `equivalence-final`; sign-off |
| Coverage, mutants | 100/99.4%, 96.7/85.0% | not below release 1.4's | lines 100%, branches 99.37%; mutants 96.7% (29 of 30), control 85.0% (17 of 20) | sign-off `coverage`, `mutants` |
| DRC | 64,772 markers on the sampled windows; `routing` PASS | `routing` PASS; markers against release 1.4's | 0 judged markers; 75,100 stock markers in 14 rules on 56 sampled windows (+10,328; 8,427 of them V7.M8.AUX.2 under the wider M8 straps, 11 in GATE.S.1, which release 1.4 lacked; [runs/grade_2_0.rst](runs/grade_2_0.rst)); `routing` PASS, 0 violations | sign-off `drc`, `routing` |

Closed by implementation alone: placed at 1.000 ns, no path was short, so
the RTL keeps release 1.4's pipeline, the cluster keeps its cycle count, and
the three-deep bank history and its directed bench were not needed.

Open:

- The ECO stage on release 2.0 passes its planted faults
  ([runs/eco_faults_2_0.rst](runs/eco_faults_2_0.rst)), but the ECO
  netlist proof and the ECO sign-off configuration retired with release
  1.4's copy, so a future change needs its own. An ECO on an ECO layout
  stops at the used spare flop's name, and the stage has no fallback when
  the spare BUFx4 near a hold miss run out.
- Carried from release 1.4: mutant 103 is caught by no test, and the stop
  edge is not visible at the ports. The patch generator matches by
  signatures, so the proofs are the check. The SRAM models are typical only
  and carry no power. The DRC deck runs on sampled windows, LVS is
  sign-off's trace, and the clock-tree budgets are the project's own.
- No release 2.0 target is missed. The locked open-items list is
  `tb/pending` (`*`), and sign-off refuses a second list, so
  `signoff/pending` is retired and a missed target would stand here and in
  the release record.

## Release 2.1, the two-lane derivative: first pass

**Status: in work, not signed off.** The figures come from the first routed
layout of the flow at commit 98837cc (final DEF ccac6c09092e), its whole
sign-off run `signoff_2l_first` at adacf00, and the project checks on that
layout (run record [runs/first_pass_2l.rst](runs/first_pass_2l.rst)). The
design file is `designs/foulard_dmm_2l.json`, the configuration
`signoff/foulard_dmm_2l.toml`, the block files `flow/foulard_dmm_2l/`, and
the build folder `build/foulard_dmm_2l/`. Make selects the derivative with
`DESIGN_FILE=designs/foulard_dmm_2l.json`.

Its first layout is drawn in [runs/layout_2l.png](runs/layout_2l.png) and by
unit in [runs/placement_units_2l.png](runs/placement_units_2l.png).

| Figure | Target | First pass | Run |
|---|---|---|---|
| `SIGNOFF PASS` | `foulard_dmm_2l` | `SIGNOFF FAIL`, 29 passed; failed: `record` (no recorded row yet) | `signoff_2l_first` |
| Cells | at most 111,000 | 57,442 synthesized (estimate 55,500), 62,271 placed standard cells | trial synthesis, sign-off `size` |
| Outline | 3:2 at 54 +- 1% | core 202.50 x 135.00 um, die 204.66 x 137.16 um (28,071.2 um2); 54.1% spares aside | `make check-floorplan` |
| Setup, SS, `func` | at least +20 ps at 1.000 ns | +45.5 ps | sign-off `slack` |
| Hold, FF, both modes | at least +5 ps | +6.6 ps | sign-off `slack` |
| IR drop per rail | at most 2.35% (limit 2.5%) | VDD 1.29%, VSS 1.29% | sign-off `ir` |
| Cluster period | at most 840 cycles | 811 cycles (1.014 of 800) | sign-off `bench`, `goals` |
| SLVT | at most 20% | 8.5% of 62,271 | `make check-slvt` |
| Idle power | at most 11% of full load | 0.910 of 12.356 mW, 7.4% | `make check-power` |
| Gating, idle clocks | at least 98%; 119 flops, no macro | 98.6%; 119 flops, no macro | `make check-gating`, `check-idle-clocks` |
| Coverage, mutants | not below release 2.0's | 100/99.37%; 96.7/90.0% | sign-off `coverage`, `mutants` |
| Scan, spares | 16 chains flushed; 55 groups | 16 of 16; spare site 20.43 um from a group (FAIL, limit 20) | `make check-scan`, `check-spares` |
| Equivalence | placed and final equal to the RTL | both proved with the define | `make equivalence`, `equivalence-final` |
| Routing, DRC | 0 violations | 0 router violations; 0 judged markers (95,486 stock) | sign-off `routing`, `drc` |

Open for the derivative: the `record` item (the closing layout's run records
it) and the spare site stand in `tb/pending`; the outline joins the locked
limits as the die-area goal; closure and the release follow.

## Hand-off

Release 2.0's views are written by `make views` from its layout at
1.000 ns. The abstract and the three timing models are copied into `views/`
by `make update-views`, and the rebuilt items of
`signoff/foulard_dmm_1ghz.toml` hold them to the ones just built.

| File | Built by |
|---|---|
| `build/flow/final/foulard_dmm.gds` | `make gds` (the final DEF streamed with the kit's cells, dates cleared; `make check-gds-repeat` streams it twice and compares) |
| `views/foulard_dmm.lef`, `views/foulard_dmm_SS.lib`, `_TT.lib`, `_FF.lib` | `make views` into `build/flow/views`, copied by `make update-views` |
| `build/flow/views/foulard_dmm.v`, `.spef`, `_func.sdc`, `_shift.sdc` | `make views` |
| `build/flow/celllist/restricted.txt` and `flow/check_celllist.py` | `make celllist`; the check runs on every netlist |

The integration notes give the two bins, the clock arrivals, the power pins
that change and the views against release 1.4's.

## Building and testing

`make` builds the flow through global placement, with the spare cells, at
the period of the design file that `DESIGN_FILE` names
(`designs/foulard_dmm_1ghz.json` unless it is set), and checks the
synthesized and placed netlists against the restricted cell list.

`make ci` is the test of every landing, for release 2.0 and the two-lane
derivative side by side within 15 cores. Each step has its log in
`build/ci/` or `build/foulard_dmm_2l/ci/`, and the run ends with a line
`N passed, N failed`. For release 2.0: the tool versions and `signoff lock`;
sign-off's function groups (lock, design, bench, coverage and mutants, with
the unit, wake-up and stop-on-error benches) and the stop-on-error and
wake-up benches at the ports; the planted faults of those two benches; the
clock-gate watch with its planted gates and the clock-only mutants; the flow
through global placement; the floorplan and scan check, the spare check of
the placed layout and the cell-list check, each with its planted faults; the
proof of the placed netlist and its planted fault; and sign-off's early run
of `signoff/foulard_dmm_1ghz.toml` on the placed layout. For the derivative:
sign-off's function groups; the flow through global placement with the
floorplan and scan check, the pins' sides and order against release 2.0's
with its planted fault, each lane's read paths and the cell-list check; the
placed netlist's proof; and the early run of `signoff/foulard_dmm_2l.toml`.

`make signoff` builds both designs from a clean checkout in parts, each
running even where one before it failed, and fails if any part failed:

1. Release 2.0's flow to the final layout at 1.000 ns, its GDS, views and
   picture.
2. Every project check at 1.000 ns, with the timing models against the
   layout, the cell list of the final netlist, the abstract's pins against
   release 1.4's, a repeated GDS stream and the hold cells by class.
3. The sign-off run of `signoff/foulard_dmm_1ghz.toml`.
4. The sign-off run of `signoff/foulard_dmm.toml` on the same layout, at
   1.111 ns.
5. The proof of the final netlist against the RTL.
6. The derivative's flow to its final layout at 1.000 ns, its GDS, views
   and picture.
7. Its project checks, with the pins' sides and order against release 2.0's
   in place of release 1.4's pins.
8. The sign-off run of `signoff/foulard_dmm_2l.toml`.
9. The proof of its final netlist against the RTL with the define.

A whole sign-off run takes up to 36 GB, so run `make signoff` alone. The
flow's thread counts are pinned in `flow/foulard_dmm/setup.tcl`.

The ECO stage, in its all-layer and metal-only modes, stays the block's
means of change. `make eco-faults` runs its planted faults outside CI, on
release 2.0's database with a test patch under `tests/cases/`: a function
that no group holds, a filler taken out, a moved wire, a register taken off
its clock net, and a wrong or a dropped gate in the patch. Each must fail.

Release 1.4's patch, its patched copy, `signoff/foulard_dmm_eco.toml` and
their targets are retired, since release 2.0 holds the change in its RTL.
[runs/eco_1_4.rst](runs/eco_1_4.rst) stays as the ECO's record.
Single benches and checks are described in
[doc/checks.rst](doc/checks.rst).

The project's sign-off is the installed `signoff` command, and only `SIGNOFF
PASS` signs the block off. The synthesis, layout, simulation and equivalence
tools, with their versions, are in [tools/README.rst](tools/README.rst).
OpenROAD, KLayout, Verilator, Python 3 and the ASAP7 platform of
OpenROAD-flow-scripts under `$FLOW_HOME` are needed too.

## Releases

Each earlier release is built by `make signoff` in a checkout of its commit.
Its record and its status at release are in
[runs/release.rst](runs/release.rst).

| Release | Commit | Change |
|---|---|---|
| 1.0 | 4984104 | First release, signed off on the restricted cell list at 900 MHz |
| 1.1 | 53006b0 | A second clock-gate level and hold repair on known wires: idle power 13.2% to 10.1% of full load, hold cells 3,904 to 1,098; three own objectives missed |
| 1.2 | de92b41 | `CONTROL.stop_on_error`, an all-layer ECO on release 1.1's layout (13 cells added, 4 removed) |
| 1.3 | 16abcc4 | Release 1.2's change in the RTL and 48 groups of spare cells, a new base for metal-only changes |
| 1.4 | e16ff05 | `ERRORS.stopped` and `ID` 0x444D4D03, a metal-only ECO on release 1.3's layout |
| 2.0 | fcfc154 | The 1 GHz speed grade: release 1.4 in the RTL, closed at 1.000 ns and signed off in two bins from one layout |
