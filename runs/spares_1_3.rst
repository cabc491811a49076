Release 1.3: spare cells in the flow
====================================

Release 1.3 places 48 groups of 16 spare cells in the flow (specification,
section "Spare cells (release 1.3)"). This record gives the runs that decided
the insertion, the checks of the first placed netlist with spares, and the
hold repair margins. All runs used 4 threads for layout work and 6 for
detailed routing, as the block setup sets them.

Insertion
---------

The floorplan stage (``flow/spares.tcl`` with the plan in
``flow/foulard_dmm/spares.tcl``) placed the groups in the first layout with
spares, from the tree committed as ca2c534. Its log
(``build/flow/floorplan/floorplan.log``)::

  spares: 32 keep-outs, pin edges east south west
  spares: grid pitch 21.420 x 21.420 um
  spares: grid points left out: {r0_c2 (band)} {r0_c4 (band)} {r0_c5 (band)} {r0_c6 (band)}
          {r0_c7 (macro)} {r1_c7 (macro)} {r2_c0 (macro)} {r2_c2 (macro)} {r3_c0 (macro)}
          {r3_c2 (macro)} {r4_c0 (macro)} {r4_c2 (macro)} {r5_c0 (macro)} {r5_c2 (macro)}
  spares: 48 groups, 768 cells; farthest placeable site 18.17 um from a group centre, at 130.58 1.22 um

29 groups stand within 0.2 um of their point. The others moved to the
nearest legal run: the four groups of the replica channel (r2_c1 to r5_c1)
by 5.59 um, to the middle of the channel between the pin strips of replicas
A and B; the groups beside the accumulator columns and the leaf macros by
1.6 to 6.0 um, out of the pin strips; and the band groups by up to 11.2 um
(b0_c3, out of the triangle store's halo and pin strip). The insertion sample
(every 3 um of rows, every 1 um along them) found the farthest placeable
site 18.17 um from a group centre; ``make check-spares``, which measures
every site exactly, finds 18.34 um (doc/checks.rst, section "Spare cells").

The first placed netlist with spares
------------------------------------

Before any other flow work, sign-off's logic checks and the project's own
proof were run on the placed netlist of that first layout (``make
spare-probe`` and ``make equivalence``; the probe's configuration is the
block's with the placed DEF as its ``def``):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - How it treats the spares
   * - sign-off ``structure``
     - PASS, 7 of 7
     - No finding: the spare outputs have no net, so no constant output or
       undriven net is seen; no ``[[allow]]`` entry is needed.
   * - sign-off ``equiv``
     - PASS, 6 of 6
     - No finding against the synthesized netlist.
   * - sign-off ``rtl``
     - PASS, 7 of 7
     - No finding; 471 of 24,104 compare points rest on random cycles, as
       without spares (release 1.2: 475 of 24,131).
   * - sign-off ``constrained``
     - needs a routed layout (its extraction found no routed net on the
       placed DEF); PASS, 19 of 19, on the first routed layout with spares
     - No finding: each spare flop's clock pin is on a gated clock net, so
       no register clock pin is unclocked (review row S1).
   * - project proof (``make equivalence``)
     - equal
     - The report names no spare; its count of dropped candidate instances
       (4,064) is the same as on release 1.2's placed netlist, so the tool
       leaves the spares out before it counts.

No ``[[allow]]`` entry was added for the spares.

The spare flops and the tree builder
------------------------------------

``make spare-probe`` also marks the 48 spare flops of the placed database
``dont_touch`` and runs the flow's clock tree step on it
(``scripts/spare_touch_probe.tcl``). The step ran and took them as sinks
(``Clock net "clk" has 7614 sinks``), with no ODB-0370. The flow therefore
marks the flops too. A cell so marked takes no new connection (ODB-0369), so
the place stage lifts the mark for the clock connection and sets it again.

Hold repair margins
-------------------

The first routed layout with spares took 1,306 hold cells with release 1.2's
margins (5 ps on the global routes, 10 ps on the routed layout), against
1,098 in release 1.2 and the target of at most 1,200. The global-route stage
alone added 852 (695 in release 1.2). Release 1.3's hold target is +5 ps at
sign-off, and sign-off's extraction reads the worst scan hop about 2.4 ps
under the flow's (runs/hold_recovery.rst). Three layouts changed the margins,
each from synthesis on, at commit fb856b2 with the margins edited:

.. list-table::
   :header-rows: 1

   * - Layout
     - Global route / routed margin
     - Hold cells in all (added at global route + on the routed layout)
     - Flow hold at FF
     - Flow setup at SS
     - Final DEF sha256
   * - spares_a
     - 5 / 10 ps (release 1.2)
     - 1,306 (852 + 351)
     - +10.0 ps
     - +45.0 ps
     - 6d33f0107fad
   * - spares_b
     - 5 / 8 ps
     - 1,114 (852 + 159)
     - +8.1 ps
     - +45.0 ps
     - 86f1b83175bb
   * - spares_c
     - 0 / 10 ps
     - 1,213 (629 + 481)
     - +10.0 ps
     - +45.2 ps
     - 66a924e39212
   * - spares_d
     - 0 / 8 ps
     - 1,027 (629 + 295)
     - +8.0 ps
     - +45.2 ps
     - cc00ec1bac43

The routed layout's repair works on extracted wires, which sign-off reads
within 2.4 ps; the global-route repair works on estimates, and with no margin
there it put 223 fewer cells in, of which the routed repair needed back 130
at 10 ps and 136 at 8 ps. Release 1.3 takes 0 and 8 ps. Each total also
counts the 103 hold cells of the earlier repairs, the same in all four.

Threshold flavours and power
----------------------------

The layout with margins 0 and 8 ps (spares_d) met the hold cells but missed
three other targets of release 1.3: SLVT 15.9% of standard cells (at most
13%), idle power 10.6% of full load (at most 10.5%), and idle and full-load
power 7.6% and 2.9% over release 1.2's. ``make check-power`` split the
change: in the idle window the combinational cells rose from 0.101 to 0.131
mW and the clock network from 0.534 to 0.563 mW; at full load the
combinational cells rose from 3.329 to 3.437 mW and the clock network from
1.799 to 1.875 mW, 54 uW of it the spare flops' clock pins as planned.

Synthesis gives the same 4,143 SLVT cells as release 1.2's. The place stage
took 3,666 more: timing-driven placement keeps the repairs of its timing
passes (``Timing-driven iteration ... virtual: false``), and with the spare
groups in the rows they swapped far more cells to SLVT than on release 1.2's
netlist without them (1,735, from ``make place`` in a checkout of de92b41).
SLVT cells leak most, and the leakage recovery swapped only LVT to RVT.

Two changes, each tried alone and then together, from the tree of spares_d
(commit be6c92f for spares_g, its two parts alone for spares_e and f):

* spares_e: ``global_placement -keep_resize_below_overflow 0``, so that the
  placer's timing passes weight nets and keep no repair; the tree stage's
  setup repair works on the placed netlist instead.
* spares_f: the leakage recovery also swaps SLVT cells to their LVT twins, by
  the same rounds and slack floors (each cell one step).

.. list-table::
   :header-rows: 1

   * - Layout
     - SLVT
     - Hold cells
     - Leakage at TT after recovery
     - Idle / full load (``make check-power``)
     - Flow setup SS / hold FF
     - Final DEF sha256
   * - spares_d
     - 15.9% (8,227)
     - 1,027
     - 96.1 uW
     - 0.836 / 7.906 mW (10.6%)
     - +45.2 / +8.0 ps
     - cc00ec1bac43
   * - spares_e
     - 11.5% (5,945)
     - 929
     - 79.6 uW
     - 0.767 / 7.788 mW (9.8%)
     - +45.1 / +8.0 ps
     - e91f3e6577c7
   * - spares_f
     - 6.5% (3,373)
     - 1,027
     - 64.1 uW
     - 0.780 / 7.804 mW (10.0%)
     - +45.0 / +8.0 ps
     - 4cb76060190b
   * - spares_g (both)
     - 5.5% (2,861)
     - 929
     - 59.7 uW
     - 0.732 / 7.726 mW (9.5%)
     - +45.1 / +8.0 ps
     - 9300ef6ef749

spares_e also lost the tree of spares_d: its idle clock network is 0.523 mW
against 0.563, since the tree follows the placement. With no repair kept,
the placed netlist reads -44.4 ps at SS (spares_d: +23.1 ps), and the tree
stage added 539 cells in its setup repair where spares_d's stage removed 8
net; the routed setup is the same.

spares_g was taken first, and ``make checks`` on it failed the floorplan
check: with no repair kept in placement, 151 of the 214 cells connected to
the triangle store lie beyond its west edge, against 63 beyond its pin edge
(east), so the store no longer faces its logic (spares_d: 90 and 73 of 166,
which the check passes). spares_e has the same placement. Release 1.3 takes
spares_f: timing-driven placement as before, and the leakage recovery with
the SLVT step. It meets every target of the release that these runs measure:
SLVT 6.5% (at most 13%), 1,027 hold cells (at most 1,200), idle 0.780 mW
(+0.4% on release 1.2's 0.777) and full load 7.804 mW (+1.6% on 7.681; at
most 2% more), idle 10.0% of full load (at most 10.5%). The SLVT figures
here count the flow's netlists; ``make check-slvt`` gives the same shares.
