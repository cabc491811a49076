Two-lane derivative: the first full pass
=========================================

The derivative ``foulard_dmm_2l`` is release 2.0's RTL with the define
``DMM_SHELL_LANES=2`` (specification, section "Two-lane derivative (release
2.1)"). This record follows it from its trial synthesis to a whole sign-off
run of its first routed layout. Every flow run used 4 threads, 6 for
detailed routing, from an empty stage folder under
``build/foulard_dmm_2l/flow``.

Trial synthesis
---------------

Run ``trial_2l`` (commit 97714d7) synthesized the RTL at 1.000 ns: 57,442
cells, 14 of them macros, and 7,694.3 um2 of standard cells. The plan's
estimate was about 55,500 cells, so the count is 3.5% over it. The second
lane adds 8,177 cells in ``u_spass``, close to the estimate's 7,976. The
other 1,796 come from the shorter synthesis period, since release 2.0's
netlist is synthesized at 1.111 ns. The specification gives the count by
unit.

Outline
-------

A first floorplan at 503 rows by 3,772 sites held 8,432.3 um2 of standard
cells without the spares and 6,201.0 um2 of macros on 27,662.9 um2 (52.9%).
With release 2.0's growth of about 150 um2 from floorplan to placement, 54%
asks for 27,376 um2, which is 500 rows by 3,750 sites at 3:2:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Core
     - 202.50 x 135.00 um, 27,337.5 um2
   * - Die
     - 204.66 x 137.16 um, 28,071.2 um2
   * - Placed standard cells, spares aside (with them)
     - 8,590.6 um2 (8,686.0 um2)
   * - Starting utilization, spares aside (with them)
     - 54.1% (54.5%), ``make check-floorplan`` PASS

Placement
---------

Run ``place_2l_a`` (commit 98837cc) placed the scan netlist with clock gates,
OCV derates and 30 ps of setup uncertainty, ideal clocks, and none of the
placer's own repair, as release 2.0's flow does, so that the floorplan
check reads the synthesized netlist. Worst slack by unit at SS
(``build/foulard_dmm_2l/flow/place/units.txt``), and the same units after
the tree stage's repair:

.. list-table::
   :header-rows: 1

   * - Unit
     - Placement (ps)
     - Worst endpoint at placement
     - After the tree stage (ps)
   * - ``u_accum``
     - -70.9
     - ``g_bank[1].u_bank.plan_forward[11]``
     - +41.2
   * - ``u_dir``
     - -53.3
     - ``stage8_product[2][31]``
     - +43.4
   * - ``u_intake``
     - -48.0
     - ``offset_value[33]``
     - +47.1
   * - ``u_spass``
     - -46.0
     - ``g_lane[1].u_lane.stage3_outer_top[1][17]``
     - +42.7
   * - ``u_fnorm``
     - -40.9
     - ``product[149]``
     - +42.5
   * - ``u_seq``
     - +10.8
     - ``clusters[31]``
     - +75.1
   * - ``u_leaf``
     - +30.1
     - ``write_max[55]``
     - +124.3
   * - ``u_tri_intake``
     - +35.9
     - ``spare_data[11]``
     - +232.1

Every unit misses by about the same 40 to 70 ps before repair, and every
path closes with the tree stage's sizing and SLVT, as in release 2.0
(-157.8 ps at placement, +32.7 ps after the tree stage in run
``route_2_0_d``). No path is short at a structural cause, so no floorplan
change or RTL change was made.

The lane read paths (``make lane-paths``, at placement, SS, ideal clocks,
wires estimated from the placement):

.. list-table::
   :header-rows: 1

   * - Lane
     - Path
     - Slack (ps)
     - Span (um)
     - Path length (um)
   * - 0
     - replica A read data into the lane
     - +658.8
     - 156.0
     - 208.7
   * - 0
     - low column read data into the lane
     - +477.1
     - 59.7
     - 258.1
   * - 0
     - triangle store read data into the lane
     - +548.9
     - 47.7
     - 116.1
   * - 0
     - lane into the low column's read pins
     - +117.4
     - 103.1
     - 241.2
   * - 0
     - lane into the triangle store's pins
     - +396.8
     - 19.7
     - 44.3
   * - 1
     - replica B read data into the lane
     - +677.7
     - 176.1
     - 200.6
   * - 1
     - high column read data into the lane
     - +446.3
     - 85.6
     - 238.9
   * - 1
     - triangle store read data into the lane
     - +553.3
     - 55.1
     - 107.4
   * - 1
     - lane into the high column's read pins
     - +135.2
     - 104.8
     - 252.0
   * - 1
     - lane into the triangle store's pins
     - +409.1
     - 19.7
     - 43.7

The span is the Manhattan distance from the start pin to the end pin, and
the path length the sum of the hops from each driver to the pin it drives.
Lane 0 reads the low column across the bank logic and the high column, as
the design review's row D3 expected, and the read data still has +477.1 ps,
because the direction reads have a cycle of their own in the lane. The
tightest lane path is the read address into the columns, +117.4 ps. No
lane path is short, so no register was added at a column's pin edge.

The first routed layout
-----------------------

Run ``route_2l_a`` (commit 98837cc) went on to the final layout, final DEF
sha256 ccac6c09092e:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup at SS (ps)
     - Hold at FF (ps)
     - Cells (um2)
     - Hold cells
   * - tree, after repair
     - +41.2
     - -28.2 (repaired on the global routes)
     - 8,987.4
     - 17
   * - global route (0 overflow, 15.6% of the resources)
     - +31.1
     - +0.2
     - 9,038.8
     - 646
   * - detailed route (0 router, antenna and wiring faults)
     - +40.6
     - -8.0
     - 9,038.8
     - 646
   * - ECO stage
     - +40.6
     - +8.1
     - 9,054.1
     - 844
   * - final (after leakage recovery)
     - +40.6
     - +8.0
     - 9,054.1
     - 844

Slacks are the flow's own. The tightest global-route area is 121% of what
detailed routing can fill, over 2.3 um at the high column's bank 1, and 0.2%
of the die is above 100%.

Power estimate and grid
-----------------------

The grid was drawn before the estimate was complete, with the M8 and M9
straps of both rails at their 2.0 um maximum width and a rail pair every
6.0 um (release 2.0: 8.0 um), the least pitch that the deck's wide-metal
spacing allows. ``make power-estimate`` and ``make grid-estimate`` (commits
2d79352 and 61798f4) then gave, from release 2.0's per-instance power of
run ``signoff_2_0_1ghz``:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0
     - Derivative (estimate)
     - Derivative, first layout
   * - Power, full load
     - 86.2 mW (estimate)
     - 90.1 mW
     - not measured by sign-off
   * - Power, sign-off's workload
     - 69.288 mW
     - 66.6 mW
     - 66.736 mW
   * - Drop at full load on release 2.0's grid (VDD, VSS)
     - 1.72%, 2.02% (workload)
     - 2.21%, 2.45%
     -
   * - Drop at full load, 6.0 um pitch (VDD, VSS)
     -
     - 1.68%, 1.65%
     -
   * - Drop on the workload (VDD, VSS)
     - 1.72%, 2.02%
     - 1.19%, 1.25% (7.144 um pitch)
     - 1.29%, 1.29%
   * - Largest macro power a bump cell, two-lane figures
     - 15.5 mW
     - cap 16.7 mW
     - 14.10 mW

The accumulator macros are clocked through every cluster at either lane
count and take half the power, so full load rises 4.6%, not 48%. No M1 to M7
strap was added. The specification gives the method and the figures by part.

The first sign-off
------------------

Run ``signoff_2l_first``: ``signoff run signoff/foulard_dmm_2l.toml -j 4
--out build/foulard_dmm_2l/signoff_first`` at commit adacf00 on the final
DEF ccac6c09092e, 54 minutes.

The group lines of the run, in the order they ended::

  N/A   frozen       the configuration freezes nothing
  PASS  rebuilt      4 of 4 items passed, 2 s
  PASS  lock         3 of 3 items passed, 2 s
  N/A   antenna      the kit has no antenna rules
  PASS  size         2 of 2 items passed, 88 s
  PASS  placement    4 of 4 items passed, 100 s
  PASS  structure    7 of 7 items passed, 108 s
  PASS  design       14 of 14 items passed, 132 s
  PASS  lvs          7 of 7 items passed, 452 s
  PASS  equiv        6 of 6 items passed, 530 s
  PASS  grid         7 of 7 items passed, 650 s
  PASS  crossings    6 of 6 items passed, 660 s
  PASS  parasitics   3 of 3 items passed, 904 s
  PASS  electrical   13 of 13 items passed, 904 s
  PASS  slack        36 of 36 items passed, 907 s
  PASS  corners      11 of 11 items passed, 907 s
  PASS  power        4 of 4 items passed, 1133 s
  PASS  ir           2 of 2 items passed, 1584 s
  PASS  rtl          7 of 7 items passed, 1608 s
  PASS  bench        13 of 13 items passed, 1755 s
  PASS  coverage     3 of 3 items passed, 1971 s
  PASS  routing      6 of 6 items passed, 2090 s
  PASS  macros       19 of 19 items passed, 2091 s
  PASS  exceptions   3 of 3 items passed, 2151 s
  PASS  constrained  19 of 19 items passed, 2152 s
  PASS  clocks       16 of 16 items passed, 2152 s
  PASS  sdc          23 of 23 items passed, 2152 s
  PASS  gatesim      18 of 18 items passed, 2390 s
  PASS  drc          3 of 3 items passed, 2771 s
  PASS  mutants      2 of 2 items passed, 2944 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        3 of 3 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  ERROR record       0 of 1 items passed, 0 s
  SIGNOFF FAIL foulard_dmm_2l (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, levels, faults

Failing checks by class:

.. list-table::
   :header-rows: 1

   * - Class
     - Check
     - Figure
     - Cause
   * - record
     - ``record``
     - runs/signoff.csv has no row for foulard_dmm_2l
     - the first layout is not recorded; the closing layout's run with
       ``--record`` writes the row

No function, logic, timing, layout or deck check failed. The main figures:

.. list-table::
   :header-rows: 1

   * - Figure
     - Derivative, first layout
     - Release 2.0 (1 GHz sign-off)
   * - Setup at SS, ``func``
     - +45.5 ps
     - +40.3 ps
   * - Hold at FF, both modes
     - +6.6 ps
     - +6.4 ps
   * - IR drop (VDD, VSS)
     - 1.29%, 1.29%
     - 1.72%, 2.02%
   * - Power on the workload
     - 66.736 mW (macros 58.123 mW)
     - 69.288 mW
   * - Cluster period
     - 811 cycles, 1.0138 of 800
     - 1,194 cycles, 1.0383 of 1,150
   * - Coverage, lines and branches
     - 100%, 99.37%
     - 100%, 99.37%
   * - Mutants, all and control
     - 96.7%, 90.0%
     - 96.7%, 85.0%
   * - Routing, DRC
     - 0 router violations; 0 judged markers, 95,486 stock markers on 59 of
       294 windows
     - 0; 0 judged, 75,100 stock markers on 56 windows
   * - Cells
     - 62,271 placed, 57,428 synthesized
     - 54,011 placed, 47,455 synthesized

Three mutants survive in the derivative: 13 (the lanes' unit gate enable
held at 1), 103 (``u_tri_intake.vs_read`` held at 1) and 108 (the result
unit's gate enable held at 1). Each changes only which edges a clock gate
passes, and the gate watch catches all three (run record "Release 2.1: the
benches at two lanes").

Project checks
--------------

On the first layout, at 1.000 ns, with ``DESIGN_FILE=designs/foulard_dmm_2l.json``
at commits 3cf767d to 30b0c9b:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``check-floorplan``
     - PASS, 54.1% without spares, 16 chains, 14 macros face their logic
   * - ``lane-paths``
     - PASS, worst +117.4 ps
   * - ``check-celllist-final``
     - PASS, no off-list instance
   * - ``check-slvt``
     - PASS, 8.5% SLVT of 62,271
   * - ``check-power``
     - PASS, idle 0.910 mW over full load 12.356 mW, 7.4%
   * - ``check-gating``, ``check-idle-clocks``
     - PASS, 98.6% of 8,458 flops gated; 119 flops clocked in idle, no macro
   * - ``check-spares``
     - FAIL, a site 20.43 um from its nearest group against 20 um (55 groups
       and their cells, runs, ties and keep-outs PASS)
   * - ``check-scan``
     - PASS, 16 of 16 chains, 8,403 flops, over 616 shifts
   * - ``hold-classes``
     - PASS, 844 hold cells: port paths 587, scan inputs 175, other
       registers 79, macro inputs 3
   * - ``check-clocks``
     - PASS at SS and FF, skew 25.6 ps at SS, port registers within 13.8 ps
   * - ``check-views``, ``check-gds-repeat``
     - PASS
   * - ``equivalence``, ``equivalence-final``
     - PASS, the placed and the final netlist equal to the RTL with
       ``DMM_SHELL_LANES=2``

The spare site and the record item stand in ``tb/pending`` under
``foulard_dmm_2l``.

Release 2.0 unchanged
---------------------

The derivative's block files source release 2.0's, and three of those and
the spare script gained settings that release 2.0 leaves at their old effect
(``pin_scale_x`` and ``pin_scale_y`` at 1.0, ``spare_moved_points`` empty).
A fresh clone of 3cf767d with an empty build folder rebuilt release 2.0 with
``make gds views layout-picture``: its synthesized netlist, floorplan and
placement equal those of the release run, its final DEF is de5c7bf27151, and
its views and layout picture equal the committed ones. A fresh clone of
ae70521, the last commit of this work that changes more than documents and
records, rebuilt it after its ``make ci`` to the same final DEF, views and
picture.

The derivative's closure on this outline, with the spare site and the
record row settled, is in ``runs/closure_2l.rst``.
