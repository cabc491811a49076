# Foulard-DMM

Foulard-DMM is the displacement-micromap direction and shell-bound refit
engine of a ray-tracing BVH builder. It takes the skinned vertices and the
triangles of one cluster (up to 128 vertices and 256 triangles) on two streams,
forms an area-weighted normal per vertex, normalizes it to FP16, places each
vertex on an inner and an outer shell, and merges each triangle's prism box into
the bounds of its leaf. It is a flat ASAP7 block of about 47,500 cells and 14
SRAM macros, closed at 900 MHz on a restricted cell list.

<img src="runs/layout.png" width="320" alt="routed layout of foulard_dmm">

The specification is [doc/plan.rst](doc/plan.rst), the port and register
behaviour [doc/interface.rst](doc/interface.rst), the review table
[doc/design_review.rst](doc/design_review.rst), the unit ports
[doc/units.rst](doc/units.rst), the project's own checks
[doc/checks.rst](doc/checks.rst) and the integration notes
[doc/integration.rst](doc/integration.rst). The tools and their versions are
in [tools/README.rst](tools/README.rst).

## Status

**Signed off.** The whole sign-off run on the routed layout (route 5) at
commit be9be62 gave `SIGNOFF PASS foulard_dmm: 29 passed` in both modes
(`func`, `shift`) at the SS, TT and FF corners; the record is in
[runs/signoff.rst](runs/signoff.rst). The project's own checks all pass on the
same layout ([doc/checks.rst](doc/checks.rst)). The RTL is frozen at commit
103ea8f: a later RTL change needs a reason from a report, a review or a failing
test, recorded with it. The die is 194.94 x 130.68 um (25,475 um2), with a core
of 192.78 x 128.52 um sized for 54% starting utilization of the placed netlist
(run of `make floorplan` at be9be62: 54.0%).

Open items, none of which fails a check:

- The hold slack at FF is +4.3 ps and the VSS drop is 2.24% of the 2.5% limit;
  both are thin.
- The equivalence proof in CI treats an X of the RTL as either value, because
  the leaf unit's arbiter reads past the end of its one-lane port in start
  states that reset never reaches. Bounding that index is the first RTL change
  after the freeze.
- Four mutants survive (three change only power, one needs a waiting box that
  one lane never makes); see [doc/checks.rst](doc/checks.rst).
- The SRAM models carry typical timing only and no power, so paths through the
  macros and the macro power are estimates (the locked IR estimates are used).
- The scan flush runs on the routed netlist before fill, since only the LVT
  fillers have a simulation model.

## Targets and results

Figures come from commit be9be62: "sign-off" is the whole run of
[runs/signoff.rst](runs/signoff.rst), "checks" the project's checks on the
same layout, "model" the output of `python3 model/gen_cases.py`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 1.111 ns at SS 0.63 V 100 C, 5% OCV, 30 ps setup uncertainty | setup slack +46.0 ps at SS (+272.0 TT, +387.2 FF) | sign-off |
| Hold | at FF (and SS, TT), 10 ps uncertainty | +4.3 ps at FF (+20.9 SS, +12.4 TT) | sign-off |
| Scan shift mode | both clocks at 10 ns | setup +849.7 ps at SS, hold +4.3 ps at FF | sign-off |
| Port budgets | 0.4 ns (vtx, tri), 0.55 ns (res), 4 ns (APB), from the mean clock arrival | met; port-register skew 20 ps | sign-off |
| Throughput | cluster period at most 1.05 of 1,150 cycles at one lane | 1,192 cycles (1.037) | sign-off (bench workload) |
| Shell lanes | 1 to 3, nearest 50,000 cells | 1 | sign-off (bench) |
| Cells | about 50,000 | 47,513 synthesized; 46,863 logic cells after layout | sign-off |
| Direction error | worst ED at most 2^-7, MED at most 2^-10 | 2.69e-3 and 2.8e-4; the bench checks both on every run | model, sign-off (bench) |
| Bounds | every displaced point inside its leaf box | no sampled point outside, on every cluster | sign-off (bench) |
| SLVT share | at most 28% of instances | 9.4% of 53,624 | checks |
| Gated flops | at least 90% | 98.5% of 7,658 | checks |
| Idle power | at most 15% of full load (standard cells) | 11.8% on the routed netlist, typical corner, placement wires | checks |
| Outline | 3:2 at 54% starting utilization | 192.78 x 128.52 um core, 54.0% at the floorplan, 54.8% after global placement | checks |
| Pins | inputs west, results east, APB, clocks and test south | 445 of 445 ports on their edge and layer | checks |
| Layers | signals M1 to M7, M8 and M9 power only | met | sign-off (routing) |
| IR drop | at most 2.5% per rail | VDD 1.86%, VSS 2.24% | sign-off |
| Restricted cell list | no off-list instance in the routed netlist | none of 53,624 | `make check-celllist-final` |
| DRC, LVS | no class of error beyond a stock block's | 0 judged markers; LVS clean | sign-off |
| Coverage | 90% of lines and branches | 100% and 99.4% | sign-off |
| Mutants | 85% of all, 70% in control | 96.7% and 85.0% | sign-off |
| Clock tree | project budgets: skew 10%, insertion 40% of the period | skew 52.9 ps at SS, insertion 177 to 286 ps | checks |

## Building and testing

The test command, which CI runs on every landing, is:

    make ci

It runs the function checks of the sign-off command (lock, design, bench,
coverage, mutants), the flow through global placement with the floorplan and
scan check, the restricted cell-list check and its planted failure, an
equivalence proof of the placed netlist against the RTL, and the sign-off
command's early run on the placed layout. It ends with a line
`N passed, N failed`.

`make signoff` rebuilds everything from a clean checkout to the GDS and the
hand-off views (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC), runs
the project's own checks (`make checks`) and one whole sign-off run.
`python3 model/gen_cases.py` regenerates the test cases in `tests/cases/`.

Required tools: the `signoff` command (the project's sign-off; only
`SIGNOFF PASS` signs the block off), the synthesis, layout, simulation and
equivalence tools named in [tools/README.rst](tools/README.rst), OpenROAD,
KLayout, Verilator, Python 3, and the ASAP7 platform of
OpenROAD-flow-scripts under `$FLOW_HOME`.
