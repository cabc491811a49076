Release 2.0: timing at 1.000 ns
===============================

Release 2.0 closes release 1.4's function at 1.000 ns on ``clk``
(specification, section "Release 2.0: the 1 GHz speed grade"). This record
gives the four layouts that decided the flow settings. Each ran from an
empty stage folder with 4 threads for layout work and 6 for detailed
routing, on the tree named in its row. Slacks are the flow's own, at SS with
the flow's extraction, unless a row says sign-off.

Placement at 1.000 ns
---------------------

The first placement (run ``place_2_0_a``, tree 8c61c32) synthesized and
placed release 1.4's RTL at 1.000 ns with scan flops, clock gates, OCV
derates and 30 ps of setup uncertainty, ideal clocks and the placer's own
sizing and buffering kept. Its worst path by unit
(``build/flow/place/units.txt``):

.. list-table::
   :header-rows: 1

   * - Unit
     - Worst slack (ps)
     - Worst endpoint
   * - ``u_fnorm``
     - +17.5
     - ``u_fnorm.product[74]``
   * - ``u_dir``
     - +23.0
     - ``u_dir.stage8_product[2][26]``
   * - ``u_spass``
     - +25.8
     - ``u_spass.g_lane[0].u_lane.context_outer[27]``
   * - ``u_accum``
     - +26.0
     - ``u_accum.g_bank[1].u_bank.sum_mantissa[72]``
   * - ``u_intake``
     - +61.4
     - ``u_intake.offset_value[68]``
   * - ``u_seq``
     - +101.5
     - ``u_seq.clusters[31]``
   * - ``u_leaf``
     - +178.7
     - ``u_leaf.write_max[47]``

No path is short at placement, let alone by the 3% that would call for an
RTL change. The accumulator bank's read-modify-write path is at +26.0 ps and
the leaf merge at +178.7 ps. The RTL therefore keeps release 1.4's pipeline:
the registered bank read and the three-deep history of the plan are not
built, and no stage is added to the cluster period.

The same run failed the floorplan check on area::

  floorplan: utilization  FAIL 55.2% of the core without the spare cells, target 54.0 +- 1.0; 55.5% with them

Area at placement
-----------------

Release 1.4 placed at 54.8%. Two things add area at 1.000 ns: synthesis
builds larger logic (12,535 um2 with the macros against 12,439 um2 at
1.111 ns), and the timing-driven placer keeps its own sizing and buffering
(``GPL-1013`` in the place log). The runs that separated the two:

.. list-table::
   :header-rows: 1

   * - Run
     - Synthesis period
     - Placer's repair
     - Placed cells (um2)
     - Utilization without spares
     - Global route setup (ps)
   * - ``place_2_0_a``
     - 1.000 ns
     - kept (+162 um2)
     - 7,547.0
     - 55.2% (FAIL)
     - not run
   * - ``place_2_0_b``
     - 1.111 ns
     - kept (+257 um2)
     - 7,546.8
     - 55.2% (FAIL)
     - +24.6
   * - ``place_2_0_c``
     - 1.000 ns
     - not kept
     - 7,506.9
     - 54.9% (PASS, by 0.1 point)
     - +29.5
   * - ``route_2_0_d``
     - 1.111 ns
     - not kept
     - 7,415.7
     - 54.6% (PASS)
     - +21.9

Runs ``place_2_0_b`` and ``place_2_0_c`` ran from trees between 8c61c32 and
355fb86 that differed from them only in the two settings of the table.
The placer repairs toward the clock whatever synthesis gives it, so the
synthesis period alone changed nothing. With the placer's repair dropped
(``-keep_resize_below_overflow 0``), synthesis at the 900 MHz bin's period
keeps the placed netlist where release 1.4 had it, and the tree stage's
repair takes the grade by sizing and SLVT. The flow now does both
(``SYNTH_CLK_PERIOD`` in the Makefile, ``flow/place.tcl``).

The layout
----------

Run ``route_2_0_d`` (tree 355fb86) went on to the final layout with the
widened M8 and M9 straps:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup at SS (ps)
     - Cells (um2)
     - Utilization
     - Hold cells
   * - place (ideal clocks, before repair)
     - -157.8
     - 7,415.7
     - 55.0%
     -
   * - tree, after repair
     - +32.7
     - 7,843.5
     - 56.7%
     - 12
   * - global route
     - +21.9
     - 7,898.1
     - 56.9%
     - 654
   * - detailed route (0 router violations, 0 antenna violations)
     - +32.9
     - 7,898.1
     - 56.9%
     - 654
   * - routed ECO
     - +32.9
     - 7,926.4
     - 57.0%
     - 1,025
   * - leakage recovery and final
     - +33.1
     - 7,926.4
     - 57.0%
     - 1,025

Sign-off's timing groups on this final layout under the 1 GHz configuration
(``signoff run signoff/foulard_dmm_1ghz.toml --only
slack,clocks,electrical,sdc,constrained``) passed every item::

  figures: period_ns=1 setup_slack_ns=0.040262 hold_slack_ns=0.006365 timed_endpoints=33134

The worst setup end at SS is ``u_intake.grid_offset[77]`` (+40.3 ps) and the
worst hold end at FF is a scan hop into ``u_intake.unpack_address[2]``
(+6.4 ps). The SLVT share is 11.1% of 54,011 cells (``make check-slvt``).
