Clock tree: macros hung on the register tree
============================================

The first trees were built on the one-lane placement (core 192.78 x 128.52
um) to decide how the 14 macros are clocked. Figures are the flow's, on
estimated wires, at SS with 5% derates; hold is at FF.

Trial: macros on the tree builder's own tree
--------------------------------------------

With the macro clock pins left on their nets, the tree builder gave the
macros a tree of their own. Its report and the arrivals at the clock pins:

.. code-block:: text

   [INFO CTS-0901]  Latency 194.4 - 253.5 ps, skew 59.0 ps, largest slew at a register 38.7 ps
   registers (late, SS): median 247.7 ps, 5% at 243.3 ps, 95% at 260.1 ps
   macro clock pins (late, SS): 204.2 to 227.7 ps

The registers spread over 59 ps, and the macros came 20 to 44 ps ahead of
them by chance rather than by plan. Setup before repair was -2.6 ps and hold
at FF -40.1 ps.

Fix: hang the macros by arrival
-------------------------------

``flow/cts.tcl`` takes the 24 macro clock pins off their nets before the
tree. ``flow/macro_clock_hang.tcl`` then puts a cell at each macro's clock
pins: a BUFx8 for the three ungated vertex-store replicas, and for the gated
groups a copy of the group's gate (ICGx8DC), so that the gate of each macro
sits at its pins like the gates of the registers. Each cell joins the tree net
at which the macro's arrival comes nearest the mean register arrival less an
advance, over five measured rounds.

The advance was chosen from three trees on the same placement:

.. list-table::
   :header-rows: 1

   * - Advance, distance cost
     - Macros from the register mean (SS)
     - Hold cells at the macro inputs
     - Setup after repair
   * - 30 ps, 0.03 ps/um
     - -26 to +17 ps
     - 230 on 92 inputs
     - +36.0 ps
   * - 30 ps, 0 ps/um
     - -55 to +18 ps
     - 198 on 80 inputs
     - +35.5 ps
   * - 50 ps, 0.03 ps/um
     - -68 to -30 ps
     - 29 on 23 inputs
     - +41.3 ps

An early macro clock eases the 50 ps hold at the macro inputs, and the read
data (218 ps from the clock) starts the accumulator loop, so the 50 ps advance
is kept. The inputs into the macros have the slack to pay for it.

Result
------

The tree of the layout that went to sign-off (route 4 in ``runs/runs.csv``),
from ``build/flow/cts/clock_tree.txt`` after repair and from
``build/flow/final/clock_tree.txt`` on the routed, extracted layout:

.. list-table::
   :header-rows: 1

   * - Figure
     - Trial
     - Hung macros, after the tree
     - Hung macros, routed
   * - Register insertion (late, SS)
     - 194 to 254 ps
     - 233 to 286 ps, mean 253 ps
     - 227 to 276 ps, mean 245 ps
   * - Register insertion (late, FF)
     - -
     - 130 to 174 ps, mean 146 ps
     - 126 to 167 ps, mean 141 ps
   * - Port registers from the mean, SS and FF
     - not measured
     - at most 21.4 ps (window 30 ps)
     - at most 19.6 ps
   * - Macros from the mean (SS)
     - -44 to -20 ps
     - -68 to -31 ps
     - -65 to -32 ps
   * - Hold cells, all
     - -
     - 3,753
     - 5,213
   * - Hold cells at the macro inputs
     - -
     - 29 on 23 of 1,604 inputs, at most 2 on one
     - 315 on 158 inputs (0.20 an input), at most 3 on one
   * - Setup slack at SS
     - -2.6 ps before repair
     - +41.3 ps
     - +48.1 ps (sign-off +51.5 ps)

The repair on the global routes added 1,159 hold cells, 286 of them at the
macro inputs. Sign-off read the tree's latency as 227 ps at SS,
its skew as 42 ps and the port-register skew as 20 ps.

Scan chains along the leaves
----------------------------

About half of the hold cells sat on scan paths: of the 4,006 of the first
tree with hung macros, 2,007 drove a scan input. The chains were stitched by
location before the tree, so neighbours on a chain often hung on different
leaves. A sample of 3,001 hops on the tree of route 4:

.. code-block:: text

   same leaf: n=1409 hold cells 0    slack at FF min 10.9 ps, median 16.8 ps
   other leaf: n=1592 hold cells 850 slack at FF min 5.7 ps, median 15.5 ps

``flow/scan_restitch.tcl`` now restitches each chain after the tree: it keeps
the chain's flops and both ends (so no chain ends on a synchronizer stage),
and groups the flops between by leaf net, each group in the order of its first
flop on the old chain. The flush of ``make check-scan`` passes on every chain
of the routed netlist (16 of 16 chains, 7,658 flops).

.. list-table::
   :header-rows: 1

   * - Figure
     - Route 4, chains by location
     - Route 5, chains along the leaves
   * - Hops between leaves
     - 4,036
     - 813
   * - Hold cells after the tree
     - 3,753
     - 1,646
   * - Hold cells, routed
     - 5,213
     - 3,088
   * - Hold cells at the macro inputs, routed
     - 315 on 158 inputs
     - 352 on 158 inputs, at most 5 on one
   * - Cell area with taps, utilization
     - 7,993.2 um2, 57.3%
     - 7,826.1 um2, 56.6%
   * - Setup WNS at SS, hold WNS at FF (flow, routed)
     - +48.1 ps, +5.2 ps
     - +41.3 ps, +4.4 ps

The repair on the global routes still adds about 1,100 hold cells, a third of
them at the macro inputs: on the routes' estimates the worst FF hold falls
from +5.5 ps (placement's estimates, after the tree) to -18.9 ps, with -589 ps
in all, as the clock nets take their routed lengths. The extracted layout
then reads +4.4 ps.

Hold cells by class
-------------------

``make hold-classes`` (``scripts/hold_classes.tcl``) counts the hold cells of
the final layout by the endpoints that they serve. It follows each cell's
output forward through buffers and logic to the register, macro and port
endpoints of its cone. A cell whose worst hold path starts at an input port,
or whose cone reaches an output port, is on a port path. Every other cell
counts in the class of most of its endpoints: scan input (SI pin of a scan
flop), macro input, or other register (D pins, with the few scan-enable and
clock-gate enable pins). 277 cells serve endpoints of more than one class and
are counted in the class of the majority. Timing is at FF, with the flow's
constraints and wires extracted as in the final stage. Its hold WNS (+10.2 ps)
is the flow's.

The run is route 6 (``build/flow/final``), the layout of the ECO hold margin of
8 ps, built from the flow inputs of commit 59bbece. ``make hold-classes
CHECKS=build/refresh/checks`` wrote ``build/refresh/checks/hold_classes.txt``.
``HOLD_STAGE_DEFS`` also named the route stage's DEF
(``build/flow/route/foulard_dmm.def``), so that a cell found in none of the
earlier DEF files is one that the ECO stage added. The final stage adds no
hold cell.

.. list-table:: Hold cells by class, route 6
   :header-rows: 1

   * - Class
     - Hold cells
     - Share
     - Delay added at FF
     - Endpoints served
     - Median slack of the worst path through a cell
     - Added after the tree
     - Added on the global routes
     - Added by the ECO
   * - Scan input (SI)
     - 847
     - 21.7%
     - 11.4 ns
     - 594
     - 26.7 ps
     - 420
     - 149
     - 278
   * - Macro input
     - 611
     - 15.7%
     - 9.2 ns
     - 306
     - 40.9 ps
     - 242
     - 347
     - 22
   * - Port path
     - 971
     - 24.9%
     - 11.4 ns
     - 409
     - 30.9 ps
     - 461
     - 479
     - 31
   * - Other register
     - 1,475
     - 37.8%
     - 17.2 ns
     - 1,017
     - 28.0 ps
     - 523
     - 467
     - 485
   * - All
     - 3,904 (7.2% of 54,440 standard cells)
     - 100%
     - 49.3 ns (12.6 ps a cell)
     - 2,326
     - -
     - 1,646
     - 1,442
     - 816

The global-route stage's own report counts 1,113 instances more after its
hold repair, since the repair also takes cells out; 1,442 hold cells are new
in its DEF. The 611 cells of the macro class are more than the 355 that
``flow/hold_report.tcl`` finds at the macro inputs, because that report walks
back from each macro pin through hold cells alone, while this count follows
the cone through logic.

What the ECO changed
~~~~~~~~~~~~~~~~~~~~

Route 6 is route 5 up to the route stage. The DEF files of the tree, global
route and route stages are the same bytes in both layouts, and the 3,088 cells
of those stages keep their class. Only the ECO stage differs. Its hold margin
went from 3 to 8 ps, since the cluster's flat timing reads hold 4 to 6 ps
worse inside a block. Before the ECO the worst FF hold on the extracted wires
was +4.4 ps (``build/flow/eco/before_eco.txt``), so no path failed hold. The
ECO's repair inserted 816 buffers and resized 180 cells, and lifted the worst
FF hold to +10.2 ps and the worst SS hold from +22.0 to +29.9 ps. Setup at SS
stayed at +41.3 ps. Sign-off's worst FF hold went from +4.3 to +9.9 ps.

The same run on route 5 (``build/route5/final``, written to
``build/refresh/route5_checks/``) gives again every figure of route 5's
earlier record of this section:

.. list-table:: Route 5 against route 6
   :header-rows: 1

   * - Class
     - Hold cells, route 5
     - Hold cells, route 6
     - Added by the ECO
     - Endpoints served, route 5
     - Endpoints served, route 6
     - Delay added at FF, route 5 and route 6
   * - Scan input (SI)
     - 569
     - 847
     - 278
     - 402
     - 594
     - 7.8 and 11.4 ns
   * - Macro input
     - 589
     - 611
     - 22
     - 298
     - 306
     - 8.9 and 9.2 ns
   * - Port path
     - 940
     - 971
     - 31
     - 408
     - 409
     - 11.1 and 11.4 ns
   * - Other register
     - 990
     - 1,475
     - 485
     - 698
     - 1,017
     - 11.8 and 17.2 ns
   * - All
     - 3,088 (5.8% of 53,624)
     - 3,904 (7.2% of 54,440)
     - 816
     - 1,806
     - 2,326
     - 39.6 and 49.3 ns

The ECO's cells went where paths between leaves had less than 8 ps of slack
on the extracted wires: 485 of them (59%) to other register inputs and 278
(34%) to scan inputs, and the endpoints served rose by 319 and 192 in these
two classes. Few port paths and macro inputs were under 8 ps after the
earlier repairs, and they took only 31 and 22 cells. Other register inputs
are now the largest class by far.

Why each class needs its cells
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The report splits the worst hold path of each endpoint served into the clock
skew (capture late minus launch early, or minus the input's arrival for a
port), the hold requirement at the pin (library hold and 10 ps uncertainty,
less the reconvergence credit) and the data delay without the path's hold
cells. A path lacks skew + requirement - data without its cells. Route 6:

.. code-block:: text

   class                        leaves      endpoints hold_cells skew_ps requirement_ps data_ps lacked_ps  lacking
   scan input (SI)              other leaf        594        861    22.1         7.6    35.4      -5.7      117
   macro input                  other leaf        306        675    -1.7        54.1    60.0      -7.6       90
   port path                    from port         409       1163    20.7        15.7    31.0       5.5      296
   other register (D, SE, ENA)  other leaf       1017       1527    24.6         9.7    44.6     -10.4       48

Route 5 had 113 scan inputs, 90 macro inputs, 296 port paths and 45 other
register inputs that lacked delay without their cells. The endpoints that the
ECO added would meet hold without any cell, so the mean of each of its two
classes moves further below zero (scan inputs -2.6 to -5.7 ps, other
registers -8.2 to -10.4 ps). The counts that lack delay rise by 4 and 3, which
this run does not trace to their paths.

The largest class, other register inputs, comes from clock skew between leaves
on short register-to-register paths. Every one of its 1,017 endpoints hangs on
another leaf net than the flop that launches its worst hold path. The capture
clock arrives 24.6 ps after the launch on average, against a hold requirement
of 9.7 ps and 44.6 ps of data delay. On the extracted wires these paths would
keep 10.4 ps of slack on average without their cells, and 48 of the 1,017
would fail. The cells came in three steps: 523 by the repair after the tree
and 467 by the repair on the global routes, both on estimated wires (the
global routes' estimates put the worst FF hold at -18.9 ps before that repair,
-589 ps in all, where the extracted layout reads +4.4 ps), and 485 by the ECO
on the extracted wires for its 8 ps margin. The first two steps mostly record
the skew that the flow saw before routing. The ECO's cells add margin, since
no path failed hold before them.

Port paths are the class that most needs its cells: 296 of 409 endpoints would
fail without them. The inputs' minimum delay is 0 at the mean register
arrival, the port registers' late clock comes 20.7 ps after it at FF, and the
path through the port buffer and the skid buffer's input logic takes 31.0 ps.
The macro inputs need theirs for the macros' 50 ps library hold, which the
early macro clock does not cover on these paths (skew -1.7 ps). The scan
inputs served are all hops between leaves, with 22.1 ps of skew.

Not checked: hold at SS without the cells (its worst hold with them is +29.9
ps), and the loads that a removed cell would change, so the counts of paths
that lack delay are estimates. No target asks for fewer hold cells.

Release 1.1: two gate levels, taps, hold on known wires (route 9)
-----------------------------------------------------------------

Release 1.1 adds a unit gate above the bank gates, so registers sit at gate
depth 0 (on the trunk), 1 (behind a gate on the trunk) or 2 (behind a bank
gate below a unit gate). The tree steps of ``runs/hold_recovery.rst`` apply:
each macro clock cell and each stream-input gate hangs on a tap buffer beside
the driver of the tree net whose arrival comes nearest its target, the trunk
registers that take a stream input hang at the port gates' target, no cell
hangs on the root buffer's net, the tree stage repairs no hold, global route
repairs hold on its parasitics and the ECO keeps 10 ps on extracted wires.
``make check-clocks`` on route 9, SS, extracted wires:

.. code-block:: text

   clocks: slow  clk macro clocks       PASS 24 pins, -64.9 to -44.4 ps from the registers' mean, farthest u_accmem_b2_hi.u_rf/wclk, within 111.1 ps
   clocks: slow  clk port registers     PASS 497 registers, mean 243.4 ps, farthest +25.0 ps (u_result.end_sent$_SDFF_PP0_/CLK), within 30 ps
   clocks: fast  clk macro clocks       PASS 24 pins, -38.1 to -20.2 ps from the registers' mean, farthest u_accmem_b2_hi.u_rf/wclk, within 111.1 ps
   clocks: fast  clk port registers     PASS 497 registers, mean 143.3 ps, farthest +15.1 ps (u_result.end_sent$_SDFF_PP0_/CLK), within 30 ps

Hold cells by class, ``make hold-classes`` on route 9 against route 6 (release
1.0; the classes as in the section "Hold cells by class" above):

.. list-table::
   :header-rows: 1

   * - Class
     - Route 6
     - Route 9
     - Route 9: tree / global route / ECO
   * - scan input (SI)
     - 847
     - 178
     - 1 / 109 / 68
   * - macro input
     - 611
     - 122
     - 2 / 19 / 101
   * - port path
     - 971
     - 345
     - 9 / 217 / 119
   * - other register (D, SE, ENA)
     - 1,475
     - 453
     - 4 / 365 / 84
   * - total
     - 3,904
     - 1,098 (2.1% of 51,109 standard cells)
     - 16 / 710 / 372

The ECO's 372 cells come from its 10 ps margin on extracted wires; sign-off
reads the worst end, a scan hop between two gate groups, at +7.6 ps. The
largest class is now the register-to-register paths between leaves (mean leaf
skew 26.7 ps on the ends served), then the port paths.
