# Foulard-DMM

Foulard-DMM is the displacement-micromap direction and shell-bound refit
engine of a ray-tracing BVH builder. It takes the skinned vertices and the
triangles of one cluster (up to 128 vertices and 256 triangles) on two streams,
forms an area-weighted normal per vertex, normalizes it to FP16, places each
vertex on an inner and an outer shell, and merges each triangle's prism box into
the bounds of its leaf. It is a flat ASAP7 block with 14 SRAM macros on a
restricted cell list. Release 1.4 holds 47,441 synthesized cells (51,781
standard cells after layout, with the clock tree, 1,027 hold cells and 768
spare cells in 48 groups) and is closed at 900 MHz.

<img src="runs/layout.png" width="320" alt="routed layout of foulard_dmm, spare groups in red">

Release 2.0, in work, is the 1 GHz speed grade of the block. It keeps
release 1.4's function, registers, ports, pins, pin order and outline, is
closed at 1.000 ns, and serves two bins from one layout, signed off at
1.000 ns with `signoff/foulard_dmm_1ghz.toml` and at 1.111 ns with
`signoff/foulard_dmm.toml`. Each bin has its design file in `designs/`, and
`CLK_PERIOD` carries its period to the constraints. Release 1.4's change,
`ERRORS` bit 9 `stopped` and `ID` 0x444D4D03, made as a metal-only ECO on
release 1.3's layout, is now in the RTL.

The specification is [doc/plan.rst](doc/plan.rst), the port and register
behaviour [doc/interface.rst](doc/interface.rst), the review table
[doc/design_review.rst](doc/design_review.rst), the project's own checks
[doc/checks.rst](doc/checks.rst) and the integration notes
[doc/integration.rst](doc/integration.rst). Release 2.0's plan is the
specification's section "1 GHz speed grade (release 2.0)". Each release's
record is in [runs/release.rst](runs/release.rst).

## Release 2.0 targets

Release 2.0 is measured against release 1.4, whose figures come from `make
signoff` in a fresh clone of commit e16ff05 (section "Release 1.4 targets
and results"). No release 2.0 figure has been measured on this commit.

| Figure | Release 1.4 (1.111 ns) | Release 2.0 target |
|---|---|---|
| `SIGNOFF PASS`, project checks | `foulard_dmm` 29 and `foulard_dmm_eco` 32 passed; exit 0 | `foulard_dmm_1ghz` and `foulard_dmm` on one layout from one clean-checkout `make signoff`; every project check PASS; exit 0 |
| Setup, SS, `func` | +47.2 ps at 1.111 ns | at least +20 ps at 1.000 ns |
| Hold, FF, both modes | +6.9 ps | at least +5 ps |
| Cluster period | 1,194 cycles (1.33 us) | the locked bench's per-cluster checks pass; within 1.05 x 1,150 cycles, at most 1.21 us at 1.000 ns |
| Starting utilization | 54.8% (spare cells aside) | 54% within 1 point on the frozen outline |
| Die, pins, pin order | 25,474.8 um2, 445 pins | unchanged; the abstract's pins equal to release 1.4's |
| IR drop per rail | VDD 1.81%, VSS 2.24% | at most 2.35% each |
| SLVT, off-list | 6.5%, 0 | at most 20%, 0 |
| Idle and full-load standard-cell power | 0.781 and 7.805 mW, 10.0% | idle at most 11% of full load, both at 1.000 ns |
| Gating, idle clocks | 98.5%; 119 flops, no macro | at least 98%; at most 119 flops, no macro |
| Hold cells | 1,027 | reported by class |
| Scan | 16 chains, 7,668 flops | 16 chains, a scan flush through every chain |
| Spares | 48 groups of 16 | the same, unchanged through the final stage |
| Equivalence | ECO netlist equal to the patched RTL | placed and routed netlists equal to the RTL (project proof; sign-off `equiv` and `rtl`) |
| Coverage, mutants | 100/99.4%, 96.7/85.0% | not below release 1.4's |
| DRC | 64,772 markers on the sampled windows; `routing` PASS | `routing` PASS; markers reported against release 1.4's |

## Release 1.4 targets and results

Release 1.4 is measured on its ECO layout (DEF sha256 50b93e75f8f7) against
release 1.3, whose figures come from `make signoff` in a fresh clone of commit
16abcc4. The release 1.4 figures come from `make signoff` in a fresh clone of
commit e16ff05 with an empty build folder and an empty `HOME` (0 of 8 parts
failed; a run of e7e36d9, before the DRC window part, gave the same figures).
The ECO's own record is `runs/eco_1_4.rst`. The runs in the last
column are parts of that `make signoff`, except `make eco-bench-stop` on the
patched RTL, which ran in `make ci` (sign-off's coverage check runs the same
bench). The ECO targets that the table names exist at e16ff05 and retire in
release 2.0.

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

Release 1.1's three own objectives (idle power 9%, 1,000 hold cells, hold
at FF +8 ps) stayed missed through release 1.4. They retire with the 1.x
line, and `signoff/pending`, which listed them, retires with them. Their
record is the release record's section "Release 1.1".

## Release 1.4 status

**Signed off.** `make signoff` in a fresh clone of commit e16ff05, with an
empty build folder, an empty `HOME` and the pinned thread counts, rebuilt
release 1.3 (final DEF 4cb76060190b) and signed it off (`SIGNOFF PASS
foulard_dmm: 29 passed`), ran every project check and the proof on it, laid
the ECO (DEF 50b93e75f8f7), ran every project check and the proof on the ECO
layout, signed it off (`SIGNOFF PASS foulard_dmm_eco: 32 passed`), and
compared the DRC markers and windows of the two sign-off runs. All 8 parts
passed, in about 125 minutes. The commits after it change only documents
until release 2.0's work begins.

Closed:

- `ERRORS.stopped` and `ID` 0x444D4D03, specified in the interface
  specification (section "Stop record") and made by `eco/release_1_4.patch`
  on a copy of the released sources (in the RTL since release 2.0's first
  commits).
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

Release 2.0's views are written by `make views` from its layout at
1.000 ns. The abstract and the three timing models are copied into `views/`
by `make update-views`, and the rebuilt items of
`signoff/foulard_dmm_1ghz.toml` hold them to the ones just built. Until
release 2.0's views are committed, `views/` holds release 1.4's, which were
written from its ECO layout.

| File | Built by |
|---|---|
| `build/flow/final/foulard_dmm.gds` | `make gds` (the final DEF streamed with the kit's cells) |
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

`make ci` is the test of every landing. Each step has its log in
`build/ci/`, and the run ends with a line `N passed, N failed`: sign-off's
function groups (lock, design, bench, coverage and mutants, with the unit,
wake-up and stop-on-error benches) in the background; the planted faults of
the stop-on-error and wake-up benches; the clock-gate watch with its planted
gates and the clock-only mutants; the flow through global placement; the
floorplan and scan check, the spare check of the placed layout and the
cell-list check, each with its planted faults; the proof of the placed
netlist and its planted fault; and sign-off's early run of
`signoff/foulard_dmm_1ghz.toml` on the placed layout.

`make signoff` builds release 2.0 from a clean checkout in parts, each
running even where one before it failed, and fails if any part failed:

1. The flow to the final layout at 1.000 ns, its GDS and views.
2. Every project check at 1.000 ns, with the timing models against the
   layout and the cell list of the final netlist.
3. The sign-off run of `signoff/foulard_dmm_1ghz.toml`.
4. The sign-off run of `signoff/foulard_dmm.toml` on the same layout, at
   1.111 ns.
5. The proof of the final netlist against the RTL.

A whole sign-off run takes up to 36 GB, so run `make signoff` alone. The
flow's thread counts are pinned in `flow/foulard_dmm/setup.tcl`.

The ECO stage, in its all-layer and metal-only modes, stays the block's
means of change. `make eco-faults` runs its planted faults outside CI, on
release 2.0's database with a test patch under `tests/cases/`: a function
that no group holds, a filler taken out, a moved wire, a register taken off
its clock net, and a wrong or a dropped gate in the patch. Each must fail.

Release 1.4's patch (`eco/release_1_4.patch`), its patched copy, its
configuration `signoff/foulard_dmm_eco.toml` and their targets (`make
eco-copy`, `eco-signoff-build`, `eco-checks`, `eco-drc-windows` and the
copy's benches) are retired, since release 2.0 holds the change in its RTL.
[runs/eco_1_4.rst](runs/eco_1_4.rst) stays as the ECO's record. `make
trial`, `signoff/foulard_dmm_trial.toml` and `tests/cases/trial_id03.patch`
were retired in release 1.4, and
[runs/trial_1_3.rst](runs/trial_1_3.rst) stays as the record of the trial.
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
