Sign-off runs
=============

Release 2.0: route_2_0_d at both periods
----------------------------------------

Two whole runs on the final layout of run ``route_2_0_d`` (flow inputs of
commit 355fb86, unchanged since; record ``runs/grade_2_0.rst``) renewed
``runs/signoff.csv`` one after the other:

- ``signoff run signoff/foulard_dmm_1ghz.toml -j 4 --record --out
  build/signoff_1ghz`` (commit 1b6eb47): ``SIGNOFF PASS foulard_dmm_1ghz: 29
  passed; not applicable: frozen, antenna, levels, faults, record``. Setup
  +40.3 ps at SS (``u_intake.grid_offset[77]``), hold +6.4 ps at FF in both
  modes, 69.288 mW on the workload at 1.000 ns, IR drop VDD 1.72% and VSS
  2.02%, cluster period 1,194 cycles (1.0383 of plan), coverage 100% of
  lines and 99.37% of branches, mutants 96.7% and 85.0%, 0 judged DRC
  markers (75,100 stock markers in 56 of 280 windows), the four committed
  views equal to the ones just built.
- ``signoff run signoff/foulard_dmm.toml -j 4 --record --out
  build/signoff_900`` (commit 593600c):
  ``SIGNOFF PASS foulard_dmm: 28 passed; not applicable: frozen, antenna,
  rebuilt, levels, faults, record``. Setup +151.3 ps at SS at 1.111 ns, hold
  +6.4 ps, 64.396 mW on the workload at 1.111 ns, IR drop VDD 1.59% and VSS
  1.87%.

Group lines of the 1 GHz run::

  PASS  lock         3 of 3      PASS  rebuilt      4 of 4
  PASS  size         2 of 2      PASS  design      14 of 14
  PASS  structure    7 of 7      PASS  crossings    6 of 6
  PASS  lvs          7 of 7      PASS  placement    4 of 4
  PASS  grid         7 of 7      PASS  routing      6 of 6
  PASS  power        4 of 4      PASS  equiv        6 of 6
  PASS  parasitics   3 of 3      PASS  electrical  13 of 13
  PASS  slack       36 of 36     PASS  corners     11 of 11
  PASS  macros      19 of 19     PASS  bench       13 of 13
  PASS  coverage     3 of 3      PASS  ir           2 of 2
  PASS  constrained 19 of 19     PASS  exceptions   3 of 3
  PASS  clocks      16 of 16     PASS  sdc         23 of 23
  PASS  gatesim     18 of 18     PASS  rtl          7 of 7
  PASS  drc          3 of 3      PASS  mutants      2 of 2
  PASS  goals        4 of 4
  N/A   frozen, antenna, levels, faults, record

The clean-checkout run of the release is in ``runs/release.rst``.

Release 1.1: route 9
--------------------

``signoff run signoff/foulard_dmm.toml -j 4 --record --out build/signoff_r9``
on route 9 (built from the flow inputs of commit ffedda6, which are
unchanged since) gave ``SIGNOFF PASS foulard_dmm: 29 passed; not applicable:
frozen, antenna, levels, faults, record`` in 29 minutes and renewed
``runs/signoff.csv`` (commit 53006b0). Its figures: setup +50.8 ps at SS, hold
+7.6 ps at FF in both modes, 47,410 synthesized cells, 51,109 placed cells,
cell area 7,511.9 um2, 64.18 mW on the workload at TT, IR drop VDD 1.79% and
VSS 2.21%, 0 judged DRC markers (64,439 stock markers in 56 of 280 windows),
coverage 100% of lines and 99.4% of branches, mutants 96.7% and 85.0% with
survivors 13, 103, 104 and 109. The fresh-clone run of the release is in
``runs/release.rst``.

Release 1.0: route 6 from a fresh clone
---------------------------------------

``make signoff`` in a fresh clone of commit 4984104 with an empty build folder
gave ``SIGNOFF PASS foulard_dmm: 30 passed; not applicable: frozen, antenna,
levels, faults`` and every project check passed, in 24 minutes. Its group
lines, project-check lines and figures are in ``runs/release.rst``.
Route 6 differs from route 5 only in the ECO stage (hold margin 8 ps in place
of 3, 816 more hold cells). ``runs/signoff.csv`` was renewed on route 6 by
``signoff run signoff/foulard_dmm.toml -j 4 --record --out build/signoff_r6``
(SIGNOFF PASS, 29 passed; ``record`` not applicable while recording) at commit
c069608, and the release run's ``record`` check then passed 22 of 22 items.

The sections below are the earlier runs, kept as they were written.

Whole sign-off of the first routed layout
-----------------------------------------

``signoff run signoff/foulard_dmm.toml -j 4 --record --out build/signoff_full``
on the layout of route 4 (``runs/runs.csv``): the final DEF and GDS of
``make gds``, one shell lane, core 192.78 x 128.52 um. It took 21 minutes.
The figures it wrote are in ``runs/signoff.csv``.

Verdict
-------

.. code-block:: text

   SIGNOFF FAIL foulard_dmm (not signed off): 25 passed; failed: structure, crossings, ir;
   not applicable: frozen, antenna, rebuilt, levels, faults, record

All three failures lay in the sign-off configuration, not in the layout:

.. code-block:: text

   FAIL  structure    5 of 6 items passed, 34 s
           fail unread_input: 16 unread inputs not listed under [[allow]] what = "unread_input":
           apb_paddr[0], apb_paddr[1], apb_penable, vtx_data[111], vtx_data[112] and 11 more
   FAIL  crossings    6 of 7 items passed, 205 s
           fail other/rst_n: rst_n, presetn: matches no crossing that an earlier entry has not taken
           note: mode shift only shifts scan chains, and was not searched
   ERROR ir           1 of 2 items passed, 871 s
           error drop/VSS: power.sources: ['M9', 195.08, 14.0] lies on no wire of VSS

.. list-table::
   :header-rows: 1

   * - Item
     - Cause
     - Fix
   * - ``structure:unread_input``
     - The specification ignores the reserved header bits ``vtx_data[123:111]``
       and ``apb_paddr[1:0]``, and ``dmm_apb`` does not read ``apb_penable``.
     - Each listed under ``[[allow]]`` with its reason.
   * - ``crossings:other/rst_n``
     - The entry for the resets in shift mode matched nothing, since sign-off
       does not search the shift mode.
     - Entry removed.
   * - ``ir:drop/VSS``
     - The feed points were those of the two-lane die (202.23 um wide). On the
       one-lane die (194.94 um) the easternmost VSS bump column falls off the
       die.
     - Feed points copied from the placement's ``power_sources.toml``. The
       placement stage now fails unless the two are equal; the old
       configuration fails that comparison.

``signoff run ... --only structure,crossings,power,ir --record --out
build/signoff_fix`` then passed all four:

.. code-block:: text

   PASS  structure    7 of 7 items passed, 31 s
   PASS  crossings    6 of 6 items passed, 50 s
   PASS  power        4 of 4 items passed, 168 s
   PASS  ir           2 of 2 items passed, 310 s
           drop/VDD: 1.8603 % (at most 2.5), 13 mV at u_accmem_b3_lo.u_rf (90.496, 113.712)
           drop/VSS: 2.2439 % (at most 2.5), 15.7 mV at u_leafmem_min.u_rf (189.604, 115.488)

The layout then changed once more (route 5, scan chains restitched along the
clock leaves), and a whole run was made on it. See "Whole sign-off of route 5"
below.

Route 5: the scan chains along the leaves
-----------------------------------------

The layout then changed once more: the scan chains are restitched along the
clock tree's leaves (``runs/clock_tree.rst``), which took 2,125 hold cells out.
``signoff run ... --only timing,layout,decks,logic,gatesim --out
build/signoff_groups`` judged it:

.. code-block:: text

   SIGNOFF PARTIAL foulard_dmm (not signed off): 22 passed; not applicable: frozen, antenna;
   not run: lock, design, bench, coverage, mutants, rebuilt, levels, goals, faults, record

The checks left out judge the RTL, the bench and the configuration, which did
not change since the whole run, where they passed, and the record, which that
run wrote. ``--only placement,routing,slack,power --record`` then renewed the
figures of ``runs/signoff.csv`` for this layout, since its cell area (-2.1%)
and wire length (+2.0%) had moved past the record's 2%.

Figures
-------

Route 4 is the layout of the whole run, route 5 the one handed on.

.. list-table::
   :header-rows: 1

   * - Figure
     - Sign-off, route 4
     - Sign-off, route 5
   * - Setup slack, func, SS / TT / FF
     - +51.5 / +274.9 / +359.4 ps
     - +46.0 / +272.0 / +387.2 ps
   * - Hold slack, func, SS / TT / FF
     - +16.3 / +9.3 / +5.1 ps
     - +20.9 / +12.4 / +4.3 ps
   * - Clock latency at SS, skew, port-register skew
     - 227 ps, 42 ps, 20 ps
     - 226 ps, 41 ps, 20 ps
   * - Clock slew at the registers
     - 23.6 ps
     - 23.5 ps
   * - Router violations, DRC markers judged
     - 0, 0 (64,031 stock markers in 14 rules not judged)
     - 0, 0 (63,797 stock markers)
   * - Cells (no fill, tap or decap), cell area
     - 55,800, 7,874.7 um2
     - 53,624, 7,707.6 um2
   * - Utilization
     - 57.3%
     - 56.6%
   * - Wire length, vias
     - 330,074 um, 500,679
     - 336,825 um, 492,746
   * - Power on the workload
     - 68.8 mW, of which 62.6 mW in the macros
     - 68.8 mW, of which 62.6 mW in the macros
   * - Static drop, VDD / VSS
     - 1.86% / 2.24% (fix run)
     - 1.86% / 2.24%

The flow's own figures on the extracted route 5 are +41.3 ps of setup at SS
and +4.4 ps of hold at FF.

Timing rests on typical-only views of the macros (derated by 10% in the
SDC), and power and drop on their Liberty and the locked macro powers, so
those figures are estimates. The DRC deck ran on 56 of the die's 280 windows.
Antenna rules do not exist in the kit, so that check is not applicable.

Whole sign-off of route 5
-------------------------

``signoff run signoff/foulard_dmm.toml -j 4 --out build/signoff_final`` at
commit be9be62, on the final DEF and GDS of route 5, with the unit benches
among the benches for coverage and mutants. It took 21.5 minutes.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 696 s
   PASS  clocks       16 of 16 items passed, 934 s
   PASS  ir           2 of 2 items passed, 820 s
   PASS  drc          3 of 3 items passed, 1188 s
           note: 63797 markers lie in 14 rules that stock blocks break too, and are not judged
   PASS  mutants      2 of 2 items passed, 1289 s
           note: survivor 20 (all): rtl/dmm_icg.sv:8: ... test_enable stuck at 1 ...
           note: survivor 102 (control): rtl/dmm_shell.sv:141: ... stuck at 1, in the logic of ... u_entry_gate.enable
           note: survivor 103 (control): rtl/dmm_tri_intake.sv:205: u_tri_intake.vs_read stuck at 1
           note: survivor 110 (control): rtl/dmm_shell.sv:450: ... box_valid inverted in '~box_valid', ... idle
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS foulard_dmm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, func, SS / TT / FF
     - +46.0 / +272.0 / +387.2 ps
   * - Hold slack, func, SS / TT / FF
     - +20.9 / +12.4 / +4.3 ps
   * - Setup slack, shift, SS; hold, shift, FF
     - +849.7 ps; +4.3 ps
   * - Clock latency, skew, port skew, clock slew (TT)
     - 226 ps, 41 ps, 20 ps, 23.5 ps
   * - Static drop, VDD / VSS
     - 1.86% / 2.24% (limit 2.5%)
   * - Power on the workload (macros 62.6 mW, as Liberty and the locked
       estimates give)
     - 68.8 mW
   * - Cells: synthesized, logic after layout, placed with taps and buffers
     - 47,513; 46,863; 53,624
   * - Utilization after routing
     - 56.6%
   * - Coverage: lines, branches
     - 100%, 99.4%
   * - Mutants caught: all, control
     - 96.7%, 85.0%
   * - ``cluster_cycles`` against the goal
     - 1,192 (1.037 of 1,150; at most 1.05)

The four surviving mutants are listed in ``doc/checks.rst``. The hold slack at
FF (+4.3 ps) is thin, and the VSS drop sits within 0.26 points of its limit,
near the leaf macros at the east edge.
