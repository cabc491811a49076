Release 1.2 ECO on the route 9 database
=======================================

Release 1.2 adds ``CONTROL.stop_on_error`` as a functional ECO on release
1.1's final database (route 9, DEF sha256 ab49ef42fbd7). The ECO stage
(``flow/functional_eco.tcl``, make targets in ``eco/layout.mk``) applies the
functional patch to that database. The patch is the file that ``make
eco-patch`` writes at commit ee4b763 (``build/eco/patch/patch.json``, sha256
258ce4c535da). The figures below come from ``make eco-layout eco-gds
ECO_PATCH_JSON=build/eco/patch/patch.json`` with 4 threads for layout work
and 6 for detailed routing, as the block setup sets them; the stage itself
took 25 seconds.

The views and the picture (``make eco-views eco-picture``) were first made
from the stage before the change of routing in section "DRC markers against
release 1.1" (DEF sha256 db59c836f9ab), and commit 72afc58 committed those
views. Commit de92b41 made them again from the final layout of the stage
(DEF sha256 bc7cd2732eba): it renewed the SS, TT and FF timing models and
the picture. The abstract did not change, since the change of routing
leaves the outline, pins and obstructions as they were. The clean-checkout
``make signoff`` of commit de92b41 (117 minutes 51 seconds, ``make signoff:
0 of 8 parts failed``) rebuilt this layout and its views from an empty build
folder, and sign-off's rebuilt items passed on it (5 of 5: the abstract, the
three timing models and the frozen exceptions), so the committed views are
those of the released layout. No check compares the picture. The committed
``eco_layout.png`` is the same file, byte for byte, as the picture that
``make eco-picture`` wrote from the layout with DEF bc7cd2732eba.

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

The nets whose pins changed are routed again inside an incremental global
route and the detailed router. A net that loses a pin, and every new net, is
routed from scratch, since a wire to the pin that left would stay as a stub.
A net that only gains pins keeps its wires, and the router adds branches to
the new pins (``ECO_KEEP_GAINED = 1`` in ``eco/layout.mk``). The signal nets
of the edit are held to M2 and M3 (``set_net_routing -layers``, from
``ECO_NET_LAYERS = M2-M3``), apart from the ways into pins; the clock net
keeps the clock layers. Section "DRC markers against release 1.1" gives the
reason. The touched paths are the
fanout of the new cells' pins, the reconnected pins and the scan input that
moved. They are repaired where they fall below the start's worst setup slack
(44.7 ps at SS) or the ECO hold margin (10 ps at FF). Repair uses threshold
swaps, buffers and hold padding with ``-hold_missed_only``, moves no cell, and
places its cells on free sites in the same way. Every repair cell must lie
in the fanin of a touched endpoint.

Results
-------

The release 1.2 patch needed no repair. The touched paths (8 endpoints) are
at 471.8 ps of setup slack at SS (479.9 ps when the changed nets could use
M4 to M7). Their worst hold slack is 16.9 ps at FF, on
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

Of the 33 nets with other pins, 22 kept their wires and gained branches
(the clock net ``clknet_leaf_26_clk`` and the scan enable net ``net4499``
among them), and 11 were routed from scratch with the 13 new nets. The one
net that the router moved without a change of pins is
``u_spass.g_lane\[0\].u_lane._00722_``, an M2 and M3 net beside the new
cells. The clock report of the stage shows the same macro clock pin figures
as release 1.1 (-58.6 to -39.8 ps from the mean at SS).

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

Three runs of the stage on the same inputs, two into ``build/eco/final`` and
one into another output folder (``ECO_LAYOUT``), wrote the same DEF (sha256
bc7cd2732ebae092bab827f4e7e5cae16a40f04cf3d4fca7e5cace9e7d6a01d4). Before
the change of routing described in section "DRC markers against release
1.1", the stage wrote db59c836f9ab.
The GDS holds its date of writing, so its hash changes from run to run; the
copy in ``build/eco/views`` has the dates cleared.

.. figure:: eco_layout.png

   The 13 new cells in red, in the block (left, with a white frame around
   them) and in a view of 81.6 x 54.4 um around them (right), metal layers
   only (``make eco-picture``, from ``build/eco/final/foulard_dmm.gds``).

DRC markers against release 1.1
-------------------------------

One target of the release is no DRC marker that release 1.1 lacks (the
plan, section 9). Sign-off's DRC deck runs on 56 fixed windows of the die
and lists markers of 13 rules that stock blocks also break; those are not
judged, but the ECO must not add one. The comparison takes the rule and the
box of each marker, as ``make check-against-release`` does, against release
1.1's sign-off DRC run (64,439 markers).

The first ECO configuration run (stage before this change, DEF db59c836f9ab)
had 17 markers that release 1.1 lacks and lacked 3 of release 1.1's. Each
lies on wires that the stage routed again (read from the ECO's DEF around
each box):

.. list-table:: Markers of the first stage, by cause
   :header-rows: 1

   * - Rule
     - Markers
     - Nets and shapes
   * - M4.S.5, parallel run of two M4 wires on adjacent tracks under 44 nm
     - 6 (3 places, 2 edges each)
     - M4 line ends of ``_1780_`` (at 136.79, 45.25), ``_0647_`` (169.37,
       44.15) and ``u_seq._0452_`` (170.13, 45.49): each ends a few nm past
       the line end of another net's wire on the next track
   * - M5.S.5, the same on M5
     - 2
     - the M5 patch of ``u_seq._0183_`` under its new V5 at (134.75, 43.94)
   * - V5.M6.AUX.2, V5 not as wide as M6 across the M6 wire
     - 9
     - new V5 of ``net2377``, ``u_seq._0183_`` (2), ``eco_net_5`` (2),
       ``_0648_`` (2), ``eco_net_7`` and ``_0649_``
   * - V5.M6.AUX.2, gone
     - -3
     - the old V5 of ``net2377`` and ``u_seq._0183_``, whose wires were
       routed again

Release 1.1 has 4,224 V5.M6.AUX.2, 638 M4.S.5 and 126 M5.S.5 markers: the
router's usual V5 and its staggered line ends break these rules, so every
new V5 or M4/M5 line end that the ECO draws beside the start's wires can add
one. The cause is therefore that the stage routed the changed nets from
scratch on all signal layers (M2 to M7), which put new V5s and new M4 and M5
line ends into wiring that sign-off had seen without them. Markers of the
layers that the ECO's M2 and M3 wires touch (V2.M3.AUX.2 and below) did not
grow in any run.

The change keeps the old wires of nets that only gained pins, and holds the
signal nets of the edit to a smaller layer range. Each attempt was judged by
sign-off's own deck (``signoff run`` of a copy of the ECO configuration whose
``def`` and ``gds`` keys name the attempt's folder, ``--only drc``, 4 jobs,
about 19 minutes), against release 1.1's marker list:

.. list-table:: Attempts (new and gone against release 1.1)
   :header-rows: 1

   * - Attempt, run folder
     - Routing of the changed nets
     - New markers
     - Gone
   * - first stage (first ECO configuration run)
     - all 46 from scratch, M2 to M7
     - 17 (M4.S.5 6, M5.S.5 2, V5.M6.AUX.2 9)
     - 3
   * - 1, ``build/probe_drc_1``
     - all 46 from scratch, signal nets M2 to M4
     - 7 (M4.S.5 6, V5.M6.AUX.2 1)
     - 4
   * - 2, ``build/probe_drc_2``
     - 22 nets that only gained pins keep their wires, signal nets M2 to M4
     - 4 (M4.S.5 4)
     - 3
   * - 3, ``build/probe_drc_3``
     - as 2, signal nets M2 and M3
     - 0
     - 3

In attempt 1 the M4.S.5 markers are new M4 line ends of ``_1780_`` (137.15,
45.68) and ``_0647_`` (175.82, 44.05 and 182.65, 43.76) beside line ends of
``net2801``, ``net2424`` and ``net2256``; the V5.M6.AUX.2 marker is a V5 of
``net993``, which the stage did not release but the router moved by 96 nm to
make way (its old V5 marker at 136.80, 45.44 is gone). In attempt 2 the
M4.S.5 markers are the new M4 branches of ``u_seq._0448_`` (136.79, 45.25,
beside ``net993``) and ``u_seq._0450_`` (141.08, 44.96, beside ``net728``),
both nets that kept their wires; no net outside the edit was moved.

Attempt 3 is the stage as committed: no marker that release 1.1 lacks, and
the 3 V5.M6.AUX.2 markers of the old V5s of ``net2377`` and
``u_seq._0183_`` are gone (64,436 markers against 64,439). Its DEF is the
one given above (bc7cd2732eba). The comparison was made by rule and box as
``make check-against-release`` does; that target itself needs whole runs
with slack and IR figures. Those runs came with the clean-checkout ``make
signoff`` of commit de92b41 on this layout, whose ``make
check-against-release`` found 0 markers that release 1.1 lacks and 3 of
release 1.1's gone (section "Sign-off of the ECO").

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

The case was run again after the change of routing in section "DRC markers
against release 1.1": the same round, the same hold buffer and resizes, the
same slacks (47.3 ps setup at SS, 15.5 ps hold at FF), 0 router violations.
Two of its nets (the clock net and ``net4499``) kept their wires, and the
nets of the repair round were routed from scratch, as the stage does for
every repair round.

Sign-off of the ECO
-------------------

``make signoff`` in a fresh clone of commit de92b41 built this layout (DEF
sha256 bc7cd2732eba) and signed it off with its own configuration:
``SIGNOFF PASS foulard_dmm_eco: 31 passed``, with ``frozen`` 7 of 7 (ports,
pins, pin order, outline, placement and clock tree unchanged but for the
listed cells; cells_added 13, cells_removed 4, cells_resized 0, cells_moved 0,
nets_rerouted 51). Against release 1.1's run in the same ``make signoff``
(``make check-against-release``): every setup and hold figure by corner and
mode within 0.3 ps (func setup at FF +347.2 to +346.9 ps, the rest
unchanged), IR drop unchanged on both rails, and 0 DRC markers that release
1.1 lacks. The project checks on this layout passed, the ECO netlist was proved
equal to the patched RTL, and idle and full-load standard-cell power are
within 0.13% of release 1.1's (runs/release.rst, section "Release 1.2").

Open items
----------

- Fill and taps are not counted by the frozen check: 59 start fillers were
  removed, since a filler that a new cell covers only in part goes too, and
  the gaps take 23 new fillers named ``ECO_FILLER_*``.
- The router may move nets that the stage did not release (one here, 17 in the
  repair case). In attempt 1 of section "DRC markers against release 1.1"
  such a move (``net993``) made a marker.
- The layer range holds the signal nets only. The clock net keeps the clock
  layers; its new branch drew one M4 wire here, with no marker. A patch
  whose new cells lie far from their loads would put long wires on M2 and
  M3; the touched paths lost 8.1 ps of setup slack at SS here, against
  479.9 ps.
- The DRC comparison sees the deck's 56 windows only, in both releases; ECO
  wires outside them are not judged.
- If the detailed router stops on a pin that it cannot reach (DRT-1231), the
  stage fails; no run here met that fault.
