Foulard-DMM integration notes
=============================

Foulard-DMM is delivered as a hard block, one copy per processing cluster. This
document is for the cluster integrator. Port behaviour is in the interface
specification (``doc/interface.rst``).

Views
-----

``make views`` writes the hand-off views from the routed database into
``build/flow/views/``:

.. list-table::
   :header-rows: 1

   * - View
     - File
   * - Layout
     - ``foulard_dmm.gds``
   * - Abstract
     - ``foulard_dmm.lef``
   * - Timing at SS, TT and FF
     - ``foulard_dmm_SS.lib``, ``foulard_dmm_TT.lib``, ``foulard_dmm_FF.lib``
   * - Routed netlist
     - ``foulard_dmm.v``
   * - Parasitics
     - ``foulard_dmm.spef``
   * - Constraints
     - ``foulard_dmm.sdc``; the constraints by mode are ``constraints/func.sdc``
       and ``constraints/shift.sdc``

Each timing view is written in a session with that corner alone, from
constraints with ideal input drivers, so that the fast view carries the fast
clock-to-output delays and no driving cell is counted twice. The SRAM macros'
timing views are typical only, so paths through them are estimates at the slow
and fast corners.

Outline and pins
----------------

The core is 192.78 x 128.52 um (476 rows, 3,570 sites), with a 1.08 um margin
to the die edge. The vertex and triangle streams enter on the west edge and the
results leave on the east edge, on horizontal layers. APB, both clocks, both
resets and the test ports are on the south edge, on vertical layers. Buses are
in bit order.

Signals use M1 to M7. M8 and M9 carry only the supply straps, which the cluster
connects from its own M9 bumps or grid. The block's IR budget (2.5% per rail)
is its own share; the cluster's drop adds to it.

Clocks and resets
-----------------

``clk`` (1.111 ns) and ``pclk`` (10 ns) are asynchronous to each other. Both
must run while either reset is asserted. Each reset must stay asserted for at
least 60 ns. The block's port budgets assume the stream neighbours sit beside
it: 0.4 ns of the ``clk`` period outside the block for the vertex and triangle
streams, 0.55 ns for the result stream, and 4 ns of ``pclk`` for APB, counted
from the mean clock arrival at the block's port registers.

Test
----

``test_mode`` and ``scan_en`` are 0 in functional use. In scan shift both are
1 and both clocks run at 10 ns. Chains 0 to 14 shift on ``clk`` and chain 15 on
``pclk``. The chains are stitched by location after global placement, so their
lengths follow the layout; the placement log lists them.
