# Foulard-DMM

Foulard-DMM is the displacement-micromap direction and shell-bound refit
engine of a ray-tracing BVH builder. It takes the skinned vertices and the
triangles of one cluster (up to 128 vertices and 256 triangles) on two streams,
forms an area-weighted normal per vertex, normalizes it to FP16, places each
vertex on an inner and an outer shell, and merges each triangle's prism box into
the bounds of its leaf. It is a flat ASAP7 block of 47,513 synthesized cells
(54,440 standard cells after layout, with the clock tree and 3,904 hold cells)
and 14 SRAM macros, closed at 900 MHz on a restricted cell list.

<img src="runs/layout.png" width="320" alt="routed layout of foulard_dmm">

The specification is [doc/plan.rst](doc/plan.rst), the port and register
behaviour [doc/interface.rst](doc/interface.rst), the review table
[doc/design_review.rst](doc/design_review.rst), the unit ports
[doc/units.rst](doc/units.rst), the project's own checks
[doc/checks.rst](doc/checks.rst) and the integration notes
[doc/integration.rst](doc/integration.rst). The release record is
[runs/release.rst](runs/release.rst). The tools and their versions are in
[tools/README.rst](tools/README.rst).

## Release 1.0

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

## Targets and results

"Sign-off" and "checks" are the whole sign-off run and the project checks of
`make signoff` at commit 4984104 ([runs/release.rst](runs/release.rst)); "model"
is the output of `python3 model/gen_cases.py`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 1.111 ns at SS 0.63 V 100 C, 5% OCV, 30 ps setup uncertainty | setup slack +46.0 ps at SS (+272.0 TT, +387.4 FF) | sign-off |
| Hold | at FF (and SS, TT), 10 ps uncertainty | +9.9 ps at FF (+29.2 SS, +17.2 TT) | sign-off |
| Scan shift mode | both clocks at 10 ns | setup +849.7 ps at SS, hold +9.9 ps at FF | sign-off |
| Port budgets | 0.4 ns (vtx, tri), 0.55 ns (res), 4 ns (APB), from the mean clock arrival | met; port-register skew 19.9 ps | sign-off |
| Throughput | cluster period at most 1.05 of 1,150 cycles at one lane | 1,192 cycles (1.037) | sign-off (bench workload) |
| Shell lanes | 1 to 3, nearest 50,000 cells | 1 | sign-off (bench) |
| Cells | about 50,000 | 47,513 synthesized; 46,863 logic cells after layout | sign-off |
| Direction error | worst ED at most 2^-7, MED at most 2^-10 | 2.69e-3 and 2.8e-4; the bench checks both on every run | model, sign-off (bench) |
| Bounds | every displaced point inside its leaf box | no sampled point outside, on every cluster | sign-off (bench) |
| SLVT share | at most 28% of instances | 9.3% of 54,440 | checks |
| Gated flops | at least 90% | 98.5% of 7,658 behind a clock gate | checks |
| Gating in idle | at least 90% of flops without a clock edge in the idle window | 98.5% of 7,658 | checks |
| Idle power | at most 15% of full load (standard cells) | 13.2% on the routed netlist, typical corner, extracted wires | checks |
| Outline | 3:2 at 54% starting utilization; die at most 25,475 um2 | core 192.78 x 128.52 um, 54.8% after global placement; die 25,475 um2 | checks, sign-off (goals) |
| Pins | inputs west, results east, APB, clocks and test south | 445 of 445 ports on their edge and layer | checks |
| Layers | signals M1 to M7, M8 and M9 power only | met | sign-off (routing) |
| IR drop | at most 2.5% per rail | VDD 1.86%, VSS 2.24% | sign-off |
| Restricted cell list | no off-list instance in the routed netlist | none of 54,440 standard cells | checks |
| DRC, LVS | no class of error beyond a stock block's | 0 judged markers; LVS clean | sign-off |
| Coverage | 90% of lines and branches | 100% and 99.4% | sign-off |
| Mutants | 85% of all, 70% in control | 96.7% and 85.0% | sign-off |
| Equivalence | netlists equal to the RTL | placed and routed netlists proved | checks |
| Timing models | within 5 ps or 2% of the flat layout, not optimistic | within 0.01 ps at every port, SS and FF | checks |
| Clock tree | project budgets: skew 10%, insertion 40% of the period | skew 48.3 ps at SS, insertion 172.0 to 274.8 ps | checks |

## Hand-off

| File | Built by |
|---|---|
| `build/flow/views/foulard_dmm.gds` | `make views` (the final DEF streamed with the kit's cells; dates cleared) |
| `views/foulard_dmm.lef` | `make views`, copied by `make update-views`; sign-off compares |
| `views/foulard_dmm_SS.lib`, `_TT.lib`, `_FF.lib` | `make views`, one corner a session, copied by `make update-views`; sign-off compares |
| `build/flow/views/foulard_dmm.v` | `make final` (routed netlist), copied by `make views` |
| `build/flow/views/foulard_dmm.spef` | `make views` (typical session) |
| `build/flow/views/foulard_dmm_func.sdc`, `_shift.sdc` | `make views` (`flow/view_constraints.tcl`) |
| `build/flow/celllist/restricted.txt` and `flow/check_celllist.py` | `make celllist`; `make check-celllist-final` runs the check |

The integration notes ([doc/integration.rst](doc/integration.rst)) give what
the views leave out.

## Building and testing

The test command, which CI runs on every landing, is:

    make ci

It runs the function checks of the sign-off command (lock, design, bench,
coverage, mutants), the clock-gate watch on the RTL and its planted gates, the
flow through global placement with the floorplan and scan check, the
restricted cell-list check and its planted failure, the equivalence proof of
the placed netlist against the RTL and its planted fault, and the sign-off
command's early run on the placed layout. It ends with a line
`N passed, N failed` (8.6 minutes in a fresh clone at commit 5ddd5f4).

`make signoff` rebuilds everything from a clean checkout to the GDS and the
hand-off views, checks the timing models against the flat layout, runs the
project's own checks (`make checks`) and one whole sign-off run (about 36 GB:
run it alone), and proves the routed netlist equal to the RTL. The flow's
thread counts are pinned in `flow/foulard_dmm/setup.tcl`, and a rebuild gives
the same layout and views byte for byte. `make update-views` renews the
committed views after a layout change. `python3 model/gen_cases.py`
regenerates the test cases in `tests/cases/`.

Required tools: the `signoff` command (the project's sign-off; only
`SIGNOFF PASS` signs the block off), the synthesis, layout, simulation and
equivalence tools named in [tools/README.rst](tools/README.rst), OpenROAD,
KLayout, Verilator, Python 3, and the ASAP7 platform of
OpenROAD-flow-scripts under `$FLOW_HOME`.
