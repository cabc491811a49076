First synthesis and global placement
====================================

The first synthesis of the whole RTL fixed the core outline, and the first
global placement on it gave the timing of each unit before the clock tree.

Run
---

``make all test-check-celllist early`` from a clean build folder, on the RTL of
commit 8f2c8a5, 1 min 57 s with four threads. Synthesis at SS (0.63 V, 100 C)
on the restricted list with LVT and SLVT loaded; global placement with the
timing of ``constraints/flow.sdc`` (ideal clocks, estimated wires).

Core outline
------------

An earlier revision of the RTL gave 7,222 um2 of cells in synthesis, 8,112
um2 with scan flops swapped in, 124 um2 of taps and 6,201 um2 of macros. At 54%
that is a core of 26,735 um2, taken as 494 rows by 3,705 sites: 200.07 x 133.38
um (die 202.23 x 135.54 um). The plan's first estimate was 189 x 126 um from
5,900 um2 of logic. The outline is now the die-area goal.

.. list-table::
   :header-rows: 1

   * - Figure
     - Synthesis
     - Floorplan
     - Global placement
   * - Cells (no taps)
     - 55,906
     - 55,906
     - 57,954
   * - Registers
     - 8,393
     - 8,393 scan flops
     - 8,393 in 16 chains
   * - Cell area, um2 (taps included after synthesis)
     - 7,298
     - 8,301
     - 8,502
   * - Utilization of the core
     - -
     - 54.3%
     - 55.1%
   * - SLVT share of logic cells
     - 9.6%
     - -
     - 11.4%
   * - Worst setup slack, ps
     - -5 (synthesis estimate)
     - -
     - +29.1
   * - Total negative slack, ps
     - -
     - -
     - 0

Placement slack by unit
-----------------------

Worst setup slack at each unit's register, clock-gate and macro inputs after
global placement, from ``build/flow/place/units.txt``:

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Area, um2
     - Slack, ps
     - Worst endpoint
   * - u_accum
     - 14,437
     - 2,149
     - 29.1
     - ``g_bank[2].u_bank.sum_mantissa[21]``, the one-cycle add loop
   * - u_fnorm
     - 6,799
     - 1,079
     - 30.7
     - ``product[49]``
   * - u_dir
     - 8,259
     - 1,133
     - 30.9
     - ``stage8_product[0][31]``
   * - u_spass
     - 15,703
     - 2,159
     - 34.3
     - ``g_lane[1].u_lane.stage3_inner_product[0][21]``
   * - u_intake
     - 3,280
     - 546
     - 93.7
     - ``offset_value[68]``
   * - u_leaf
     - 2,381
     - 388
     - 156.9
     - ``write_min[52]``
   * - u_seq
     - 617
     - 100
     - 200.0
     - ``clusters[31]``
   * - u_tri_intake
     - 641
     - 104
     - 316.3
     - ``beat_data[63]``
   * - u_result
     - 1,084
     - 160
     - 396.3
     - ``res_valid``

The accumulator's add-and-forward loop is the worst path, as the statement of
work expects, with 29 ps of margin before the tree, derates of 5% included.

Checks
------

* ``make check-celllist``: no off-list instance in the synthesized or the
  placed netlist. ``make test-check-celllist``: the check fails on the planted
  netlist, as it must.
* Floorplan: both supply nets connected (``check_power_grid``), no illegal
  macro, at most 3.1 mW of macro power in one bump cell.
* ``signoff run signoff/foulard_dmm.toml --early``: SIGNOFF PARTIAL, with lock,
  placement (taps), sdc, constrained and exceptions passed in both modes.

Open
----

* ``signoff run --only crossings`` fails on ``presetn``: synthesis builds the
  test bypass of ``dmm_rst_sync`` as a hazard-free multiplexer, whose
  consensus term lets the raw reset reach the APB registers structurally even
  with ``test_mode`` at 0. The bypass needs to stay one multiplexer (for
  example cells instantiated in ``dmm_rst_sync``).
* The supply grid is checked only at the floorplan; after global placement the
  cells are not yet on rows.
* Clock tree, hold at FF, detailed placement and routing are not run yet.
