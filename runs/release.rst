Release 1.3
===========

The release commit is 16abcc4. ``make signoff`` ran once in a fresh clone of
that commit with an empty build folder, an empty ``HOME`` and the thread
counts that ``flow/foulard_dmm/setup.tcl`` pins (4 threads, 6 for routing; the
sign-off command with ``-j 4``). It took 54 minutes 2 seconds (wall clock;
211 minutes of processor time) and ran four parts, each even where one before
it failed. Its last lines:

.. code-block:: text

   make signoff: summary: layout exit 0
   make signoff: summary: checks exit 0
   make signoff: summary: signoff exit 0
   make signoff: summary: equivalence exit 0
   make signoff: 0 of 4 parts failed

The layout is spares_f of runs/spares_1_3.rst: final DEF sha256
4cb76060190b, the same as in the working checkout, and the four committed
views equal the ones built. Every stage printed ``checks: spares: 48 groups,
768 cells unchanged, ties intact`` (the floorplan with ``48 flops not clocked
yet``, every later stage with ``48 of 48 flops clocked below a unit gate``).
The stages' hold lines: 46 hold cells after the tree stage, 629 added on the
global routes (732 in all), 295 added on the routed layout (1,027 in all), none
after.

Project checks
--------------

From the ``checks`` part (``make -k check-views check-celllist-final
checks``), each check's result line:

.. code-block:: text

   check-views: PASS
   check-celllist: PASS, no off-list instance
   floorplan: utilization  PASS 54.8% of the core without the spare cells, target 54.0 +- 1.0; 55.2% with them
   floorplan: scan         PASS 7667 of 7715 flops on 16 chains (...), 48 unused spare flops off them
   check_floorplan: PASS
   spare_figures: distance  51013 standard cells (...): largest distance 18.23 um (...) to group b0_c3
   spare_figures: sites     1143921 placeable sites (...): largest distance 18.34 um (...) to group b0_c2, at most 20 um: PASS
   spare_figures: against   768 spares against 768 in build/checks/spares/floorplan.tsv: 0 missing, 0 added, 0 with another master or place: PASS
   spare_figures: PASS
   slvt: 6.5% SLVT of 51781 standard-cell instances (L 19375, R 29033, SL 3373), at most 28%: PASS
   gating: 98.5% of 7715 flops behind a clock gate (ungated: 101 from port clk, 17 from port pclk), at least 90%: PASS
   power: load window 4376 to 16314 ns, standard cells 7.804 mW (sequential 2.593, combinational 3.336, clock 1.875), ...
   power: idle window 16920 to 21364 ns, standard cells 0.780 mW (sequential 0.142, combinational 0.075, clock 0.563), ...
   power: objective of release 1.1: 10.0% against 9% (missed, listed in signoff/pending)
   power: idle over full-load standard-cell power 10.0% (...), at most 15%: PASS
   idle_clocks: 0 of 14 macros clocked in the idle window (must get none)
   idle_clocks: 98.5% of 7715 flops get no clock edge in the idle window (118 clocked), at least 90%
   idle_clocks: PASS
   gate_watch: PASS
   scan: 16 of 16 chains (7667 flops) return a random pattern after their length, over 567 shifts
   scan: PASS
   reset_x: PASS
   equivalence: PASS

The placed netlist's proof (``equivalence`` in ``make checks``) and the final
netlist's proof (the ``equivalence`` part, ``test_mode`` held at 0, both
jobs) gave ``Verdict: EQUIVALENT (exit 0)``.

Sign-off
--------

The verdict and group lines, in the order the groups ended:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      4 of 4 items passed, 2 s
   PASS  lock         3 of 3 items passed, 2 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 56 s
   PASS  structure    7 of 7 items passed, 72 s
   PASS  design       14 of 14 items passed, 98 s
   PASS  crossings    6 of 6 items passed, 282 s
   PASS  lvs          7 of 7 items passed, 306 s
   PASS  placement    4 of 4 items passed, 388 s
   PASS  electrical   13 of 13 items passed, 424 s
   PASS  parasitics   3 of 3 items passed, 426 s
   PASS  slack        36 of 36 items passed, 429 s
   PASS  corners      11 of 11 items passed, 429 s
   PASS  equiv        6 of 6 items passed, 599 s
   PASS  routing      6 of 6 items passed, 1019 s
   PASS  exceptions   3 of 3 items passed, 1148 s
   PASS  constrained  19 of 19 items passed, 1149 s
   PASS  clocks       16 of 16 items passed, 1149 s
   PASS  sdc          23 of 23 items passed, 1150 s
   PASS  bench        13 of 13 items passed, 1174 s
   PASS  grid         7 of 7 items passed, 1204 s
   PASS  power        4 of 4 items passed, 1349 s
   PASS  rtl          7 of 7 items passed, 1742 s
   PASS  macros       19 of 19 items passed, 1789 s
   PASS  ir           2 of 2 items passed, 1795 s
   PASS  coverage     3 of 3 items passed, 1857 s
   PASS  gatesim      18 of 18 items passed, 1906 s
   PASS  drc          3 of 3 items passed, 2280 s
   PASS  mutants      2 of 2 items passed, 2479 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS foulard_dmm: 30 passed; not applicable: frozen, antenna, levels, faults

The record check compared the run with the rows of ``runs/signoff.csv`` that
``signoff run signoff/foulard_dmm.toml --record`` wrote from the same layout
at commit 224a9be (committed with 16abcc4): 22 of 22 within 2%. Of the run's
107 figures only the RTL simulation time differs from that run's.

Figures against release 1.2 (clean-checkout run of de92b41):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 1.3
     - Target
   * - Setup at SS, ``func``
     - +50.8 ps
     - +47.2 ps (TT +267.2, FF +380.4; ``shift`` +831.5 at SS)
     - at least +45 ps
   * - Hold at FF, both modes
     - +7.6 ps
     - +6.9 ps (SS +21.7, TT +13.9)
     - at least +5 ps
   * - Hold cells
     - 1,098
     - 1,027
     - at most 1,200
   * - Idle and full-load standard-cell power
     - 0.777 and 7.681 mW
     - 0.780 (+0.4%) and 7.804 mW (+1.6%); idle 10.0% of full load
     - within 2%; idle at most 10.5% of full load
   * - Standard-cell area (sign-off)
     - 7,513.1 um2
     - 7,610.7 um2 (+0.19% on 7,596.4 um2, release 1.2 plus the spares' 83.3)
     - within 1%
   * - IR drop
     - VDD 1.79%, VSS 2.21%
     - VDD 1.81%, VSS 2.24%
     - within 0.1 points a rail
   * - SLVT, gating, idle clocks
     - 12.3%, 98.5%, no macro
     - 6.5%, 98.5%, no macro (118 flops clocked in idle)
     - at most 13%, at least 98%, no macro
   * - Coverage, mutants
     - 100/99.4%, 96.7/85.0%
     - 100/99.4%, 96.7/85.0%
     - not below 1.2
   * - Die
     - 25,474.8 um2
     - 25,474.8 um2
     - unchanged
   * - Wire length
     - 327,969 um
     - 340,736 um
     - (record)

CI
--

``bash .ci/run`` in a fresh clone of commit c7a421e (the flow and checks of
16abcc4; later commits change documents and the sign-off record only) with an
empty build folder and an empty ``HOME``: 16 passed, 0 failed, exit 0 in 994
seconds.

The trial
---------

``make trial`` ran in the working checkout on this layout after the release
run (runs/trial_1_3.rst): the layout, GDS and cell-list parts passed, the
trial's sign-off run gave ``SIGNOFF PARTIAL foulard_dmm_trial (not signed
off): 6 passed`` with ``frozen`` 7 of 7, and the planted-fault targets
passed. Its proof part failed at first because the trial's synthesis with the
release settings, whose stages guide the proof, was not yet a prerequisite of
it (``no file build/trial/synth/stages/hints.lec``); with the prerequisite
added, ``make trial-equivalence`` gave ``EQUIVALENT`` in both jobs. The trial
DEF (sha256 330335cca66e) equals the one of the trial record.

Release 1.2
===========

The release commit is de92b41. ``make signoff`` ran once in a fresh clone of
that commit with an empty build folder, an empty ``HOME`` and the thread
counts that ``flow/foulard_dmm/setup.tcl`` pins (4 threads, 6 for routing; the
sign-off command with ``-j 4``). It took 117 minutes 51 seconds (wall clock;
438 minutes of processor time) and ran eight parts, each even where one
before it failed. Its last lines:

.. code-block:: text

   make signoff: summary: release-1.1-layout exit 0
   make signoff: summary: release-1.1-checks exit 0
   make signoff: summary: release-1.1-signoff exit 0
   make signoff: summary: release-1.1-equivalence exit 0
   make signoff: summary: release-1.2-layout exit 0
   make signoff: summary: release-1.2-inputs exit 0
   make signoff: summary: release-1.2-signoff exit 0
   make signoff: summary: release-1.2-checks exit 0
   make signoff: 0 of 8 parts failed

Release 1.1 was rebuilt byte for byte (final DEF sha256 ab49ef42fbd7), its
project checks passed (power 10.1% against the specification's 15%, with the
9% objective of release 1.1 printed as missed), and its whole sign-off run
gave ``SIGNOFF PASS foulard_dmm: 29 passed; not applicable: frozen, antenna,
rebuilt, levels, faults`` (the committed views are now held by release 1.2's
configuration), with setup +50.8 ps at SS and hold +7.6 ps at FF as at its
release. Its routed netlist was proved equal to its RTL.

The ECO of release 1.2 then synthesized the patched copy (47,441 cells, 7,667
registers), wrote the patch (13 cells added, 4 removed), laid it on release
1.1's final database (DEF sha256 bc7cd2732eba, the same as in the working
checkout; the four committed views equal the ones built), and wrote the GDS
and the views.

Sign-off of the ECO configuration
---------------------------------

The verdict and group lines, in the order the groups ended:

.. code-block:: text

   PASS  rebuilt      5 of 5 items passed, 2 s
   PASS  lock         2 of 2 items passed, 3 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 95 s
   PASS  structure    7 of 7 items passed, 111 s
   PASS  design       14 of 14 items passed, 166 s
   PASS  frozen       7 of 7 items passed, 273 s
   PASS  grid         7 of 7 items passed, 370 s
   PASS  placement    4 of 4 items passed, 408 s
   PASS  equiv        6 of 6 items passed, 479 s
   PASS  lvs          7 of 7 items passed, 504 s
   PASS  electrical   13 of 13 items passed, 604 s
   PASS  parasitics   3 of 3 items passed, 609 s
   PASS  slack        36 of 36 items passed, 612 s
   PASS  corners      11 of 11 items passed, 612 s
   PASS  crossings    6 of 6 items passed, 814 s
   PASS  bench        13 of 13 items passed, 1121 s
   PASS  macros       19 of 19 items passed, 1148 s
   PASS  routing      6 of 6 items passed, 1396 s
   PASS  power        4 of 4 items passed, 1514 s
   PASS  clocks       16 of 16 items passed, 1645 s
   PASS  exceptions   3 of 3 items passed, 1645 s
   PASS  constrained  19 of 19 items passed, 1645 s
   PASS  sdc          23 of 23 items passed, 1645 s
   PASS  ir           2 of 2 items passed, 1749 s
   PASS  coverage     3 of 3 items passed, 1878 s
   PASS  gatesim      18 of 18 items passed, 1995 s
   PASS  rtl          7 of 7 items passed, 2118 s
   PASS  drc          3 of 3 items passed, 2578 s
   PASS  mutants      2 of 2 items passed, 2786 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        6 of 6 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS foulard_dmm_eco: 31 passed; not applicable: antenna, levels, faults

Figures of the run: setup +50.8 ps at SS (+271.0 TT, +346.9 FF) in ``func``,
+814.5 ps at SS in ``shift``; hold +7.6 ps at FF in both modes (+26.4 SS,
+16.2 TT); cells added 13, removed 4, resized 0, moved 0, nets rerouted 51;
47,441 synthesized cells, 46,790 logic cells and 51,118 placed cells; cell
area 7,513.1 um2; utilization 55.8%; wire 327,969 um; power 64.18 mW; IR drop
VDD 1.7919%, VSS 2.2096%; DRC 0 judged markers (64,436 of stock classes, 56
of 280 windows); coverage 100% of lines and 99.4% of branches; mutants 96.7%
and 85.0%; cluster period 1,194 cycles. The ``rtl`` check rests 475 of 24,131
compare points on 20,000 random cycles.

Project checks on the ECO layout
--------------------------------

``make checks-eco`` within the same run, on ``build/eco/final`` and the
patched copy:

.. code-block:: text

   check-views: PASS
   slvt: 12.3% SLVT of 51118 standard-cell instances (L 13612, R 31225, SL 6281), at most 28%: PASS
   gating: 98.5% of 7667 flops behind a clock gate (ungated: 101 from port clk, 17 from port pclk), at least 90%: PASS
   clock_report: slow PASS
   clock_report: fast PASS
   power: objective of release 1.1: 10.1% against 9% (missed, listed in signoff/pending)
   power: idle over full-load standard-cell power 10.1% (typical corner, wires from build/eco/views/foulard_dmm.spef, propagated clocks), at most 15%: PASS
   idle_clocks: 0 of 14 macros clocked in the idle window (must get none)
   idle_clocks: 118 clocked flops, 0 of them outside the list of units clocked in idle
   idle_clocks: 98.5% of 7667 flops get no clock edge in the idle window (118 clocked), at least 90%
   idle_clocks: PASS
   gate_watch: PASS
   scan: 16 of 16 chains (7667 flops) return a random pattern after their length, over 568 shifts
   scan: PASS
   reset_x: PASS
   check-celllist: build/eco/final/foulard_dmm.v: 373687 instances, 51118 logic cells, 14 macros
   check-celllist: PASS, no off-list instance
   power_against: load standard cells 7.679 -> 7.681 mW (+0.03%), within 1%: PASS
   power_against: idle standard cells 0.776 -> 0.777 mW (+0.13%), within 1%: PASS
   against_release: hold func FF: +7.6 -> +7.6 ps (+0.0), at most 2 ps lower: PASS
   against_release: hold shift FF: +7.6 -> +7.6 ps (+0.0), at most 2 ps lower: PASS
   against_release: setup func SS: +50.8 -> +50.8 ps (+0.0), at most 2 ps lower: PASS
   against_release: IR VDD: 1.7919 -> 1.7919% (+0.0000 points), within 0.05 points: PASS
   against_release: IR VSS: 2.2096 -> 2.2096% (+0.0000 points), within 0.05 points: PASS
   against_release: DRC markers 64439 -> 64436 on the deck ran on 56 of the die's 280 windows; 0 that release 1.1 lacks (none), 3 of release 1.1's gone: PASS
   against_release: PASS
   equivalence: PASS

Hand-off files
--------------

``views/foulard_dmm.lef`` and the SS, TT and FF Liberty models are written
by ``make eco-views`` and copied by ``make update-eco-views``; sign-off's ECO
configuration holds them to the ones just built (rebuilt, 5 of 5 items with
the frozen exceptions). The netlist, SPEF, GDS and the SDC of each mode are in
``build/eco/views``. Their changes from release 1.1 are in the integration
notes, section "Release 1.2: stop on error".

Figures on record
-----------------

Release 1.2's rows in ``runs/signoff.csv`` (name ``foulard_dmm_eco``) were
not recorded on the released layout. They were written by the ECO
configuration's first whole run (``signoff run
signoff/foulard_dmm_eco.toml -j 4 --record``: ``SIGNOFF PASS``, 30 passed,
committed with commit 72afc58) on the first ECO layout, DEF sha256
db59c836f9ab, before the stage held the changed nets to M2 and M3. The
released layout is DEF sha256 bc7cd2732eba (run record "Release 1.2 ECO on
the route 9 database", section "DRC markers against release 1.1"). No run with ``--record`` was made on it, and
``make signoff`` does not record. The release run's ``record`` check found
the released layout's figures within 2% of the rows of the first layout (22
of 22 items). Of the figures that both the rows and this record give, only
the wire length differs: 327,913 um on record against 327,969 um in the
release run. Cell area (7,513.06 against 7,513.1 um2), power (64.1813
against 64.18 mW), setup and hold slack agree to the digits given.

The ``foulard_dmm`` rows of the same file are release 1.1's, recorded on
route 9 (DEF sha256 ab49ef42fbd7), which the release run rebuilt byte for
byte. Section "Figures on record by release" below gives the layout of each
release's rows.

Release 1.1
===========

The release commit is 53006b0 (route 9; ``runs/runs.csv``). ``make signoff``
ran once in a fresh clone of that commit with an empty build folder, an
empty ``HOME`` and the thread counts that
``flow/foulard_dmm/setup.tcl`` pins (4 threads, 6 for routing; the sign-off
command with ``-j 4``). It rebuilt the restricted cell list, synthesis,
floorplan, placement, clock tree, global and detailed routing, the ECO, the
leakage recovery, fill, the GDS and the hand-off views, checked the timing
models against the flat layout, ran every project check and one whole sign-off
run, and proved the routed netlist equal to the RTL. It took 40 minutes 8
seconds (wall clock; 154 minutes of processor time; the largest single
process that ``time`` saw held 8.2 GB). The final DEF (sha256
ab49ef42fbd7) and the four committed views are byte for byte those of the
working checkout.

It exited 2: sign-off passed, and so did every project check but the power
check, whose limit is release 1.1's idle target (10.1% against 9%; listed in
``signoff/pending``). Its last lines:

.. code-block:: text

   make signoff: project checks exit 2, sign-off exit 0

Sign-off
--------

The verdict and group lines, in the order the groups ended:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 0 s
   PASS  rebuilt      4 of 4 items passed, 2 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 47 s
   PASS  structure    7 of 7 items passed, 56 s
   PASS  design       14 of 14 items passed, 75 s
   PASS  placement    4 of 4 items passed, 128 s
   PASS  lvs          7 of 7 items passed, 268 s
   PASS  equiv        6 of 6 items passed, 351 s
   PASS  grid         7 of 7 items passed, 363 s
   PASS  electrical   13 of 13 items passed, 441 s
   PASS  parasitics   3 of 3 items passed, 443 s
   PASS  slack        36 of 36 items passed, 444 s
   PASS  corners      11 of 11 items passed, 444 s
   PASS  routing      6 of 6 items passed, 773 s
   PASS  bench        13 of 13 items passed, 774 s
   PASS  crossings    6 of 6 items passed, 887 s
   PASS  power        4 of 4 items passed, 948 s
   PASS  constrained  19 of 19 items passed, 957 s
   PASS  exceptions   3 of 3 items passed, 958 s
   PASS  clocks       16 of 16 items passed, 958 s
   PASS  sdc          23 of 23 items passed, 958 s
   PASS  ir           2 of 2 items passed, 1154 s
   PASS  rtl          7 of 7 items passed, 1247 s
   PASS  macros       19 of 19 items passed, 1269 s
   PASS  gatesim      18 of 18 items passed, 1304 s
   PASS  coverage     3 of 3 items passed, 1307 s
   PASS  drc          3 of 3 items passed, 1652 s
   PASS  mutants      2 of 2 items passed, 1781 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS foulard_dmm: 30 passed; not applicable: frozen, antenna, levels, faults

Figures of the run: setup +50.8 ps at SS (+271.0 TT, +347.2 FF), hold +7.6 ps
at FF in ``func`` and ``shift`` (+26.4 SS, +16.2 TT), shift setup +814.5 ps at
SS, port-register skew 25.6 ps, clock skew 41.8 ps, 47,410 synthesized cells,
51,109 placed cells (46,759 logic), 7,666 registers, cell area 7,511.9 um2,
utilization 55.8%, wire 327,343 um, 64.18 mW on the workload at TT (58.20 mW
macros), IR drop VDD 1.79% and VSS 2.21%, 0 judged DRC markers (64,439 stock
markers in 56 of 280 windows), coverage 100% of lines and 99.4% of branches,
mutants 96.7% and 85.0% (survivors 13, 103, 104, 109), cluster period 1,194
cycles (1.038 of 1,150).

Project checks
--------------

.. code-block:: text

   check_floorplan: PASS
   check-celllist: PASS, no off-list instance
   check-views: PASS
   slvt: 12.3% SLVT of 51109 standard-cell instances (L 13599, R 31229, SL 6281), at most 28%: PASS
   gating: 98.5% of 7666 flops behind a clock gate (ungated: 100 from port clk, 17 from port pclk), at least 90%: PASS
   clock_report: slow PASS
   clock_report: fast PASS
   power: idle over full-load standard-cell power 10.1% (typical corner, wires from build/flow/views/foulard_dmm.spef, propagated clocks), at most 9%: FAIL
   idle_clocks: 0 of 14 macros clocked in the idle window (must get none)
   idle_clocks: 98.5% of 7666 flops get no clock edge in the idle window (117 clocked), at least 90%
   idle_clocks: PASS
   gate_watch: PASS
   scan: PASS
   reset_x: PASS
   reset_x: PASS
   equivalence: PASS
   equivalence: PASS

The first ``equivalence: PASS`` is the placed netlist's proof in ``make
checks``; the second is the routed netlist's two-job proof after sign-off
(eight clock-gate copies folded).

Hand-off files
--------------

As for release 1.0 (below): ``views/foulard_dmm.lef`` and the SS, TT and FF
Liberty models (``make views``, copied by ``make update-views`` and compared by
sign-off's rebuilt items), and in ``build/flow/views`` the GDS, routed netlist,
SPEF and the SDC of each mode.

Release 1.0
===========

The release commit is 4984104. ``make signoff`` ran once in a fresh clone of
that commit, with an empty build folder, an empty ``HOME`` and the thread
counts that ``flow/foulard_dmm/setup.tcl`` pins (4 threads, 6 for routing; the
sign-off command with ``-j 4``). It rebuilt the restricted cell list,
synthesis, floorplan, placement, clock tree, global and detailed routing, the
ECO, fill, the GDS and the hand-off views, checked the timing models against
the flat layout, ran every project check and one whole sign-off run, and
proved the routed netlist equal to the RTL. It exited 0 after 24 minutes 17
seconds (wall clock; 96 minutes of processor time). The layout is route 6
(``runs/runs.csv``).

Two earlier fresh-clone runs of the same flow inputs (commits 59bbece and
9c900b8) gave the same DEF, netlist, GDS, SPEF, abstract and timing models
byte for byte, and the same sign-off figures; the run of 9c900b8 took 21
minutes.

Sign-off
--------

The verdict and group lines, in the order the groups ended:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      4 of 4 items passed, 1 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 35 s
   PASS  structure    7 of 7 items passed, 41 s
   PASS  design       14 of 14 items passed, 66 s
   PASS  crossings    6 of 6 items passed, 125 s
   PASS  lvs          7 of 7 items passed, 178 s
   PASS  placement    4 of 4 items passed, 250 s
   PASS  equiv        6 of 6 items passed, 251 s
   PASS  grid         7 of 7 items passed, 260 s
   PASS  parasitics   3 of 3 items passed, 367 s
   PASS  electrical   13 of 13 items passed, 367 s
   PASS  slack        36 of 36 items passed, 368 s
   PASS  corners      11 of 11 items passed, 368 s
   PASS  power        4 of 4 items passed, 531 s
   PASS  routing      6 of 6 items passed, 643 s
   PASS  ir           2 of 2 items passed, 655 s
   PASS  constrained  19 of 19 items passed, 677 s
   PASS  clocks       16 of 16 items passed, 677 s
   PASS  exceptions   3 of 3 items passed, 677 s
   PASS  sdc          23 of 23 items passed, 677 s
   PASS  coverage     3 of 3 items passed, 746 s
   PASS  macros       19 of 19 items passed, 784 s
   PASS  bench        13 of 13 items passed, 817 s
   PASS  gatesim      18 of 18 items passed, 874 s
   PASS  rtl          7 of 7 items passed, 932 s
   PASS  drc          3 of 3 items passed, 1102 s
   PASS  mutants      2 of 2 items passed, 1215 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS foulard_dmm: 30 passed; not applicable: frozen, antenna, levels, faults

The sign-off figures of this run, from its ``report.json``:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, ``func``, SS / TT / FF
     - +46.0 / +272.0 / +387.4 ps
   * - Hold slack, ``func``, SS / TT / FF
     - +29.2 / +17.2 / +9.9 ps
   * - Setup and hold slack, ``shift``
     - +849.7 ps at SS, +9.9 ps at FF
   * - Clock skew, port-register skew, clock insertion (``clk``, SS)
     - 41.3 ps, 19.9 ps, 226.5 ps mean
   * - IR drop
     - VDD 1.86% (13 mV), VSS 2.24% (15.7 mV), at most 2.5%
   * - Power on the workload, TT
     - 68.86 mW (62.56 mW of it macros, from the locked macro powers)
   * - Cells
     - 47,513 synthesized, 46,863 logic cells, 54,440 standard cells placed,
       7,658 registers
   * - Area
     - die 25,474.8 um2 (194.94 x 130.68 um), cell area 7,772.4 um2,
       utilization 56.9%
   * - Wire length
     - 337,334 um, 495,910 vias, 0 router violations
   * - DRC, LVS
     - 0 judged markers (63,790 in 14 rules that stock blocks break too);
       LVS: 0 shorts, 0 of 58,807 nets open
   * - Coverage, mutants
     - 100% of lines, 99.4% of branches; 96.7% of all mutants, 85.0% in
       control
   * - Cluster period
     - 1,192 cycles, 1.037 of the plan

Project checks
--------------

The result lines of the project checks in the same run (``make checks``,
``check-views``, ``check-celllist-final`` and the routed netlist's proof; the
flow's own last lines of the final stage at the end):

.. code-block:: text

   check-celllist: build/flow/final/foulard_dmm.v: 368197 instances, 54440 logic cells, 14 macros
   check-celllist: PASS, no off-list instance
   model_against_flat: slow PASS
   model_against_flat: fast PASS
   check-views: PASS
   check_floorplan: PASS
   floorplan: utilization  PASS 54.8% of the core, target 54.0 +- 1.0
   floorplan: outline      PASS core 192.78 x 128.52 um (1.5000), die 194.94 x 130.68 um (1.4917), 3:2 within 1%
   floorplan: keep-outs    PASS 14 of 14 macros with a halo or rows kept 2.0 um away, 170 cell centres inside a keep-out before legalization
   floorplan: pin-sides    PASS 445 of 445 ports on their edge and layer
   floorplan: macro-facing PASS 14 of 14 macros face their logic
   floorplan: scan         PASS 7658 of 7658 flops on 16 chains (lengths 502/502/502/502/503/502/502/502/502/503/502/502/502/502/503/125)
   floorplan: layers       PASS signals M2-M7, clocks M4-M7, database levels 2-7, 80 supply shapes on M8-M9
   slvt: 9.3% SLVT of 54440 standard-cell instances (L 49385, R 0, SL 5055), at most 28%: PASS
   gating: 98.5% of 7658 flops behind a clock gate (ungated: 95 from port clk, 17 from port pclk), at least 90%: PASS
   clock_report: slow PASS
   clock_report: fast PASS
   power: idle over full-load standard-cell power 13.2% (typical corner, wires from build/flow/views/foulard_dmm.spef, propagated clocks), at most 15%: PASS
   power: clock network in the idle window 0.792 mW, 75.1% of standard-cell power (tree buffers and inverters, clock gates, macro clock cells, clock-net switching with the flops' cloc
   idle_clocks: 98.5% of 7658 flops get no clock edge in the idle window (112 clocked), at least 90%: PASS
   gate_watch: PASS
   scan: 16 of 16 chains (7658 flops) return a random pattern after their length, over 567 shifts
   scan: PASS
   reset_x: PASS
   equivalence: PASS
   final: 0 router violations
   final: 0 wiring faults
   hold: 0 cells added here, 3904 hold cells in all; at the macros 355 on 160 of 1604 inputs, 0.22 an input, 5 at most

``equivalence: PASS`` appears twice: first for the placed netlist (CI's
proof), then for the routed netlist with ``scan_en`` and ``test_mode`` at 0.

Hand-off files
--------------

.. list-table::
   :header-rows: 1

   * - File
     - What it is
     - How it is built
   * - ``build/flow/views/foulard_dmm.gds``
     - layout
     - ``make views``: the final DEF streamed with the kit's cell layouts by
       ``flow/stream.py``, dates cleared by ``flow/gds_dates.py``; the SRAM
       macros have no layout in the kit and stay empty cells
   * - ``views/foulard_dmm.lef``
     - abstract, every used layer obstructed whole
     - ``make views`` (``flow/views.tcl``, typical session), copied by
       ``make update-views``; sign-off's ``rebuilt`` check compares it with
       the one just built
   * - ``views/foulard_dmm_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - timing models on the extracted wires
     - ``make views``, one corner a session, copied by ``make update-views``;
       compared by ``rebuilt`` and checked against the flat layout by
       ``make check-views``
   * - ``build/flow/views/foulard_dmm.v``
     - routed netlist
     - ``make final``, copied by ``make views``
   * - ``build/flow/views/foulard_dmm.spef``
     - parasitics
     - ``make views`` (typical session)
   * - ``build/flow/views/foulard_dmm_func.sdc``, ``_shift.sdc``
     - constraints of each mode, written out whole
     - ``make views`` (``flow/view_constraints.tcl`` from
       ``constraints/func.sdc`` and ``constraints/shift.sdc``)
   * - ``build/flow/views/foulard_dmm_models.sdc``
     - port budgets under which the timing models are written
     - ``make views`` (``constraints/views.sdc``)
   * - ``build/flow/celllist/restricted.txt``, ``flow/check_celllist.py``
     - restricted cell list and its check
     - ``make celllist``; ``make check-celllist-final`` runs the check on the
       routed netlist

What stays open is listed in the README; none of it fails a check.

Figures on record by release
============================

``runs/signoff.csv`` holds the main figures that sign-off's ``record`` check
compares with each run (within 2%). ``signoff run --record`` writes them, and
a release's rows are the ones in the file at its release commit.

.. list-table::
   :header-rows: 1

   * - Release, commit
     - Rows
     - Recorded by
     - Layout of the rows
     - Released layout
   * - 1.0, 4984104
     - ``foulard_dmm``
     - ``--record`` on route 6 (``build/signoff_r6``), committed with commit
       59bbece
     - route 6, DEF sha256 b44fc624ffc3
     - the same
   * - 1.1, 53006b0
     - ``foulard_dmm``
     - ``--record`` on route 9 (``build/signoff_r9``), committed with commit
       53006b0
     - route 9, DEF sha256 ab49ef42fbd7
     - the same
   * - 1.2, de92b41
     - ``foulard_dmm_eco``
     - ``--record`` by the ECO configuration's first whole run, committed
       with commit 72afc58
     - first ECO layout, DEF sha256 db59c836f9ab
     - ECO layout with the changed nets on M2 and M3, DEF sha256
       bc7cd2732eba; not recorded (section "Figures on record" of release
       1.2)
   * - 1.3
     - ``foulard_dmm``
     - ``signoff run signoff/foulard_dmm.toml --record`` on the released
       layout (``build/signoff_r3``, commit 224a9be), committed with commit
       16abcc4
     - release 1.3's final layout, DEF sha256 4cb76060190b
     - the same

In releases 1.0, 1.1, 1.2 and 1.3 the release run's ``record`` check passed
22 of 22 items.
Release 1.2 kept release 1.1's ``foulard_dmm`` rows, since its release run
rebuilt route 9 byte for byte.
