Foulard-DMM integration notes
=============================

Foulard-DMM is delivered as a hard block, one copy per processing cluster. This
document is for the cluster integrator and gives what the hand-off views do not
show. Port behaviour is in the interface specification (``doc/interface.rst``).

Views
-----

``make views`` writes the hand-off views from the routed database into
``build/flow/views/``. ``make update-views`` copies the abstract and the three
timing models from there into ``views/`` of the repository, and sign-off
holds the committed copies to the ones that ``make views`` has just built.
``make views`` alone changes nothing in ``views/``.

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
   * - Constraints of each mode
     - ``foulard_dmm_func.sdc`` (functional) and ``foulard_dmm_shift.sdc``
       (scan shift), each written whole by ``flow/view_constraints.tcl`` from
       ``constraints/func.sdc`` and ``constraints/shift.sdc``, with every
       sourced file and variable written out
   * - Constraints of the timing models
     - ``foulard_dmm_models.sdc``, the port budgets, loads and ideal input
       drivers under which the timing models are written
       (``constraints/views.sdc``)
   * - Restricted cell list and its check
     - ``build/flow/celllist/restricted.txt``, ``flow/check_celllist.py``

Each timing view is written in a session with that corner alone, from
constraints with ideal input drivers, so that the fast view carries the fast
clock-to-output delays and no driving cell is counted twice. The three SDC
files name registers of the routed netlist (each port budget counts from the
clock pin of a reference register), so they serve timing of the routed
netlist with its SPEF.

Runs
~~~~

``make integration-figures`` prints every figure of this document from the
final database, its views, the routed netlist and the sign-off report, so
that each figure can be made again. It fails when a figure cannot be had, for
example when the sign-off report judged another DEF than the final one. The
figures below come from these runs.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage folder
     - Source
   * - Route 6, final database, DEF and routed netlist
     - ``build/flow/final`` (2026-12-23 09:38 UTC)
     - The flow inputs of commit 59bbece, with the ECO stage's hold margin of
       8 ps. Route 6 is route 5 up to the route stage; the ECO stage added
       816 hold cells (``runs/clock_tree.rst``, section "Hold cells by
       class").
   * - Views of route 6
     - ``build/flow/views`` (2026-12-23 09:39 UTC)
     - ``make views`` in that flow run
   * - Restricted cell list
     - ``build/flow/celllist`` (2026-12-23 10:52 UTC)
     - Written again after commit 4984104, which changed only the reasons
       in the project's do-not-use list; the same 354 cells
   * - Whole sign-off of route 6
     - ``build/signoff_full`` of a clean checkout of commit 59bbece
     - ``make signoff`` from that checkout with an empty build folder:
       SIGNOFF PASS, 29 passed. It built the same final DEF (sha256
       b44fc624ffc3), and its ``[[rebuilt]]`` items found the views of
       ``views/`` equal to the ones it built.

``make integration-figures`` with ``SIGNOFF_REPORT`` naming that clean
checkout's ``build/signoff_full/report.json`` made the figures in the checkout of commit 4984104. The same target with
``build/signoff_r6/report.json``, the sign-off record of route 6 on the same
DEF, gave the same figures. By default the target reads the report of ``make
signoff``.

Outline and pins
----------------

The die is 194.94 x 130.68 um, with a core of 192.78 x 128.52 um at (1.08,
1.08) um. Signal pins stand on the die edge, 0.024 um wide and 0.084 um deep,
on M4 on the west and east edges and on M5 on the south edge. The north edge
has no pin. Each interface is spread evenly over its span, and every pin sits
on a routing track, so the pitch varies by one track (0.048 um) within the
range given. Buses run in bit order, bit 0 first, from
south to north on the west and east edges and from west to east on the south
edge. The abstract (``foulard_dmm.lef``) gives each pin's coordinates.

.. list-table:: Pins by interface (route 6)
   :header-rows: 1

   * - Interface
     - Edge, layer
     - Pins
     - Span (um)
     - Pitch (um)
     - Order from the first end of the span
   * - Triangle stream
     - west, M4
     - 66
     - y 1.980 to 13.500
     - 0.144 to 0.192
     - ``tri_valid``, ``tri_ready``, ``tri_data[0]`` to ``tri_data[63]``
   * - Vertex stream
     - west, M4
     - 130
     - y 14.508 to 40.524
     - 0.192 to 0.240
     - ``vtx_valid``, ``vtx_ready``, ``vtx_data[0]`` to ``vtx_data[127]``
   * - Result stream
     - east, M4
     - 130
     - y 1.980 to 66.012
     - 0.480 to 0.528
     - ``res_valid``, ``res_ready``, ``res_data[0]`` to ``res_data[127]``
   * - Scan chains
     - south, M5
     - 32
     - x 3.996 to 60.012
     - 1.776 to 1.824
     - ``scan_in[i]``, ``scan_out[i]`` in pairs, i = 0 to 15
   * - Test controls
     - south, M5
     - 2
     - x 61.980 to 62.988
     - 1.008
     - ``test_mode``, ``scan_en``
   * - Core clock and reset
     - south, M5
     - 2
     - x 95.004 to 96.012
     - 1.008
     - ``clk``, ``rst_n``
   * - APB clock, reset and bus
     - south, M5
     - 83
     - x 103.980 to 145.020
     - 0.480 to 0.528
     - ``pclk``, ``presetn``, ``apb_psel``, ``apb_penable``, ``apb_pwrite``,
       ``apb_paddr[0..11]``, ``apb_pwdata[0..31]``, ``apb_prdata[0..31]``,
       ``apb_pready``, ``apb_pslverr``

The table holds all 445 signal ports. Every switching port has a BUFx2 beside
its pin, and every output comes from a register through that buffer, so the
neighbours see one known cell at each pin.

Power
-----

Signals use M1 to M7. M8 and M9 carry only the supply straps. The cluster
connects its grid or its bumps to the M9 straps, which are the ``VDD`` and
``VSS`` pins of the abstract. The straps of the two rails alternate 4 um
apart.

.. list-table:: Supply straps on M8 and M9 (route 6)
   :header-rows: 1

   * - Rail
     - Layer
     - Straps
     - Width (um)
     - Pitch (um)
     - Centres (um)
     - Extent (um)
   * - ``VDD``
     - M9, vertical
     - 24
     - 1.6
     - 8.0
     - x 7.08 to 191.08
     - y 1.071 to 129.609
   * - ``VSS``
     - M9, vertical
     - 24
     - 1.6
     - 8.0
     - x 3.08 to 187.08
     - y 1.071 to 129.609
   * - ``VDD``
     - M8, horizontal
     - 16
     - 1.6
     - 8.0
     - y 7.08 to 127.08
     - x 2.896 to 192.440
   * - ``VSS``
     - M8, horizontal
     - 16
     - 1.6
     - 8.0
     - y 3.08 to 123.08
     - x 1.808 to 191.352

The block's IR figures assume the cluster's bumps on a 50 um grid for each
rail, with 16 um pads, each pad feeding every M9 strap of its rail that lies
under it. The cluster must feed the straps at these points or more densely, or
the block's drop below does not hold.

.. list-table:: Feed points of the IR analysis (route 6)
   :header-rows: 1

   * - Rail
     - Bump centres (um)
     - Bumps
     - M9 straps fed
   * - ``VDD``
     - x 20, 70, 120, 170; y 14, 64, 114
     - 12
     - 24
   * - ``VSS``
     - x 45, 95, 145; y 14, 64, 114
     - 9
     - 18

The ``VSS`` column at x = 195 um falls just off the die, so ``VSS`` has three
bump columns and ``VDD`` four. Sign-off's worst ``VSS`` drop lies at the leaf
macros by the east edge, farthest from the last ``VSS`` column.

The statement of work limits the static drop to 2.5% per rail and shares the
limit out between the levels of the hierarchy, since their drops add. The
block's own drop, from the feed points to its cells, is:

.. list-table:: Static drop (whole sign-off of route 6)
   :header-rows: 1

   * - Rail
     - Drop
     - Worst point
     - Left of the block's 2.5%
   * - ``VDD``
     - 1.86% (13.0 mV)
     - ``u_accmem_b3_lo`` at (90.5, 113.7) um
     - 0.64 points
   * - ``VSS``
     - 2.24% (15.7 mV)
     - ``u_leafmem_min`` at (189.6, 115.5) um
     - 0.26 points

The cluster's drop up to the feed points adds to these. The figures rest on
estimated macro power (section `What the views leave out`_).

The abstract obstructs the whole block on every layer that the block uses,
M1 to M9, with one rectangle of 194.94 x 130.68 um a layer
(``write_abstract_lef -bloat_occupied_layers`` in ``flow/views.tcl``; views
of route 6). The ``VDD`` and ``VSS`` pins, the 48 M9 straps, lie inside the M9
obstruction. The block was routed and checked without any wire of the cluster
over it, and the abstract keeps it so: a cluster router finds no track over
the block on any layer, and the cluster needs no routing blockage of its own
there. Its supply connections go to the M9 straps at the feed points above.

Clocks
------

``clk`` (1.111 ns) and ``pclk`` (10 ns) are asynchronous to each other. Both
enter on the south edge. Each port drives a BUFx12 root buffer, and the trees
below reach every register with the arrivals below. Arrivals are midway between
the early and late arrival at each corner's 5% derates, as the port budgets
count them, with propagated clocks on the final database and the views'
parasitics, one corner a session.

.. list-table:: Clock arrival at the register clock pins, ps (route 6)
   :header-rows: 1

   * - Clock, corner
     - Registers
     - Minimum
     - Mean
     - Maximum
     - Port registers, mean
   * - ``clk`` SS
     - 7,533
     - 209.0
     - 225.3
     - 249.8
     - 224.5 (521 registers)
   * - ``clk`` TT
     - 7,533
     - 151.2
     - 164.4
     - 186.4
     - 165.2
   * - ``clk`` FF
     - 7,533
     - 117.5
     - 130.1
     - 151.3
     - 131.8
   * - ``pclk`` SS
     - 125
     - 89.2
     - 90.9
     - 92.1
     - 91.4 (80 registers)
   * - ``pclk`` TT
     - 125
     - 65.0
     - 66.4
     - 67.4
     - 66.8
   * - ``pclk`` FF
     - 125
     - 51.1
     - 52.5
     - 54.0
     - 52.6

The timing views carry this insertion delay inside their arcs: a
clock-to-output arc of ``res_valid`` at SS starts at about 250 ps, and the
setup and hold arcs of the inputs are moved by the same amount. The port
budgets of the constraints count from the mean register arrival. The cluster's
tree must therefore treat each clock pin as a sink whose own insertion delay is
the mean register arrival at the corner that the tree is balanced at (225.3 ps
for ``clk`` at SS), and deliver the edge to the pin that much earlier than to
the registers of the stream neighbours. A tree that balances the pin as a
register clock pin would clock the block 225 ps late. That delay would come out
of the neighbours' 0.4 ns and 0.55 ns shares of each stream path, and add as
much hold at the block's inputs. ``pclk`` needs no such care, since its 4 ns
budgets dwarf its 91 ps.

.. list-table:: Load of the clock pins (route 6 and its views)
   :header-rows: 1

   * - Corner
     - Timing views, ``clk`` (fF)
     - Timing views, ``pclk`` (fF)
     - ``clk`` net: pin and wire (fF)
     - ``pclk`` net: pin and wire (fF)
   * - SS
     - 6.421
     - 1.467
     - 1.162 + 5.259
     - 1.162 + 0.306
   * - TT
     - 6.511
     - 1.558
     - 1.252 + 5.259
     - 1.252 + 0.306
   * - FF
     - 6.651
     - 1.698
     - 1.392 + 5.259
     - 1.392 + 0.306

The timing views give each clock pin's load as the root buffer's input pin
and the wire from the block's pin to it. The ``clk`` root buffer stands
40.9 um from its pin, under the accumulator, so the wire is more than four
fifths of the load that the cluster's driver sees on ``clk``. The ``pclk``
root stands 2.2 um from its pin. The views accept up to 315 ps of transition
at ``clk`` and 320 ps at ``pclk``, about the 320 ps limit of every other pin.

The 24 macro clock pins hang on the register tree of ``clk``, each at the tree
net that brings it nearest 50 ps ahead of the mean register arrival
(``flow/macro_clock_hang.tcl``). The early clock serves the macros' 50 ps input
hold and their read data into the accumulator loop.

.. list-table:: Macro clock arrival against the registers' mean, ps (route 6)
   :header-rows: 1

   * - Corner
     - Macro clock pins, minimum / mean / maximum
     - From the registers' mean
   * - SS
     - 160.6 / 176.4 / 192.8
     - -64.7 to -32.5
   * - TT
     - 114.1 / 128.3 / 144.8
     - -50.3 to -19.6
   * - FF
     - 87.8 / 101.6 / 118.8
     - -42.3 to -11.3

No port path starts or ends at a macro, since every port is registered, so the
macros' advance stays inside the block's timing and the views.

Resets
------

Both resets are active low, assert asynchronously and may assert at any time.
Each enters through a two-flop synchronizer in its own domain, so the cluster
need not synchronize them. Both clocks must run while either reset is asserted.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Alone, at the ports
   * - ``rst_n``
     - 60 ns (6 ``pclk`` cycles)
     - ``vtx_ready``, ``tri_ready`` and ``res_valid`` fall within four ``clk``
       edges and stay low until the core leaves reset. Beats taken just
       before, the cluster state and the records not yet sent are lost, and
       the core registers return to their reset values. APB accesses to core
       registers end with ``apb_pslverr`` while the core reset is seen in
       ``pclk``, and ``STATUS.core_in_reset`` tells software when it ends.
   * - ``presetn``
     - 60 ns (6 ``pclk`` cycles)
     - ``apb_pready`` is low and an access in flight is abandoned. The streams
       and the core registers are not affected.

The 60 ns covers, for each reset, its two-flop synchronizer, the per-unit reset
copies and one clock edge with every gate forced open (five edges of its own
clock), and for ``rst_n`` also the crossing's ``pclk`` end, which the core reset
reaches through a synchronizer (interface specification, section "Resets").
The resets may assert and release in any order and together. A transfer may
start in the first cycle after release: the streams raise ``ready`` once the
units have left reset, and an APB access completes once ``apb_pready`` rises.
After ``rst_n`` each input stream discards beats until a first beat.

Test
----

``test_mode`` and ``scan_en`` must be tied to 0 in functional use. The
functional constraints and the timing views hold both at 0, and the
equivalence proof holds ``scan_en`` at 0. In scan shift both are 1, both clocks
run at 10 ns and every port has 4 ns. ``scan_out`` has no meaning in functional
use. A capture takes the functional paths, which the functional mode times at
the full clock rate. No test patterns are delivered. The project simulates a
flush through every chain (``make check-scan``).

Every chain shifts on the rising edge of its clock. Chains 0 to 14 shift on
``clk`` and chain 15 on ``pclk``. Every flop of the kit's scan library drives
its chain from its inverted output, so a chain with an odd number of flops
returns its pattern inverted.

.. list-table:: Scan chains of the routed netlist (route 6)
   :header-rows: 1

   * - Chain
     - Clock
     - Flops
     - Output against input
   * - 0 to 3
     - ``clk``
     - 502 each
     - not inverted
   * - 4
     - ``clk``
     - 503
     - inverted
   * - 5 to 8
     - ``clk``
     - 502 each
     - not inverted
   * - 9
     - ``clk``
     - 503
     - inverted
   * - 10 to 13
     - ``clk``
     - 502 each
     - not inverted
   * - 14
     - ``clk``
     - 503
     - inverted
   * - 15
     - ``pclk``
     - 125
     - inverted

The 16 chains hold 7,658 flops. The chains are stitched by location after
global placement and again along the clock tree's leaves, so their lengths
follow the layout and change with it.

Restricted cell list
--------------------

``make celllist`` writes the restricted cell list from the installed ASAP7
views into ``build/flow/celllist/restricted.txt``. The list applies the three
rules of the statement of work and nothing else: no cell below x1, no AND-OR or
OR-AND cell with a three-input stack, and no SLVT flop, latch or clock gate.
``decisions.tsv`` beside it gives each cell's decision with its reason. The
flow leaves out more cells than the list does. Its do-not-use list
(``dont_use.txt``) adds the project's own cells of
``flow/foulard_dmm/do_not_use.tsv``:

.. list-table::
   :header-rows: 1

   * - Cells (LVT and RVT)
     - Reason
   * - ``DFFHQNV2Xx1`` to ``x3``, ``DFFHQNV4Xx1`` to ``x3``,
       ``DFFHQNH2V2Xx1`` to ``x3``
     - Multi-bit flops: the kit ships their timing views and abstracts only,
       with no layout in its GDS.
   * - ``DFFHQx4``
     - No scan twin: synthesis would map every flop to it and scan insertion
       could not swap it.
   * - ``DFFASRHQNx1``
     - Asynchronous set and reset and no scan twin; the block's resets are
       synchronized and need neither.

The list of the flow run above holds 354 cells. Its rules remove 309, and the
project's list takes 22 more out of the flow. The check counts the instances
of a netlist that are not on a list, allowing the named macros, and exits 0
when there is none, 1 when there is any and 2 when the netlist or list cannot
be read:

.. code-block:: text

   python3 flow/check_celllist.py build/flow/celllist/restricted.txt NETLIST \
       fakeram_256x128 fakeram_256x64 fakeregfile_32x46 fakeregfile_64x64
   make check-celllist-final

On the routed netlist of route 6 it counts no off-list instance among 368,197
instances (54,440 logic cells, 14 macros, the rest fill and taps), and the
netlist holds no instance of the flow's do-not-use cells either.

What the views leave out
------------------------

.. list-table::
   :header-rows: 1

   * - Item
     - What it rests on
     - Effect
   * - SRAM timing
     - The kit's macro models are typical only. The constraints derate them by
       10% instead of 5%.
     - Paths into and out of the 14 macros are estimates at SS and FF, in the
       block's sign-off and inside the timing views. The worst setup path at
       SS (+46.0 ps) starts at an accumulator macro's read data.
   * - Macro power
     - The macro models carry no power. The IR analysis uses the statement of
       work's estimates, 2 mW for each 256-word single-port macro and 1 mW for
       each 1R1W macro (18 mW for the 14).
     - The drops of the Power section are estimates, and the views give no
       macro power. Sign-off's power on the workload, 68.86 mW at TT, holds
       the macros as Liberty and these estimates state them, and leaves out
       glitch power. The block's own idle power check counts standard cells
       alone.
   * - Parasitics at SS and FF
     - One set of extraction rules serves every corner.
     - The SPEF and the wire delays of the SS and FF views are the typical
       extraction's.
   * - Macro layout
     - The kit's macros have no layout.
     - The 14 macros are empty cells in the GDS. Sign-off's DRC and LVS take
       them as black boxes with their LEF pins.
   * - DRC
     - Sign-off's deck ran on 56 of the die's 280 windows and does not judge
       63,790 markers in 14 rules that stock blocks break too (whole sign-off
       of route 6). The kit has no antenna rules and no LVS deck, so LVS
       traced the metal and vias to the cells' pins and extracted no device.
     - DRC is a sample, antennas are unchecked and LVS is a check of
       connectivity.
   * - Margins
     - Hold at FF is +9.9 ps and the ``VSS`` drop 2.24% of 2.5% (whole
       sign-off of route 6).
     - The worst hold path at FF is a scan hop inside the block, between two
       read-data flops of vertex-store replica A (``u_vstore_a.read_data[74]``
       to the scan input of ``read_data[59]``). Every path from an input port
       has at least as much. The ECO stage repairs hold to 8 ps in the flow's
       own timing, since the cluster's flat timing reads hold 4 to 6 ps worse
       inside a block. The ``VSS`` margin is thin: a drop at the feed points
       beyond the cluster's own share takes it.
