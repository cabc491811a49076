Hold and leakage recovery on the release 1.0 netlist
===================================================

Release 1.0 (route 6) carries 3,904 hold cells. These runs rebuild the same
RTL (release 1.0, one shell lane) with a changed clock tree, hold repair and a
new leakage stage. Figures are the flow's unless marked as sign-off's. Setup is
at SS and hold at FF unless named otherwise.

Cause of the skew between leaves
--------------------------------

Arrivals of every register clock pin on the tree of route 6 (placement
estimates, FF, late) were grouped by the clock gate above each register.
Inside one gate the registers lay within a few ps. Between gates the means ran
from 131 ps (accumulator banks) to 174 ps (shell lane, leaf and result units
in the east). The gates in the east received the clock 30 to 40 ps late.

The 14 macro clock cells were hung straight on trunk nets near the root
(``clknet_leaf_0`` to ``clknet_leaf_4``), with wires of up to 100 um to the
macros. Those wires loaded the trunk nets that feed the west, north-east and
east of the core. With the macro cells taken off the tree in the same
session, the register arrivals at FF were:

.. code-block:: text

   with macros hung:         min 130.1 p5 134.3 med 144.4 p95 166.2 max 173.7 ps
   macro cells off the tree: min 124.8 p5 128.5 med 132.8 p95 140.7 max 147.5 ps

The tree builder had balanced the trunk without that load (its own report
gave 212 to 234 ps at SS), so the skew came from the step after the tree.

Fixes
-----

Each fix was judged at the tree and global-route stages on the placement of
1.0 before any routing.

* Macro clock taps (``flow/macro_clock_hang.tcl``): each macro cell is driven
  by a BUFx12 tap placed beside the driver of the chosen tree net, so the long
  wire hangs on the tap's own net. Register spread after the tree went from
  52.9 to 23.6 ps at SS and from 43.9 to 22.4 ps at FF. The port registers
  came within 9.8 ps of the mean (21.4 ps before).
* No hold repair at the tree stage (``flow/cts.tcl``). Global route now
  agrees with extraction: on a layout routed without any hold repair, FF hold
  read -30.7 ps (TNS -3,507 ps) on the global routes and -30.1 ps (TNS -3,472
  ps) extracted.
* Stream input registers ahead of the mean. After the taps the largest hold
  class was the input ports (``vtx_data``, ``tri_data``): an input's hold
  counts from the mean arrival with no delay outside, and its path is a port
  buffer and a mux, so 230 vertex bits lacked up to 21.6 ps at FF. The gates
  of the registers that capture ``vtx_*`` and ``tri_*`` (found by query:
  ``u_intake.u_port_gate``, ``u_tri_intake.u_port_gate``) move onto taps 15
  ps ahead of the mean arrival. The ready outputs that they launch keep over
  40 ps of hold at FF. The port registers stay within 30 ps of their own
  mean (farthest +27.1 ps at SS, routed).
* Scan chains by gate (``flow/scan_restitch.tcl``). Every scan input that
  lacked hold hopped between two clock gates, which share only the trunk and
  its derates. The chains are now grouped by gate and then by leaf: hops
  between gates fell from 3,419 (as stitched by location) to 320.
* Hold repair of missed ends only (``tools/hold_repair.tcl``). The repair by
  default also pads ends that already meet the margin. At global route it
  took 1,646 cells for 457 ends; padding only the ends under the margin took
  730. The ECO keeps its 8 ps margin on extracted wires the same way.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Route 6 (1.0)
     - Taps, no tree repair
     - All fixes (commit 0b6ee6e)
   * - Hold cells: tree, global route, ECO
     - 1,646 / 1,442 / 816
     - 13 / 1,947 / 759
     - 26 / 730 / 169
   * - Hold cells in all (target at most 1,000)
     - 3,904
     - 2,719
     - 925
   * - FF hold before the global-route repair, WNS and TNS
     - -18.9 / -589 ps
     - -32.3 / -3,868 ps
     - -26.1 / -1,432 ps
   * - FF hold, routed before the ECO
     - +4.4 ps
     - +3.8 ps
     - -14.5 ps (one end)
   * - FF hold and SS setup, final
     - +10.2 / +41.3 ps
     - +9.9 / +43.5 ps
     - +8.0 / +39.3 ps
   * - Standard-cell area (flow's check)
     - 7,772.4 um2
     - 7,763.6 um2
     - 7,614.8 um2
   * - Register spread at SS / FF, routed (late)
     - 48.3 / 39.8 ps
     - -
     - 59.6 / 37.8 ps, with the early input gates

The spread of the last run includes the input-port gates at -20 ps on
purpose. Macro clock pins are -68.2 to -36.1 ps from the register mean at SS
(mean -54.5 ps; 1.0: -64.7 to -32.5 ps, mean -49.0 ps).

Leakage recovery
----------------

``flow/leakage.tcl`` runs after the ECO on the routed database. The RVT views
are read from this stage on (``flow/recovery_views.tcl``). LVT logic cells
whose RVT twin is on the cell list swap by ``swapMaster`` in rounds from 300
to 60 ps of setup slack at SS. After each round the swaps on any path under the
floors (setup 45 ps or the slack before, hold 8 ps at FF), and on the nets of
that path, are taken back. Flops, clock gates, the tree, port buffers and the
XOR2 and XNOR2 cells (the kit's RVT view at FF lacks some of their arcs) keep
their cells. No routing changes.

.. code-block:: text

   leakage: before: standard cells 97.33 uW, macros 1800.00 uW at TT; setup wns 40.9 ps at SS, hold wns 8.1 ps at FF
   leakage: after: standard cells 77.63 uW, macros 1800.00 uW at TT, 20.2% less in the cells; setup wns 39.3 ps at SS, hold wns 8.0 ps at FF
   leakage: 30519 of 34249 candidates swapped to RVT

Route 6 read 93.4 uW of standard-cell leakage at TT in the same report.

Sign-off timing
---------------

``signoff run signoff/foulard_dmm.toml --only timing -j 4 --out
build/signoff_timing`` on the final DEF of commit 0b6ee6e passed its eight
checks (SIGNOFF PARTIAL, the rest not run):

.. code-block:: text

   figures: period_ns=1.111 setup_slack_ns=0.047538 hold_slack_ns=0.006591
   hold_slack_func_FF_ns 0.006591, hold_slack_shift_FF_ns 0.006591, hold SS 0.018408
   clock_latency_ns 0.220, clock_skew_ns 0.055, port_skew_ns 0.042, clock_slew_ps 23.9

Setup at SS is +47.5 ps (1.0: +46.0 ps). Hold at FF is +6.6 ps in both modes,
1.4 ps under the flow's +8.0 ps and under the target of +8 ps. Port skew is
41.6 ps against 20 ps in 1.0, inside sign-off's 55.6 ps window; the early
input gates cause it.

What failed or is open
----------------------

* Hold at FF at sign-off is +6.6 ps, not +8 ps. The next run raises the ECO
  margin by the measured gap (to 10 ps) and reads sign-off again.

* Setup fell by 1.6 ps at SS in the leakage stage on paths that the take-back
  did not trace (no swapped cell on them or on their nets). The stage allows
  2 ps and fails beyond. Flow setup is +39.3 ps against 41.3 ps in route 6.
* FF hold is +8.0 ps in the flow, with no room: sign-off read 0.3 ps less
  than the flow on route 6.
* The leakage gain is 20%, not the 50% seen elsewhere: flops, clock cells and
  hold cells stay LVT, and 3,730 candidates stayed LVT.
* Not run here: full-load power, the project's checks (clocks, scan flush,
  equivalence) on this layout, and the shift mode at sign-off.

Release 1.1 layouts
-------------------

The same steps on the RTL of release 1.1 (unit gates above the bank gates).
Each row is a whole flow from synthesis, at the pinned thread counts; the
sign-off figures come from ``signoff run --only timing`` on its final DEF.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Hold cells
     - Sign-off setup SS / hold FF
     - Idle power
     - Project clock check
   * - route 7a
     - release 1.0's tree steps, no taps (commit 3778c4e)
     - 4,882
     - not run (flow +37.8 / +10.3 ps)
     - 9.0% (0.713 of 7.947 mW)
     - port registers 31.7 ps from their mean at SS
   * - route 7
     - the steps above: taps, stream-input gates 15 ps early, no repair at
       the tree, ECO margin 8 ps
     - 1,001
     - +37.7 / +6.3 ps
     - not read
     - macro pins up to 126 ps ahead of the registers' mean; port registers
       54.4 ps from their mean (u_seq.unit_enable_intake)
   * - route 8
     - tap targets 20 ps later, to meet the routed shift
     - 1,716 (ECO 10 ps), 1,873 (12 ps)
     - not run
     - not read
     - not run; rejected on its hold cells
   * - route 9
     - the trunk registers that take a stream input hang at the port gates'
       target; port gates 8 ps early; no tap on the root buffer's net; ECO
       margin 10 ps
     - 1,098
     - +50.8 / +7.6 ps
     - 10.1% (0.776 of 7.679 mW)
     - passes at SS and FF
   * - route 9b
     - route 9 with an ECO margin of 12 ps
     - 1,508
     - +50.8 / +10.8 ps
     - not read
     - passes at SS and FF
   * - route 9c
     - route 9 with BUFx4 taps in place of BUFx12
     - 1,747
     - not run
     - 9.5% (0.726 of 7.657 mW)
     - not run

Route 9 is the release layout. Against the targets of release 1.1 it misses
three, each listed in ``signoff/pending`` with these figures: idle power 10.1%
against 9%, hold cells 1,098 against 1,000, and sign-off hold at FF +7.6 ps
against +8 ps. The three trade against each other: the taps cut the hold cells
from 4,882 to about 1,000 and add idle power on the trunk; each 2 ps of ECO hold
margin costs about 100 to 400 hold cells. On route 7 the routed tree clocked
the registers about 15 ps later than the tree stage estimated, the stream-input
gates 17 ps earlier and the macro cells 20 to 50 ps earlier; route 9 keeps the
port gates' advance small so that the port registers stay inside 30 ps.
