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

The specification is [doc/plan.rst](doc/plan.rst), the port and register
behaviour [doc/interface.rst](doc/interface.rst), the review table
[doc/design_review.rst](doc/design_review.rst), the unit ports
[doc/units.rst](doc/units.rst), the project's own checks
[doc/checks.rst](doc/checks.rst) and the integration notes
[doc/integration.rst](doc/integration.rst). The release record is
[runs/release.rst](runs/release.rst). The tools and their versions are in
[tools/README.rst](tools/README.rst).

## Release 1.3

**Signed off.** `make signoff` in a fresh clone of commit 16abcc4 with an
empty build folder and an empty `HOME` built the block from the RTL to its
GDS and hand-off views (final DEF sha256 4cb76060190b, the same as in the
working checkout; the four committed views equal the ones built), passed every
project check, gave `SIGNOFF PASS foulard_dmm: 30 passed; not applicable:
frozen, antenna, levels, faults` (the record check 22 of 22 against the rows
of this layout), and proved the placed and the routed netlist equal to the
RTL. All four parts passed and `make signoff` exited 0 (`make signoff: 0 of 4
parts failed`) in 54 minutes. The lines of that run are in
[runs/release.rst](runs/release.rst); every figure below comes from it unless
its row names another run. Every target of release 1.3 is met; release 1.1's
three own objectives stay missed and listed in `signoff/pending`.

Release 1.3 is the next base for changes after hand-off. It has release
1.2's function (`CONTROL.stop_on_error`, `ID` 0x444D4D02) in its RTL, model
and bench: release 1.2's patch is applied to `rtl/`, `model/` and `tb/`, and
the stop-on-error bench, its case sets and its four planted faults run under
the block's own configuration (`make bench-stop`, `make test-bench-stop`).
The flow places 48 groups of 16 LVT spare cells (two INVx2, BUFx4, two
NAND2x1, two NOR2x1, AND2x2, OR2x2, XOR2x1, AOI21x1, OAI21x1, AO22x1, SDFHx1,
TIELOx1 and TIEHIx1; 768 cells, 83.3 um2): 40 on a 21.42 um grid over the
logic rows and 8 in the south control band, each one run of sites in one row,
fixed before global placement, with every input tied low by its group's
TIELO and each spare flop clocked on the nearest gated net below a unit gate
(specification, section "Spare cells (release 1.3)"; review rows S1 to S4).
Every stage compares the spares with the floorplan's list and fails on any
change. The ECO stage gains a metal-only mode that maps a change onto unused
spares and routes only the changed nets; a trial patch (`ID` low byte 0x03,
not a release) is laid in that mode on this layout by `make trial`
([runs/trial_1_3.rst](runs/trial_1_3.rst)). The runs that decided the spare
insertion, the hold margins and the threshold flavours are in
[runs/spares_1_3.rst](runs/spares_1_3.rst).

Before and after, each figure from the routed layouts (release 1.2 is the
clean-checkout run of commit de92b41; "sign-off" and "checks" are the whole
sign-off run and the project checks of `make signoff` at commit 16abcc4):

| Figure | Release 1.2 (de92b41) | 1.3 target | Release 1.3 | Run |
|---|---|---|---|---|
| `SIGNOFF PASS`, project checks | both configurations; all PASS, exit 0 | `foulard_dmm` from one clean `make signoff`, every project check PASS, exit 0 | `SIGNOFF PASS foulard_dmm: 30 passed`; every project check PASS; `make signoff: 0 of 4 parts failed`, exit 0 | `make signoff` |
| Benches | locked, wake-up and stop-on-error benches pass; 4 stop faults fail their runs | the same under the block's configuration | the unit, wake-up and stop-on-error benches run as extra benches of `signoff/foulard_dmm.toml` (bench, coverage, mutants PASS); the 4 stop faults each fail their run (`make test-bench-stop`) | sign-off; `make ci` |
| Spare groups | none | 48 groups of 16 cells (768, 83 um2); none changed after insertion; every standard cell within 20 um of a group's centre; none in a keep-out; every spare flop on a gated clock net | 48 groups of 16 (768 cells, 83.3 um2); 0 changed from the floorplan to the final layout; farthest standard cell 18.23 um, farthest placeable site 18.34 um; 0 in a keep-out; 48 of 48 spare flops below a unit gate | checks (`make check-spares`, the stages' spare check) |
| Setup, SS, `func` | +50.8 ps | at least +45 ps | +47.2 ps (TT +267.2, FF +380.4; `shift` +831.5 at SS) | sign-off |
| Hold, FF, both modes | +7.6 ps | at least +5 ps | +6.9 ps in `func` and `shift` (SS +21.7, TT +13.9) | sign-off |
| Hold cells | 1,098 | at most 1,200 | 1,027 | flow (final stage log) |
| Idle and full-load standard-cell power | 0.777 and 7.681 mW | within 2% of 1.2 with the spares in; idle at most 10.5% of full load | 0.780 mW (+0.4%) and 7.804 mW (+1.6%); idle 10.0% of full load | checks (`make check-power`) |
| Standard-cell area | 7,513.1 um2 | within 1% of 1.2 plus the spares' 83 um2 (7,596.4 um2) | 7,610.7 um2 (+0.19%) | sign-off |
| IR drop per rail | VDD 1.79%, VSS 2.21% | within 0.1 percentage points of 1.2 | VDD 1.81% (+0.02), VSS 2.24% (+0.03) | sign-off |
| SLVT, gating, idle clocks | 12.3%, 98.5%, no macro clocked | at most 13%, at least 98%, no macro clocked | 6.5% of 51,781; 98.5% of 7,715 flops gated (the 48 spare flops among them); 118 flops and no macro clocked in idle | checks |
| Coverage, mutants | 100/99.4%, 96.7/85.0% | not below 1.2 | 100/99.4%, 96.7/85.0% (survivors 13, 103, 104, 109 as in 1.2) | sign-off |
| Outline, pins, macros | die 25,474.8 um2 | unchanged | die 25,474.8 um2; 445 of 445 pins on their edge and layer; 14 macros in release 1.2's places | sign-off (goals); checks (floorplan) |
| Equivalence | ECO netlist equal to the patched RTL | placed and routed netlists equal to the RTL | placed netlist (`make equivalence`) and routed netlist (`make equivalence-final`, both jobs) EQUIVALENT; sign-off `equiv` and `rtl` PASS | checks; sign-off |
| Metal-only trial | - | frozen check with `base_layers` kept passes; trial netlist proved equal to the trial RTL | one OR2 spare (`spare_b0_c3_or2_1`), 4 nets routed, 0 cells added, removed, resized or moved; frozen 7 of 7 with `base_layers` kept; trial netlist EQUIVALENT to the trial RTL | `make trial` ([runs/trial_1_3.rst](runs/trial_1_3.rst)) |


Closed in this release:

- Release 1.2's stop on error is in the RTL, model and bench (they equal the
  locked files), with its bench and faults under the block's configuration;
  release 1.2's ECO configuration, patch and targets are retired.
- 48 spare groups of 16 cells with the placement rule of the specification:
  every standard cell within 18.23 um of a group's centre, none in a
  keep-out, none changed from the floorplan to the final layout, every spare
  flop on a gated clock net below a unit gate (`make check-spares`).
- The spare flops are clocked, so sign-off's `constrained` check needs no
  exception (S1); the scan check leaves out only spare flops still on their
  tie net and fails on a used one left off the chains (S3).
- The metal-only ECO mode and its trial (S2): the trial patch (`ID` low byte 0x03)
  takes one spare OR2 and reroutes 4 nets with every other wire and all
  cells and fill kept; sign-off's `[frozen]` check with `base_layers` kept
  passes (7 of 7), and the trial netlist is proved equal to the trial RTL.
  A planted patch that needs a NAND3 fails the stage, which names the
  function.

Open:

- Release 1.1's three objectives stay missed (`signoff/pending`): idle power
  10.0% against 9%, 1,027 hold cells against 1,000, hold at FF +6.9 ps
  against +8 ps. The routed stage's hold margin is 8 ps, set for this
  release's +5 ps target and its 1,200 hold cells (runs/spares_1_3.rst).
- Release 1.3's comparisons with release 1.2 (power within 2%, area within
  1%, IR drop within 0.1 points) are read from the two runs' figures; no
  check target compares them on this commit.
- The trial is laid on this layout only; a metal-only change that uses a
  spare flop, and the all-layer mode after the changes to the ECO stage,
  have not been run (runs/trial_1_3.rst).
- The spare check reads group membership from names and the unit gate from
  a name pattern; the scan rule trusts the tie net's name.
- Timing-driven placement without kept repairs (fewer SLVT cells and hold
  cells) turned the triangle store's logic away from its pin edge, so the
  flow keeps the placer's repairs and recovers SLVT in the leakage stage.
- As in release 1.2: mutant 103 uncaught and no mutant of the draw in the
  stop logic; the stop edge is not visible at the ports; the patch generator
  matches by signatures (the proofs are the check); sign-off's `rtl` check
  rests 472 of 24,131 compare points on random cycles; VSS drop 2.24%; SRAM
  models typical only, with no power; LVS is sign-off's trace; the clock
  budgets are the project's own; the routed proof's second job starts from a
  reset tick.

## Targets and results

Release 1.3's figures. "Sign-off" and "checks" are the whole sign-off run
and the project checks of `make signoff` at commit 16abcc4 ([runs/release.rst](runs/release.rst),
section "Release 1.3"); "model" is the output of `python3 model/gen_cases.py`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 1.111 ns at SS 0.63 V 100 C, 5% OCV, 30 ps setup uncertainty | setup slack +47.2 ps at SS (+267.2 TT, +380.4 FF) | sign-off |
| Hold | at FF (and SS, TT), 10 ps uncertainty | +6.9 ps at FF (+21.7 SS, +13.9 TT); release 1.1's objective of +8 ps stays missed | sign-off |
| Scan shift mode | both clocks at 10 ns | setup +831.5 ps at SS, hold +6.9 ps at FF | sign-off |
| Port budgets | 0.4 ns (vtx, tri), 0.55 ns (res), 4 ns (APB), from the mean clock arrival | met; port-register skew 17.7 ps | sign-off |
| Throughput | cluster period at most 1.05 of 1,150 cycles at one lane | 1,194 cycles (1.038) | sign-off (bench workload) |
| Shell lanes | 1 to 3, nearest 50,000 cells | 1 | sign-off (bench) |
| Cells | about 50,000 | 47,441 synthesized; 46,790 logic cells after layout | sign-off |
| Direction error | worst ED at most 2^-7, MED at most 2^-10 | 2.69e-3 and 2.8e-4; the bench checks both on every run | model, sign-off (bench) |
| Bounds | every displaced point inside its leaf box | no sampled point outside, on every cluster | sign-off (bench) |
| SLVT share | at most 28% of instances (release 1.3: 13%) | 6.5% of 51,781 | checks |
| Gated flops | at least 90% | 98.5% of 7,715 behind a clock gate | checks |
| Gating in idle | at least 90% of flops without a clock edge in the idle window; no macro clocked | 98.5% of 7,715 (118 clocked, none outside the list); no macro | checks |
| Idle power | at most 15% of full load (standard cells); release 1.3 at most 10.5%; release 1.1's objective 9% | 10.0% (0.780 of 7.804 mW), typical corner, extracted wires; the 9% objective stays missed | checks |
| Spare cells | 48 groups of 16, every standard cell within 20 um of a group's centre, none in a keep-out, none changed | met: 18.23 um farthest cell, 0 in keep-outs, 0 changed | checks |
| Outline | 3:2 at 54% starting utilization; die at most 25,475 um2 | core 192.78 x 128.52 um; die 25,475 um2; 54.8% placed without the spare cells | sign-off (goals), checks |
| Pins | inputs west, results east, APB, clocks and test south | 445 of 445 on their edge and layer | checks |
| Layers | signals M1 to M7, M8 and M9 power only | met | sign-off (routing) |
| IR drop | at most 2.5% per rail | VDD 1.81%, VSS 2.24% | sign-off |
| Restricted cell list | no off-list instance in the routed netlist | none of 51,781 standard cells | checks |
| DRC, LVS | no class of error beyond a stock block's | 0 judged markers (64,772 in 13 stock classes); LVS clean | sign-off |
| Coverage | 90% of lines and branches | 100% and 99.4% | sign-off |
| Mutants | 85% of all, 70% in control | 96.7% and 85.0% | sign-off |
| Equivalence | netlists equal to the RTL | placed and routed netlists equal to the RTL (proof); final netlist equal to the synthesized one (sign-off) | checks, sign-off |
| Timing models | within 5 ps or 2% of the flat layout, not optimistic | no port optimistic beyond the check's bounds, at SS and FF | checks |
| Clock tree | project budgets: skew 10%, insertion 40% of the period | skew 38.6 ps at SS, insertion 191.3 to 279.6 ps | checks |

## Hand-off

The committed views are release 1.3's, written from the final layout and
held by the rebuilt items of `signoff/foulard_dmm.toml`.

| File | Built by |
|---|---|
| `build/flow/views/foulard_dmm.gds` | `make views` (the final DEF streamed with the kit's cells; dates cleared) |
| `views/foulard_dmm.lef` | `make views`, copied by `make update-views`; sign-off compares |
| `views/foulard_dmm_SS.lib`, `_TT.lib`, `_FF.lib` | `make views`, one corner a session, copied by `make update-views`; sign-off compares |
| `build/flow/views/foulard_dmm.v` | the final stage (routed netlist), copied by `make views` |
| `build/flow/views/foulard_dmm.spef` | `make views` (typical session) |
| `build/flow/views/foulard_dmm_func.sdc`, `_shift.sdc` | `make views` |
| `build/flow/celllist/restricted.txt` and `flow/check_celllist.py` | `make celllist`; `make check-celllist-final` runs the check |

The integration notes ([doc/integration.rst](doc/integration.rst)) give the
spare groups, what the views leave out and what changed in them from release
1.2.

## Release 1.2

Release 1.2 stays documented at its commit, de92b41, and is built by `make
signoff` in a checkout of that commit; the make targets and files named in
this section exist there, not on this commit. What follows is its status as
it was released.

**Signed off.** `make signoff` in a fresh clone of commit de92b41 with an
empty build folder and an empty `HOME` rebuilt release 1.1 from the RTL to
its GDS and views (final DEF sha256 ab49ef42fbd7), signed it off (`SIGNOFF
PASS foulard_dmm: 29 passed`), proved its routed netlist, then ran the ECO
of release 1.2 on that database (DEF sha256 bc7cd2732eba), signed it off with
its own configuration (`SIGNOFF PASS foulard_dmm_eco: 31 passed`, the
`[frozen]` table included), ran every project check on the ECO layout and
proved the ECO netlist equal to the patched RTL. All 8 parts passed and `make
signoff` exited 0 (`make signoff: 0 of 8 parts failed`) in 117 minutes. The
lines of that run are in [runs/release.rst](runs/release.rst); every figure
below comes from it unless its row names another run. Release 1.1's three
missed objectives (idle power 9%, 1,000 hold cells, +8 ps hold) stay missed
and listed in `signoff/pending`; release 1.2 met every target of its own.

Release 1.2 adds `CONTROL.stop_on_error` (bit 2, reset 0): with it set, the
edge that loads the end record of a cluster with any flag set also clears
`CONTROL.enable`, so no cluster starts after the flagged one and `CLUSTERS`
counts it last (interface specification, section "Stop on error"; review rows
E1 to E5). `ID` reads 0x444D4D02. It is made as a functional ECO on release
1.1's routed database, as the statement of work asks for a change after
hand-off: release 1.1's RTL, model, bench, constraints and flow stay as they
are (make still rebuilds release 1.1's final DEF, sha256 ab49ef42fbd7), and
`eco/release_1_2.patch` changes a copy of them under `build/eco/src`. The ECO
stage (`make eco-layout`) synthesizes the patched copy with the release's
settings, copies into the routed database only the logic whose function
changed (`eco/eco_patch.py`: 12 gates and the new flop for five registers,
4 dead gates removed), places the new cells on free sites with every other
cell locked, stitches the new flop into its neighbour's scan chain and clock
net, and reroutes the 46 changed nets, holding their new wiring to M2 and M3 ([runs/eco_1_2.rst](runs/eco_1_2.rst),
picture [runs/eco_layout.png](runs/eco_layout.png)). It has its own sign-off
configuration, `signoff/foulard_dmm_eco.toml`, with the same locked limits and
a `[frozen]` table that starts from release 1.1's final layout.

Before and after, each figure from the routed layouts ("sign-off 1.1" and
"sign-off 1.2" are the two whole sign-off runs of `make signoff`, "checks" the
project checks on the ECO layout; release 1.1 is commit 53006b0):

| Figure | Release 1.1 (route 9) | 1.2 target | Release 1.2 (ECO on route 9) | Run |
|---|---|---|---|---|
| `SIGNOFF PASS` | 1.1 configuration, 30 passed | both configurations, one clean `make signoff` | 1.1: 29 passed (its views now held by 1.2); 1.2: 31 passed | sign-off 1.1, sign-off 1.2 |
| Setup, every corner and mode | +50.8 ps SS func (TT +271.0, FF +347.2; shift +814.5 SS) | within 2 ps | +50.8 ps SS func; FF func +346.9 (-0.3); every other figure unchanged | `make check-against-release` |
| Hold, every corner and mode | +7.6 ps FF func and shift (SS +26.4, TT +16.2) | within 2 ps | unchanged in all six | `make check-against-release` |
| Cells added, moved (frozen check) | - | at most 50, none | 13 added (12 gates and the flop), 4 removed, 0 resized, 0 moved; ports, pins, pin order, outline, placement and clock tree kept | sign-off 1.2 (`frozen`, goals) |
| Idle and full-load standard-cell power | 0.776 and 7.679 mW | within 1% | 0.777 mW (+0.13%) and 7.681 mW (+0.03%) | `make check-power-against` |
| IR drop per rail | VDD 1.79%, VSS 2.21% | within 0.05 points | VDD 1.7919% and VSS 2.2096%, both +0.0000 | `make check-against-release` |
| DRC markers | 64,439 in 13 stock classes, 0 judged | none that 1.1 lacks | 64,436; 0 that 1.1 lacks, 3 of 1.1's gone; 0 judged | `make check-against-release` |
| LVS, off-list cells, SLVT, gating, idle clocks, scan | met | held | LVS clean; none of 51,118 off-list; SLVT 12.3%; 98.5% gated; 118 flops and no macro clocked in idle; 16 of 16 chains (7,667 flops) flush | sign-off 1.2, checks |
| Equivalence | routed netlist equal to RTL 1.1 | ECO netlist equal to the patched RTL | sign-off `equiv` against the patched synthesis: PASS; the project's proof against the patched RTL: EQUIVALENT (both jobs) | sign-off 1.2, checks |
| Every other 1.1 figure | as in the release 1.1 section | held | held: area 7,513.1 um2 (+1.2), wire 327,969 um (+0.19%), cluster period 1,194 cycles, coverage 100% and 99.4%, mutants 96.7% and 85.0% | sign-off 1.2 |

Closed in this release:

- `CONTROL.stop_on_error` stops the block at the edge that loads a flagged
  cluster's end record, with the resume sequence, the `ERRORS` bits that do
  not stop, a `CONTROL` write at the stop edge and the flush rule specified
  (review rows E1 to E5). The stop-on-error bench (`eco/bench/dmm_stop_tb.sv`,
  eight runs against the patched model) and release 1.1's benches pass on the
  patched copy (`make eco-bench`, 30 runs), and four planted faults each fail
  the run that must catch them (`make test-eco-bench-faults`, in `make ci`).
- The change is an ECO of 13 added cells on release 1.1's routed database,
  which `make` still rebuilds byte for byte; no start cell moved, and the
  new wiring, held to M2 and M3, adds no DRC marker.
- Timing, power and IR drop are those of release 1.1 within the release's
  tolerances (most figures unchanged to the last digit).
- `make check-power` holds the specification's 15% and prints release 1.1's
  9% objective on its own line, so `make signoff` exits 0 on a block that
  meets the specification.

Open:

- Release 1.1's objectives stay missed: idle power 10.1% against 9%, hold
  cells 1,098 against 1,000, hold at FF +7.6 ps against +8 ps
  (`signoff/pending`).
- No mutant of sign-off's draw falls in the new stop logic; it is covered by
  the stop-on-error bench and its four planted faults. Survivors 13, 103, 104
  and 109 are those of release 1.1 (103 is a listed miss).
- The stop edge cannot be seen at the ports: the bench infers the stop from
  records and taken beats, and only its `write_at_stop` run finds the edge,
  with `pclk` at nine `clk` periods so that the write lands on it.
- Besides the `ID` value, the patched copy of release 1.1's top bench writes
  0xFFFFFFF9 instead of 0xFFFFFFFD in its reserved-bit test, since bit 2 of
  `CONTROL` is no longer reserved.
- The patch generator judges functions by simulation signatures; the proofs
  (sign-off's `equiv` and `rtl`, and the project's eqcheck proof) are the
  check. Sign-off's `rtl` check rests 475 of 24,131 compare points on random
  cycles.
- Sign-off's `lock` check judges 2 items for the ECO configuration, since no
  locked limits file carries its name; the configuration includes the
  locked limits of the block.
- The frozen check counts no fill or tap (59 fillers were removed, 23 added),
  and sign-off's DRC deck runs on 56 of 280 windows, so new wires outside
  them are not judged.
- `runs/signoff.csv`'s release 1.2 rows were recorded on the first ECO layout
  (DEF db59c836f9ab, before the wiring was held to M2 and M3); the clean run's
  record check found the final layout within 2% of them (22 of 22).
- As in release 1.1: VSS drop 2.21%; SRAM models typical only, with no power;
  LVS is sign-off's trace; the clock budgets are the project's own; the
  routed proof's second job starts from a reset tick.


## Release 1.1

Release 1.1 stays documented at its commit, 53006b0: its record is in
[runs/release.rst](runs/release.rst). What follows is its status as it was
released. Since release 1.2 the power check holds the specification's 15%
and prints release 1.1's 9% objective on a line of its own, so `make signoff`
no longer fails on that objective; it stays listed as missed.

**Signed off, with three targets missed.** `make signoff` in a fresh clone of
commit 53006b0 with an empty build folder rebuilt the block from the RTL to
the GDS and the hand-off views, gave `SIGNOFF PASS foulard_dmm: 30 passed` in
both modes (`func`, `shift`) at the SS, TT and FF corners, and proved the
placed and the routed netlist equal to the 1.1 RTL, in 40 minutes. Every
project check passed but the power check, whose limit is this release's idle
target, so `make signoff` exited 2 (`project checks exit 2, sign-off exit 0`).
The lines of that run are in [runs/release.rst](runs/release.rst); every
figure below comes from it unless its row names another run.

Release 1.1 recovers idle clock power and hold cells on the function, outline,
pins, macros and limits of release 1.0. The RTL adds a second clock-gate level
(commit 3778c4e, reason and review rows P1 to P8 in
[doc/design_review.rst](doc/design_review.rst)): one unit gate per unit above
the bank gates, its enable a register owned by the sequencer and woken by the
stream's valid, and gates on the vertex-store replicas enabled by their own
accesses. The layout (route 9) hangs the macro clock cells and the
stream-input gates on tap buffers, repairs hold on global-route and extracted
wires only, and swaps LVT logic cells to RVT where slack allows
([runs/hold_recovery.rst](runs/hold_recovery.rst)).

Before and after, each figure from the routed layout ("sign-off" is the whole
sign-off run, "checks" the project checks; release 1.0 is commit 4984104):

| Figure | Release 1.0 (route 6) | 1.1 target | Release 1.1 (route 9) | Run |
|---|---|---|---|---|
| Idle over full-load standard-cell power | 13.2% | at most 9% | **10.1%** (0.776 of 7.679 mW): missed | `make check-power` |
| Macros clocked in the idle window | 3 replicas, 9.07 mW | none | none of 14 (1.81 mW of macro leakage) | `make check-idle-clocks`, `make check-power` |
| Hold cells | 3,904 | at most 1,000 | **1,098**: missed | `make hold-classes` |
| Full-load standard-cell power, TT | 8.021 mW | not above | 7.679 mW | `make check-power` |
| Standard-cell area | 7,772.4 um2 | not above | 7,511.9 um2 | sign-off |
| Hold at FF, `func` and `shift` | +9.9 ps | at least +8 ps | **+7.6 ps** in both: missed | sign-off |
| Setup at SS | +46.0 ps | held | +50.8 ps | sign-off |
| Standard-cell leakage at TT | no swap | recovered by threshold swap | 98.99 to 78.89 uW (-20.3%), 31,229 cells swapped to RVT | flow, leakage stage |
| Every other 1.0 target; `SIGNOFF PASS` | met | held | met; SIGNOFF PASS | sign-off, checks |

The three missed targets trade against each other and stand in
`signoff/pending` with their best figures: the tap buffers that cut the hold
cells from 4,882 to about 1,000 also switch in idle (route 7a, without taps,
read 9.0% idle with 4,882 hold cells), and each 2 ps of ECO hold margin costs
100 to 400 hold cells (route 9b, with 12 ps, read +10.8 ps with 1,508 cells).

Closed in this release:

- No macro is clocked in the idle window; 98.5% of 7,666 flops get no clock
  edge there, and every flop clocked in idle belongs to a unit that the
  specification lets run (117; release 1.0 had 11 outside the list).
- Hold cells fell from 3,904 to 1,098 and standard-cell area from 7,772.4 to
  7,511.9 um2, with setup at SS up from +46.0 to +50.8 ps.
- The wake-up hazards of the review (P1, P2) have a bench of their own at the
  ports (`tests/bench/dmm_wake_tb.sv`, seven runs against the model), run by
  sign-off's coverage and mutants and by `make ci`, with eight planted faults.
- The accumulator and leaf loops into the macros are timed from the first
  placement (`make loop-timing`: +38.1 ps placed, +46.0 ps routed at SS), and
  the clock check reports arrivals by gate depth; the macro clock pins are 44
  to 65 ps ahead of the registers' mean at SS and the port registers within
  25.0 ps of their mean (P3).
- The placed (CI) and routed (`make signoff`) netlists are proved equal to the
  1.1 RTL; the hand-off models agree with the flat layout within 0.01 ps at
  every port at SS and FF (`make check-views`).

Open:

- Idle power 10.1% of full load against 9%, hold cells 1,098 against 1,000,
  hold at FF +7.6 ps against +8 ps (`signoff/pending`).
- Mutants 13, 103, 104 and 109 survive sign-off's draw; all change only the
  clocking. `make test-gate-watch-mutants` catches 13, 104 and 109 in the gate
  watch; 103 (a gate below the lane's unit gate) is a listed miss that no test
  catches ([doc/checks.rst](doc/checks.rst)).
- Either half of the wake-up fix alone (the enable taking the port's valid, or
  the ready masked by the enable) only delays a handover by one edge, which no
  port test sees.
- Sign-off's RTL check rests 471 of 24,128 compare points on 20,000 random
  cycles rather than a proof.
- The routed netlist's proof has a second job, for the clock-gate copies that
  the macro clock step adds, that starts from a reset with one tick of each
  clock.
- The VSS drop is 2.21% of the 2.5% limit (VDD 1.79%).
- The SRAM models carry typical timing only and no power: paths through the
  macros, the macro power and the IR drop are estimates.
- Sign-off's DRC deck ran on 56 of the die's 280 windows, and the kit has no
  LVS deck: LVS is sign-off's trace of the GDS's metal to the cells' pins.
- The clock-tree skew and insertion budgets are the project's own.

## Release 1.0

Release 1.0 stays documented at its commit, 4984104: its record is in
[runs/release.rst](runs/release.rst) and its figures are the "Release 1.0"
column above. What follows is its status as it was released.

**Signed off.** `make signoff` in a fresh clone of commit 4984104 with an empty
build folder rebuilt the block from the RTL to the GDS and the hand-off views,
ran every project check, gave `SIGNOFF PASS foulard_dmm: 30 passed` in both
modes (`func`, `shift`) at the SS, TT and FF corners, and proved the placed and
the routed netlist equal to the RTL. It took 24 minutes. The lines of
that run are in [runs/release.rst](runs/release.rst); every figure below comes
from it unless its row names another run. The layout is route 6
([runs/runs.csv](runs/runs.csv)).

The RTL was frozen at commit 103ea8f. One change followed, for the equivalence
proof: the leaf unit's arbiter no longer indexes past its one-lane port
(commit 8e0d72d, row F1 of [doc/design_review.rst](doc/design_review.rst)); it
gave a synthesized netlist byte-identical to the one before.

Closed in this release:

- Every project check reads the final routed layout by default and prints the
  files it read; each fails on its planted fault ([doc/checks.rst](doc/checks.rst)).
- The placed netlist (CI) and the routed netlist (`make signoff`) are proved
  equal to the RTL with no freedom for x of the reference.
- The restricted cell list is the statement of work's three rules alone
  (354 cells); the project's own do-not-use cells, each with its reason, are
  in `flow/foulard_dmm/do_not_use.tsv` and the flow adds them.
- The timing models at SS, TT and FF are written on the extracted wires and
  checked against the flat layout (`make check-views`, no port optimistic by
  more than 0.01 ps); the committed abstract and models are held to fresh ones
  by sign-off ([runs/views.rst](runs/views.rst)).
- The ECO keeps 8 ps of hold margin, for the 4 to 6 ps by which a cluster's
  flat timing reads hold worse inside a block: +9.9 ps at FF.

Open, none of which fails a check:

- Four mutants survive sign-off's draw. Three change only the clocking and are
  caught by `make check-gate-watch`, whose monitor binds inside the design and
  so may not stand in sign-off's bench; one (the lane's idle term) is caught
  by the lane and leaf unit bench at two and three lanes, which sign-off builds
  from unchanged modules ([doc/checks.rst](doc/checks.rst)).
- The routed netlist's proof has a second job, for the eight clock-gate copies
  that the macro clock step adds, that starts from a reset with one tick of
  each clock; the placed netlist's proof counts no tick.
- The VSS drop is 2.24% of the 2.5% limit.
- The SRAM models carry typical timing only and no power: paths through the
  macros, the macro power and the IR drop are estimates (the locked macro
  powers are used).
- In the idle window 112 flops are clocked; 11 of them (the crossing's request
  and acknowledge ends and the vertex stores' `read_pending`) belong to no unit
  that the specification lets run in idle. They are listed, not failed.
- Hold cells are 7.2% of the standard cells (3,904). On the extracted wires
  only 48 of the 1,017 register inputs that they serve would fail hold without
  them; most were added on estimated wires
  ([runs/clock_tree.rst](runs/clock_tree.rst)). No target asks for fewer.
- Sign-off's DRC deck ran on 56 of the die's 280 windows, and the kit has no
  LVS deck: LVS is sign-off's trace of the GDS's metal to the cells' pins.
- The clock-tree skew and insertion budgets are the project's own (10% and 40%
  of the period, in the specification).

## Building and testing

`make` builds the flow through global placement, with the spare cells, and
checks the synthesized and placed netlists against the restricted cell list.

The test command, which CI runs on every landing, is:

    make ci

It runs 16 steps, each with its log in `build/ci/`. Sign-off's function groups
(lock, design, bench, coverage and mutants of `signoff/foulard_dmm.toml`, with
the unit, wake-up and stop-on-error benches as extra benches) run in the
background beside the others. The other steps run one after the other: the
four planted stop-on-error faults, each of which must fail the bench run that
must catch it (`make test-bench-stop`); the wake-up bench's planted faults;
the clock-gate watch on the RTL with its planted gates and the clock-only
surviving mutants; the flow through global placement; the floorplan and scan
check with its planted faults; the spare-cell check on the placed layout with
its planted faults (`make check-spares-place`, `make test-check-spares`); the
restricted cell-list check and its planted failure; the equivalence proof of
the placed netlist and its planted fault; and the sign-off command's early run
on the placed layout. It ends with a line `N passed, N failed`. These steps
passed 16 of 16 in 16 minutes 34 seconds in a fresh clone of commit c7a421e
with an empty build folder and an empty `HOME` (`bash .ci/run`, exit 0).

`make signoff` builds the release from a clean checkout in four parts, each
running even where one before it failed:

1. `layout`: the flow to the final layout, its GDS and the hand-off views.
2. `checks`: the timing models against the flat layout, the restricted cell
   list on the final netlist and `make checks`, the project checks with the
   spare-cell check of the final layout (`make check-spares`).
3. `signoff`: the whole sign-off run of `signoff/foulard_dmm.toml`.
4. `equivalence`: the proof of the final netlist against the RTL.

The whole sign-off run takes up to 36 GB: run it alone. The last lines give
one exit status a part, and `make signoff` fails if any part failed. The
flow's thread counts are pinned in `flow/foulard_dmm/setup.tcl`.
`make update-views` renews the committed views from the views just built.
The project checks and their planted faults are described in
[doc/checks.rst](doc/checks.rst).

Single benches and checks:

- `make bench-stop` builds and runs the stop-on-error bench
  (`tests/bench/dmm_stop_tb.sv`, eight runs), and `make test-bench-stop`
  plants its four faults (`tests/cases/stop_faults/`).
- `make bench-wake` and `make test-bench-wake` do the same for the wake-up
  bench.
- `make check-spares` judges the spare cells of the final layout,
  `make check-spares-place` those of the placed layout, and
  `make test-check-spares` plants the check's faults.
- `make trial` lays the trial patch (`tests/cases/trial_id03.patch`, `ID`
  low byte 0x03) on the final layout in the ECO stage's metal-only mode,
  proves the trial netlist against the trial RTL and runs the trial's
  sign-off checks (`signoff/foulard_dmm_trial.toml`); it is not part of CI
  or of `make signoff` ([runs/trial_1_3.rst](runs/trial_1_3.rst)).
- `make spare-probe` runs sign-off's logic checks on the placed netlist with
  the spares and the tree step with the spare flops marked `dont_touch`.
- `python3 model/gen_cases.py` regenerates the test cases in `tests/cases/`,
  and `python3 tests/bench/gen_stop_cases.py` the stop-on-error bench's case
  sets.

Earlier releases are built from their own commits: release 1.2 by `make
signoff` in a checkout of commit de92b41 (release 1.1 rebuilt, then its ECO),
and release 1.1 by `make signoff` in a checkout of commit 53006b0.

Required tools: the `signoff` command (the project's sign-off; only
`SIGNOFF PASS` signs the block off), the synthesis, layout, simulation and
equivalence tools named in [tools/README.rst](tools/README.rst), OpenROAD,
KLayout, Verilator, Python 3, and the ASAP7 platform of
OpenROAD-flow-scripts under `$FLOW_HOME`.
