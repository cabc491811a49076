Two-lane derivative: closure
============================

The derivative ``foulard_dmm_2l`` closed on the outline of its first pass
(``runs/first_pass_2l.rst``): core 202.50 x 135.00 um, die 204.66 x 137.16 um,
now the die-area goal of its locked limits (at most 28,072 um2). The first
pass left one spare site 20.43 um from a group and the ``record`` item
without a row. Every flow run used 4 threads, 6 for detailed routing.

Spare site
----------

Group ``r4_c10`` moved from 187, 110 um to 186, 122 um
(``flow/foulard_dmm_2l/spares.tcl``), so that it reaches the top rows before
the leaf macros. The floorplan's own measure then read 19.43 um for the
farthest site. ``make check-spares`` on the final layout reads 19.93 um, at a
site of the south band (111.5, 16.9 um) to group ``b0_c1``, and PASS.

Leakage recovery
----------------

The first build of the moved floorplan (run ``route_2l_b``, 2f7066a with
the spare change alone) failed in the leakage stage. Setup at SS
fell from +35.4 ps to +32.6 ps, over the stage's 2 ps bound:

.. code-block:: text

   before: standard cells 138.43 uW; setup wns 35.4 ps at SS, hold wns 8.1 ps at FF
   round from 300 ps: 14281 swapped, 10 taken back; setup wns 34.5 ps at SS
   round from 60 ps: 4469 swapped, 449 taken back; setup wns 32.6 ps at SS
   leakage: a path fell under the slack floors after the swaps

The worst path after the swaps runs from
``u_spass.g_lane[0].u_lane.stage2_significand[1][4]`` to
``stage3_inner_product[1][20]`` through a chain of 14 full adders. Its slack
went from +36.66 to +32.62 ps with the same master on every cell of the path.
The slew at each carry output rose (for example 63.2 to 69.5 ps at
``_14620_/CON``) while its own input slew did not. The output slew is the
worst over all input arcs, so the RVT cells that drive the adders' other
inputs set it. The take-back looked only at the path's cells and the loads of
its nets, and never reached them.

With ``leakage_side_inputs`` set in the derivative's setup, the take-back
also covers the cells on the nets of every input of the path's cells
(``flow/leakage.tcl``). Release 2.0 keeps the old take-back, and its leakage
DEF stayed 8a318b0f1333 with the new script.

.. list-table::
   :header-rows: 1

   * - Leakage stage
     - ``route_2l_b``
     - ``route_2l_c``
   * - Setup at SS, before and after
     - +35.4, +32.6 ps (FAIL)
     - +35.4, +35.5 ps
   * - Cells swapped
     - 35,688
     - 35,134
   * - Standard-cell leakage at TT
     - 138.43 to 92.83 uW (-32.9%)
     - 138.43 to 94.23 uW (-31.9%)

Closing layout
--------------

Run ``route_2l_c`` (the flow inputs of commit ed55c01) built the final DEF e11c4b2b1e7c in 11
minutes: global route with no overflow (15.75% of the resources, tightest
area 119% at 125.4, 45.6 um), no router, antenna or wiring fault, 757 hold
cells, setup +35.5 ps at SS and hold +8.0 ps at FF in the flow's timing.
The abstract did not change. ``make checks`` and the other project checks
of the ``checks-2l`` part passed on it.

The whole sign-off with ``--record`` (run ``signoff_2l_close``,
``signoff run signoff/foulard_dmm_2l.toml -j 4 --record`` at 78b7761, 47
minutes) passed 29 items and wrote 20 figures to ``runs/signoff.csv``. Its
one failure was ``record``: nothing failed under the pending row
``foulard_dmm_2l:record``, so the row had to go. Both of the derivative's
pending rows left ``tb/pending`` in f66f47c.

.. list-table::
   :header-rows: 1

   * - Figure
     - First pass (``signoff_2l_first``)
     - Closing (``signoff_2l_close``)
   * - Final DEF
     - ccac6c09092e
     - e11c4b2b1e7c
   * - Setup at SS, hold at FF
     - +45.5 ps, +6.6 ps
     - +39.9 ps, +6.4 ps
   * - IR drop, VDD and VSS
     - 1.29%, 1.29%
     - 1.28%, 1.29%
   * - Workload power
     - 66.736 mW
     - 66.696 mW
   * - Placed standard cells, hold cells
     - 62,271, 844
     - 62,113, 757
   * - SLVT
     - 8.5%
     - 10.4%
   * - Stock DRC markers (judged)
     - 95,486 (0)
     - 95,939 (0)
   * - Spare site distance
     - 20.43 um (FAIL)
     - 19.93 um

The setup margin at sign-off fell by 5.6 ps with the placement that the
moved group gave. It stays 19.9 ps above the release target. The full-load
drop on this layout (``make grid-final``, specification section "Drop on the
final layout") is an estimate: VDD 1.78%, VSS 1.79% at 90.246 mW.

Not done
--------

The first-pass comment in ``flow/foulard_dmm_2l/pdn.tcl`` still speaks of
straps 8 um apart, while the grid uses 6.0 um; it is left until the next
change of that file, so that the release's flow inputs stay as run.
