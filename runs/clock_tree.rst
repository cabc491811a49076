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
macro inputs, with the hold margin of 5 ps against a worst FF hold of +0.5 ps
on the routes' estimates. Sign-off read the tree's latency as 227 ps at SS,
its skew as 42 ps and the port-register skew as 20 ps.

About half of the hold cells sit on scan paths: of the 4,006 of the first
tree with hung macros, 2,007 drove a scan input. The chains were stitched by
location before the tree, so neighbours on a chain often hang on different
leaves. A restitch along the leaves after the tree has not been tried.
