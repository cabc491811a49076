# Foulard-DMM

Foulard-DMM is the displacement-micromap direction and shell-bound refit
engine of a ray-tracing BVH builder. It takes the skinned vertices and the
triangles of one cluster (up to 128 vertices and 256 triangles) on two streams,
forms an area-weighted normal per vertex, normalizes it to FP16, places each
vertex on an inner and an outer shell, and merges each triangle's prism box into
the bounds of its leaf. It is a flat ASAP7 block of 47,441 synthesized cells
(51,781 standard cells after layout, with the clock tree, 1,027 hold cells
and 768 spare cells in 48 groups) and 14 SRAM macros, closed at 900 MHz on a
restricted cell list.

<img src="runs/layout.png" width="320" alt="routed layout of foulard_dmm, spare groups in red">

Release 1.4 adds `ERRORS` bit 9 `stopped`, a record of a stop on error, and
raises `ID` to 0x444D4D03. It is a metal-only ECO on release 1.3's routed
layout: only wires and vias change, and spare cells are put to use.

The specification is [doc/plan.rst](doc/plan.rst), the port and register
behaviour [doc/interface.rst](doc/interface.rst), the review table
[doc/design_review.rst](doc/design_review.rst), the project's own checks
[doc/checks.rst](doc/checks.rst) and the integration notes
[doc/integration.rst](doc/integration.rst). Each release's record is in
[runs/release.rst](runs/release.rst).

## Targets and results

Release 1.4 is measured on its ECO layout (DEF sha256 50b93e75f8f7) against
release 1.3, whose figures come from `make signoff` in a fresh clone of commit
16abcc4. The release 1.4 figures come from `make signoff` in a fresh clone of
commit e16ff05 with an empty build folder and an empty `HOME` (0 of 8 parts
failed; a run of e7e36d9, before the DRC window part, gave the same figures).
The ECO's own record is `runs/eco_1_4.rst`. The runs in the last
column are parts of that `make signoff`, except `make eco-bench-stop` on the
patched RTL, which runs in `make ci` (sign-off's coverage check runs the same
bench).

| Figure | Release 1.3 | Release 1.4 target | Release 1.4 | Run |
|---|---|---|---|---|
| `SIGNOFF PASS`, project checks | `foulard_dmm` 30 passed; every check PASS; exit 0 | `foulard_dmm` (release 1.3 rebuilt, final DEF 4cb76060190b) and `foulard_dmm_eco` from one clean-checkout `make signoff`; every project check PASS on both layouts; exit 0 | `SIGNOFF PASS foulard_dmm: 29 passed` (final DEF 4cb76060190b); `SIGNOFF PASS foulard_dmm_eco: 32 passed`; every project check PASS on both layouts; exit 0 | `make signoff` at e16ff05 |
| Frozen | - | ports, pins, pin order, outline, placement, clock tree and base layers kept, `except` only the moved clock pin if the check shows it; cells added, removed, resized and moved 0; fill unchanged; nets rerouted at most 40 | 7 keeps pass, `except` only `spare_b0_c2_sdfh_1` (the moved clock sink, as `--only frozen` printed it); cells added, removed, resized and moved 0; fillers unchanged; 24 nets rerouted | sign-off of `foulard_dmm_eco`; `eco/layout_diff.py` in `make eco-layout` |
| Spares | 768 free | the used spares named with their places; every other spare unchanged and on its tie | 9 used (8 gates and `spare_b0_c2_sdfh_1`, all in the south band), 759 free, none changed, every free spare on its tie | `make eco-checks` (spare check) |
| Function | `ID` 0x444D4D02 | `ID` 0x444D4D03; the stop-record runs pass on the RTL and the ECO netlist; the three planted faults of `stopped` caught | `ID` 0x444D4D03; stop bench 8 of 8 runs on the patched RTL and on the ECO netlist; bench and gate simulation PASS; faults 3 of 3 caught | sign-off; `make eco-bench-stop`, `eco-bench-stop-netlist` |
| Setup, SS, `func` | +47.2 ps | at least +45 ps | +47.2 ps | sign-off of `foulard_dmm_eco` |
| Hold, FF, both modes | +6.9 ps | at least +5 ps | +6.9 ps | sign-off of `foulard_dmm_eco` |
| DRC | 64,772 markers on the sampled windows | no marker that release 1.3 lacks (the windows that cover the ECO's wires named); `routing` PASS | the same 64,772 stock markers as release 1.3 (0 new, 0 gone); 0 violations; windows 0, 24, 26 and 33 of 56 hold 232 of the ECO's 411 new wire and via pieces, 179 lie in none; `routing` PASS | sign-off (`drc`, `routing`); `make eco-drc-windows` |
| Idle and full-load standard-cell power | 0.780 and 7.804 mW, 10.0% | idle within 1% and full load within 0.5% of release 1.3's; idle at most 10.5% of full load | 0.781 and 7.805 mW (idle +0.13%, full load +0.01%), 10.01% | `make eco-checks` (`check-power-against`) |
| IR drop per rail | VDD 1.81%, VSS 2.24% | within 0.05 percentage points | VDD 1.81%, VSS 2.24%, as release 1.3 | sign-off (`ir`) |
| SLVT, off-list | 6.5%, 0 | unchanged | 6.5%, 0 | `make eco-checks` |
| Gating, idle clocks | 98.5%; 118 flops, no macro | at least 98%; at most 119 flops (the used flop named), no macro | 98.5%; 119 flops (the used flop named), no macro | `make eco-checks` |
| Scan | 16 chains, 7,667 flops | 16 chains, the used flop on the `control_enable` chain, a scan flush through every chain of the ECO netlist | 16 chains, 7,668 flops; the used flop on chain 9 between `u_seq.errors[5]` and `[7]`; flush 16 of 16 chains | `make eco-checks` (`check-scan`) |
| Equivalence | placed and routed netlists equal to the RTL | ECO netlist equal to the patched RTL (project proof, both jobs; sign-off `equiv` and `rtl`) | ECO netlist EQUIVALENT to the patched RTL in both jobs (used flop under its register's name); sign-off `equiv` and `rtl` PASS | `make eco-checks`; sign-off |
| Coverage, mutants | 100/99.4%, 96.7/85.0% | not below release 1.3's on the patched RTL | 100/99.4%, 96.7/85.0% | sign-off of `foulard_dmm_eco` |
| Outline, pins, macros | die 25,474.8 um2 | unchanged | die 25,474.8 um2; ports, pins, pin order, outline and placement unchanged | sign-off (goals, `frozen`) |
| Every other target of the specification | met ([runs/release.rst](runs/release.rst), release 1.3) | held | held in the ECO sign-off run (SIGNOFF PASS) | sign-off |

Release 1.1's three own objectives stay listed as missed in `signoff/pending`
(idle power 9%, 1,000 hold cells, hold at FF +8 ps).

## Release 1.4 status

**Signed off.** `make signoff` in a fresh clone of commit e16ff05, with an
empty build folder, an empty `HOME` and the pinned thread counts, rebuilt
release 1.3 (final DEF 4cb76060190b) and signed it off (`SIGNOFF PASS
foulard_dmm: 29 passed`), ran every project check and the proof on it, laid
the ECO (DEF 50b93e75f8f7), ran every project check and the proof on the ECO
layout, signed it off (`SIGNOFF PASS foulard_dmm_eco: 32 passed`), and
compared the DRC markers and windows of the two sign-off runs. All 8 parts
passed, in about 125 minutes. Later commits change only documents.

Closed:

- `ERRORS.stopped` and `ID` 0x444D4D03, specified in the interface
  specification (section "Stop record") and made by `eco/release_1_4.patch`
  on a copy of the released sources.
- The metal-only ECO: 8 spare gates and spare flop `spare_b0_c2_sdfh_1`,
  whose `CLK` moves by wiring to the ungated trunk net `clknet_leaf_32_clk`
  and which joins scan chain 9. No cell added, removed, resized or moved.
- Sign-off of `foulard_dmm_eco` with its frozen, goals, faults and rebuilt
  views; the project checks on the ECO layout; the stop bench on the patched
  RTL and on the ECO netlist; clean `make ci` runs at 44c72b9 (17 passed,
  0 failed, 1,060 s) and ca861db (17 passed, 0 failed), the commits of the
  release record.
- Release 1.3's final DEF rebuilt byte for byte (4cb76060190b) in the fresh
  clone after the comment change of `flow/spares.tcl`, and signed off without
  its rebuilt items.

Open:

- The project's proof reads a copy of the ECO netlist in which the used
  spare flop takes its register's name; the equivalence checker found no
  partner for the spare's own name within its budget.
- 179 of the ECO's 411 new wire and via pieces lie in none of sign-off's
  56 sampled DRC windows, so only its `routing` check judges them.
- Carried from release 1.3: mutant 103 is caught by no test, and the stop
  edge is not visible at the ports. The patch generator matches by
  signatures, so the proofs are the check. The VSS drop is 2.24% of 2.5%.
  The SRAM models are typical only and carry no power. The DRC deck runs on
  sampled windows, LVS is sign-off's trace, and the clock-tree budgets are
  the project's own.

## Hand-off

Release 1.4's views are written from the ECO layout. The abstract and the
three timing models are committed in `views/` and held to the ones just built
by the rebuilt items of `signoff/foulard_dmm_eco.toml`.

| File | Built by |
|---|---|
| `build/eco/final/foulard_dmm.gds` | `make eco-gds` (the ECO DEF streamed with the kit's cells) |
| `views/foulard_dmm.lef`, `views/foulard_dmm_SS.lib`, `_TT.lib`, `_FF.lib` | `make eco-views` into `build/eco/views`, copied by `make update-views` |
| `build/eco/final/foulard_dmm.v` | `make eco-layout` (ECO netlist) |
| `build/eco/views/foulard_dmm.spef`, `_func.sdc`, `_shift.sdc` | `make eco-views` |
| `build/flow/celllist/restricted.txt` and `flow/check_celllist.py` | `make celllist`; the check runs on every netlist |

The integration notes give the spares used and left, the moved clock pin and
what changed in the views from release 1.3.

## Building and testing

`make` builds the flow through global placement, with the spare cells, and
checks the synthesized and placed netlists against the restricted cell list.

`make ci` is the test of every landing. It runs 17 steps, each with its log in
`build/ci/`, and ends with a line `N passed, N failed`: sign-off's function
groups (lock, design, bench, coverage and mutants, with the unit, wake-up and
stop-on-error benches) and the patched copy's benches of release 1.4 (the top
bench and the stop bench) in the background; the planted faults of the
stop-on-error and wake-up benches; the clock-gate watch with its planted gates
and the clock-only mutants; the flow through global placement; the floorplan
and scan check, the spare check of the placed layout and the cell-list check,
each with its planted faults; the proof of the placed netlist and its planted
fault; and sign-off's early run on the placed layout.

`make signoff` builds the release from a clean checkout in parts, each
running even where one before it failed, and fails if any part failed:

1. Release 1.3: the flow to its final layout (final DEF sha256 4cb76060190b
   at its release), its GDS and views.
2. Its sign-off run with `signoff/foulard_dmm.toml`, and every project check
   on it.
3. The release 1.4 ECO in metal-only mode on that layout, with its GDS and
   views.
4. The sign-off run of `signoff/foulard_dmm_eco.toml`.
5. Every project check on the ECO layout, and the proof of the ECO netlist
   against the patched RTL.
6. The DRC markers and sampled windows of the two sign-off runs compared
   (`make eco-drc-windows`).

A whole sign-off run takes up to 36 GB, so run `make signoff` alone. The
flow's thread counts are pinned in `flow/foulard_dmm/setup.tcl`.

The ECO's own targets, each from the one before:

- `make eco-copy` applies `eco/release_1_4.patch` to a copy of the RTL, model,
  benches, constraints and design file under `build/eco/src`.
- `make eco-synth` synthesizes the copy with the release's settings, and
  `make eco-spare-synth` with only the spare groups' functions.
- `make eco-patch` writes the logic difference against release 1.3's final
  netlist and checks it.
- `make eco-layout` maps each new cell to the nearest free spare of its
  function and routes the changed nets only, and `make eco-gds` streams it.

`make trial`, `signoff/foulard_dmm_trial.toml` and
`tests/cases/trial_id03.patch` are retired, since release 1.4 uses `ID`
0x444D4D03 for a real change. [runs/trial_1_3.rst](runs/trial_1_3.rst) stays
as the record of the trial. Single benches and checks are described in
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
