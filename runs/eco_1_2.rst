Release 1.2 ECO on the route 9 database
=======================================

Release 1.2 adds ``CONTROL.stop_on_error`` as a functional ECO on release
1.1's final database (route 9, DEF sha256 ab49ef42fbd7). The ECO stage
(``flow/functional_eco.tcl``, make targets in ``eco/layout.mk``) applies the
functional patch to that database. The patch is the file that ``make
eco-patch`` writes at commit ee4b763 (``build/eco/patch/patch.json``, sha256
258ce4c535da). The figures below come from ``make eco-layout eco-gds
eco-views eco-picture ECO_PATCH_JSON=build/eco/patch/patch.json`` with 4
threads for layout work and 6 for detailed routing, as the block setup sets
them. That command took 2 minutes 8 seconds in all, and the stage itself 20
seconds.

Method
------

The stage reads the final database with the flow's libraries, RC values,
clock settings and constraints, as the final stage does. It then applies the
patch in this order: removed cells, new nets, new cells, reconnected pins and
the new flop. The flop hangs on the clock net and the scan enable net of the
register beside it, and follows that register in its scan chain. The log
states what was stitched::

  eco: stitched u_seq.control_stop_on_error$_SDFFE_PP0P_ after
  u_seq.control_enable$_SDFFE_PP1P_ (SI on u_seq._0115_), before
  u_seq.errors\[3\]$_SDFF_PP0_ (SI moved to eco_net_1); clock
  clknet_leaf_26_clk, scan enable net4499

Each new cell takes the free sites nearest to the centroid of the pins that
its nets reach. Clock nets and nets of over 16 pins are left out of the
centroid. Only the fillers under the new cell are removed. The detailed
placer then runs with every start cell locked, and each start cell gets its
own status back afterwards. The stage fails if a start cell has moved, and
``eco/layout_diff.py`` checks the same on the written DEF against release
1.1's.

The nets whose pins changed lose their wires inside an incremental global
route, and the detailed router routes them again. The touched paths are the
fanout of the new cells' pins, the reconnected pins and the scan input that
moved. They are repaired where they fall below the start's worst setup slack
(44.7 ps at SS) or the ECO hold margin (10 ps at FF). Repair uses threshold
swaps, buffers and hold padding with ``-hold_missed_only``, moves no cell, and
places its cells on free sites in the same way. Every repair cell must lie
in the fanin of a touched endpoint.

Results
-------

The release 1.2 patch needed no repair. The touched paths (8 endpoints) are
at 479.9 ps of setup slack at SS. Their worst hold slack is 16.9 ps at FF, on
the scan hop from ``control_enable`` into the new flop.

.. list-table:: Changes against release 1.1 (``build/eco/final/layout_diff.txt``)
   :header-rows: 1

   * - Item
     - Count
   * - Cells added (12 gates and the new flop)
     - 13
   * - Cells removed (dead gates of the patch)
     - 4
   * - Cells resized
     - 0
   * - Start cells moved
     - 0
   * - Fillers removed, fillers added
     - 59, 23
   * - Nets added, nets removed
     - 13, 4
   * - Nets with other pins
     - 33
   * - Nets with other wiring, of which with the same pins
     - 34, 1
   * - Nets routed again (new nets and nets with other wiring)
     - 47
   * - Router violations, wiring faults
     - 0, 0
   * - Off-list instances in the routed netlist
     - 0

The one net that the router moved without a change of pins is
``macro_clock_u_tstore_u_ram_tap``, a macro clock net beside the new cells.
The clock report of the stage shows the same macro clock pin figures as
release 1.1 (-58.6 to -39.8 ps from the mean at SS).

Timing is measured in one session for each mode on the flow's extraction
(``eco/mode_timing.tcl``), for the start and for the ECO, in ps
(``build/eco/final/timing_modes.tsv``):

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup WNS, 1.1
     - Setup WNS, ECO
     - Hold WNS, 1.1
     - Hold WNS, ECO
   * - func, slow
     - 44.7
     - 44.7
     - 27.5
     - 27.5
   * - func, fast
     - 343.5
     - 343.5
     - 10.0
     - 10.0
   * - shift, slow
     - 811.7
     - 811.7
     - 27.5
     - 27.5
   * - shift, fast
     - 907.9
     - 907.9
     - 10.0
     - 10.0

TNS is 0 in every row. The flow reports the slow and fast corners only, and
the typical corner was not timed.

Three runs of the stage on the same inputs, two of them outside make, wrote
the same DEF (sha256 db59c836f9ab1a089eb462adedb2e25640b9a3e6794a89b1bc16e95faf3964eb).
The GDS holds its date of writing, so its hash changes from run to run; the
copy in ``build/eco/views`` has the dates cleared.

.. figure:: eco_layout.png

   The 13 new cells in red, in the block (left, with a white frame around
   them) and in a view of 81.6 x 54.4 um around them (right), metal layers
   only (``make eco-picture``, from ``build/eco/final/foulard_dmm.gds``).

Repair on a test patch
----------------------

``eco/cases/patch_repair.json`` is a hand-made patch that needs repair. It
adds the new flop and its two gates as ``eco/cases/patch.json`` does. It also
removes the hold buffer ``hold5347`` in front of ``u_seq.clusters[10]/SI``, and
puts a buffer in front of ``u_dir.stage6_q[5]/D``, the endpoint with the worst
setup slack at SS. ``make eco-layout ECO_PATCH_JSON=eco/cases/patch_repair.json
ECO_LAYOUT=build/eco/case_repair`` repaired it in one round. That round added
one hold buffer (``hold6206``) and made 8 threshold swaps on the ``u_dir``
path. The buffer of the patch was also swapped to SLVT. Setup on the touched
paths went from 21.8 to 47.3 ps at SS, and hold from 7.0 to 15.5 ps at FF.
The block figures of that case are those of release 1.1, except func setup
at SS (44.7 to 45.0 ps). The router routed again 17 nets of the swapped cells
that the stage had kept, so the DEF shows 29 nets routed again against the 12
that the stage released.

Open items
----------

- The figures above are the flow's extraction and timer. Sign-off of the ECO
  (its own configuration with the ``[frozen]`` table) was not run here, so the
  release targets (within 2 ps of +50.8 ps setup at SS and +7.6 ps hold at FF
  at sign-off) are not yet measured.
- Power, IR drop, equivalence of the ECO netlist and the scan flush were not
  run on this layout.
- 59 start fillers were removed, since a filler that a new cell covers only in
  part goes too; the gaps left take 23 new fillers named ``ECO_FILLER_*``.
  Whether the ``[frozen]`` placement check counts fillers is not settled.
- The router may move nets that the stage did not release (one here, 17 in the
  repair case).
- If the detailed router stops on a pin that it cannot reach (DRT-1231), the
  stage fails. It does not destroy the wires of the named nets and route
  again, since no run here met that fault.
- Repair is held to the touched paths by its targets: the start meets them
  everywhere, and a check then fails the stage if a repair cell lies outside
  the fanin of the touched endpoints. Nets that gained a load from the patch
  are not in the touched set, and paths through their other loads are judged
  only by the block figures.
