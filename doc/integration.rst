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
``make views`` alone changes nothing in ``views/``. The committed views are
those of release 2.2, written from the layouts of the mended RTL at 1.000 ns
(section `Release 2.2: mended RTL`_): release 2.0's design in ``views/``,
held by the ``[[rebuilt]]`` items of ``signoff/foulard_dmm_1ghz.toml``, and
the derivative's in ``views/foulard_dmm_2l/`` (section `Release 2.1: the
two-lane derivative`_). Release 1.4's views were written from its ECO
layout, which make no longer builds.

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
figures below are those of release 1.3 and come from these runs, unless a
table or sentence names release 1.1's route 9 or release 1.4.
Release 1.4's figures came from ``make eco-integration-figures``, which
printed the same figures for the ECO layout, its views, the ECO netlist and
the sign-off report of ``foulard_dmm_eco``, with the spares in use and each
moved clock pin besides. Release 2.0 retires it with the ECO path of release
1.4. Releases 2.0, 2.1 and 2.2 give their figures in their own sections, each
with its runs. The present layouts of both designs are release 2.2's (section
`Release 2.2: mended RTL`_).

.. list-table::
   :header-rows: 1

   * - Run
     - Stage folder
     - Source
   * - Release 1.3, final database, DEF and routed netlist
     - ``build/flow/final`` (2026-12-24 05:30 UTC, DEF sha256 4cb76060190b)
     - The flow inputs of commit 16abcc4: spare cells, hold margins of 0 ps
       on the global routes and 8 ps on the routed layout, the leakage
       recovery with its SLVT step, 1,027 hold cells (layout spares_f of the
       run record "Release 1.3: spare cells in the flow")
   * - Views of release 1.3
     - ``build/flow/views`` (2026-12-24 05:32 UTC)
     - ``make views`` in that flow run; the committed ``views/`` of commits
       224a9be to 16abcc4 equal them
   * - Restricted cell list
     - ``build/flow/celllist``
     - ``make celllist``: the same 354 cells as in releases 1.0 to 1.2
   * - Sign-off record of release 1.3
     - ``build/signoff_r3``
     - ``signoff run signoff/foulard_dmm.toml --record`` on the same DEF
       (sha256 4cb76060190b), views of commit 224a9be: SIGNOFF PASS, 29
       passed
   * - Figures run of release 1.3
     - ``build/flow/integration``
     - ``make integration-figures SIGNOFF_REPORT=build/signoff_r3/report.json``
       in the checkout of commit 16abcc4, with no flow input uncommitted;
       one session a corner (``slow.log``, ``typical.log``, ``fast.log``)
   * - Release 1.4, ECO layout, DEF and netlist
     - ``build/eco/final`` (2026-12-24 09:16 UTC, DEF sha256 50b93e75f8f7)
     - ``make eco-layout`` in metal-only mode on release 1.3's final
       database (section `Release 1.4: stop record`_; run record "Release
       1.4: the stop record as a metal-only ECO")
   * - Views of release 1.4
     - ``build/eco/views`` (2026-12-24 09:25 UTC)
     - ``make eco-views`` from that layout; the committed ``views/`` of
       commit 7b81e6d and later equal them
   * - Figures run of release 1.4
     - ``build/eco/integration``
     - ``make eco-integration-figures`` in the checkout of commit 6eb3bd1,
       with no flow or ECO input uncommitted; one session a corner. It ended
       failing, since no sign-off report of ``foulard_dmm_eco`` existed
       then, so the figures that need that report (static drop, sign-off
       slack, power and DRC) were not printed for release 1.4. The sign-off
       runs of ``foulard_dmm_eco`` later gave them (release record, section
       "Release 1.4")
   * - View comparison of release 1.4
     - ``build/eco/logs/compare_views_16abcc4.log``
     - ``python3 scripts/compare_views.py 16abcc4 build/eco/views``

Release 1.1's figures that this document still gives come from route 9
(commit 53006b0, DEF sha256 ab49ef42fbd7, sign-off record ``build/signoff_r9``):
the figures by gate depth and by macro type from ``make check-clocks``, the
idle figures from ``make check-idle-clocks`` and ``make check-power``, and
the models' agreement with the layout from ``make check-views``. The figures
run of release 1.3 does not make these, and each such table says so.
Release 1.2's layout was release 1.1's with an ECO of 13 cells (section
`Release 1.2: stop on error`_). Outline, pins, supply straps, feed points and
abstract are the same on the layouts of releases 1.0 to 1.4. Release 2.0
keeps the outline, pins and feed points and changes the ``VSS`` straps
(section `Release 2.0: the 1 GHz speed grade`_).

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

.. list-table:: Pins by interface (figures run of release 1.3)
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

.. list-table:: Supply straps on M8 and M9 (figures run of release 1.3)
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

.. list-table:: Feed points of the IR analysis (figures run of release 1.3)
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

.. list-table:: Static drop (sign-off record of release 1.3)
   :header-rows: 1

   * - Rail
     - Drop
     - Worst point
     - Left of the block's 2.5%
   * - ``VDD``
     - 1.81% (12.7 mV)
     - ``u_accmem_b3_lo`` at (90.5, 113.7) um
     - 0.69 points
   * - ``VSS``
     - 2.24% (15.7 mV)
     - ``u_leafmem_min`` at (189.6, 115.5) um
     - 0.26 points

Release 1.1 (sign-off record of route 9) read 1.79% and 2.21% at the same
points, and release 1.2 the same to four digits (``make
check-against-release`` in release 1.2's ``make signoff``).

The cluster's drop up to the feed points adds to these. The figures rest on
estimated macro power (section `What the views leave out`_).

The abstract obstructs the whole block on every layer that the block uses,
M1 to M9, with one rectangle of 194.94 x 130.68 um a layer
(``write_abstract_lef -bloat_occupied_layers`` in ``flow/views.tcl``; views
of release 1.3). The ``VDD`` and ``VSS`` pins, the 48 M9 straps, lie inside
the M9 obstruction. The block was routed and checked without any wire of the cluster
over it, and the abstract keeps it so: a cluster router finds no track over
the block on any layer, and the cluster needs no routing blockage of its own
there. Its supply connections go to the M9 straps at the feed points above.

Clocks
------

``clk`` and ``pclk`` (10 ns) are asynchronous to each other. ``clk`` is
1.111 ns in releases 1.0 to 1.4 and in release 2.0's 900 MHz bin, and
1.000 ns in its 1 GHz bin. Both enter on the south edge. Each port drives a BUFx12 root buffer, and the trees
below reach every register with the arrivals below. Arrivals are midway between
the early and late arrival at each corner's 5% derates, as the port budgets
count them, with propagated clocks on the final database and the views'
parasitics, one corner a session.

.. list-table:: Clock arrival at the register clock pins, ps (figures run of release 1.3)
   :header-rows: 1

   * - Clock, corner
     - Registers
     - Minimum
     - Mean
     - Maximum
     - Port registers, minimum / mean / maximum
   * - ``clk`` SS
     - 7,590
     - 225.5
     - 241.3
     - 257.4
     - 228.6 / 238.1 / 257.4 (521 registers)
   * - ``clk`` TT
     - 7,590
     - 166.0
     - 176.8
     - 191.5
     - 168.1 / 176.1 / 191.5
   * - ``clk`` FF
     - 7,590
     - 130.4
     - 140.3
     - 153.8
     - 133.5 / 140.6 / 153.1
   * - ``pclk`` SS
     - 125
     - 88.9
     - 89.8
     - 91.5
     - 88.9 / 89.6 / 91.4 (79 registers)
   * - ``pclk`` TT
     - 125
     - 64.5
     - 66.0
     - 67.3
     - 64.5 / 65.7 / 67.3
   * - ``pclk`` FF
     - 125
     - 50.6
     - 52.5
     - 53.5
     - 50.6 / 52.1 / 53.4

The 7,590 ``clk`` registers are the 7,542 flops of the scan chains and the
48 spare flops. The ``clk`` port registers arrive 3.2 ps ahead of the
registers' mean at SS, 0.8 ps ahead at TT and 0.3 ps behind at FF. The flow
aims the gates of the registers that capture the stream inputs, and the trunk
registers that take a stream input, 8 ps ahead of the mean at SS
(``flow/foulard_dmm/clock.tcl``). The latest late arrival at a register is
279.6 ps for ``clk`` and 99.8 ps for ``pclk`` at SS. Sign-off's port skew
check (sign-off record of release 1.3) finds the 521 ``clk`` port registers
within 17.7 ps of their mean at SS (farthest ``u_result.end_sent``), 15.9 ps
at TT and 14.0 ps at FF, against its 55.6 ps window, and the 79 ``pclk`` port
registers within 2.1 ps.

Release 1.1 (route 9, kept by release 1.2's ECO) read a mean register arrival
of 237.7 ps at SS for ``clk``, with the port registers at 210.4 to 248.4 ps
(mean 225.4 ps, 12.3 ps ahead of the mean), and 108.8 ps for ``pclk``. The
release 1.3 layout has a tree of its own, with the spare flops among its
sinks, so the port registers now arrive 12.7 ps later on average at SS and
``pclk`` 19.0 ps earlier. The arcs of the timing views move with them (section
`Views of release 1.3`_).

The timing views carry this insertion delay inside their arcs: a
clock-to-output arc includes the arrival at its port register, 228.6 to 257.4
ps at SS for ``clk``, and the setup and hold arcs of the inputs are moved in
the same way. The port budgets of the constraints count from the mean register
arrival. The cluster's tree must therefore treat each clock pin as a sink whose
own insertion delay is the mean register arrival at the corner that the tree
is balanced at (241.3 ps for ``clk`` at SS), and deliver the edge to the pin
that much earlier than to the registers of the stream neighbours. A tree that
balances the pin as a register clock pin would clock the block 241 ps late.
That delay would come out of the neighbours' 0.4 ns and 0.55 ns shares of each
stream path, and add as much hold at the block's inputs. ``pclk`` needs no such
care, since its 4 ns budgets dwarf its 90 ps.

.. list-table:: Load of the clock pins (figures run of release 1.3, and the views of release 1.3)
   :header-rows: 1

   * - Corner
     - Timing views, ``clk`` (fF)
     - Timing views, ``pclk`` (fF)
     - ``clk`` net: pin and wire (fF)
     - ``pclk`` net: pin and wire (fF)
   * - SS
     - 3.724
     - 2.345
     - 1.162 + 2.562
     - 1.162 + 1.183
   * - TT
     - 3.814
     - 2.435
     - 1.252 + 2.562
     - 1.252 + 1.183
   * - FF
     - 3.954
     - 2.575
     - 1.392 + 2.562
     - 1.392 + 1.183

The timing views give each clock pin's load as the root buffer's input pin
and the wire from the block's pin to it. The pin figure is the top of the root
buffer's input capacitance range (0.859 to 1.162 fF at SS). The ``clk`` root
buffer (``clkbuf_0_clk``) stands 20.6 um from its pin (in x and y together),
and the wire is about two thirds of the load that the cluster's driver sees
on ``clk``. The ``pclk`` root (``clkbuf_0_pclk``) stands 10.2 um from its
pin, and its wire is about half its load. Release 1.1's roots stood 32.4 and
18.1 um from their pins, with loads of 5.219 and 3.033 fF at SS (route 9), so
the loads fell by 1.495 and 0.688 fF. The views accept up to 318 ps of
transition at ``clk`` and 319 ps at ``pclk`` (SS), about the 320 ps limit of
every other pin. The clock gates add no load at the pins: the two root buffers
are the only cells on the port nets.

Clock gates and gate depth
~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.1 gates the clock at two levels (specification, section "Clocks,
resets and gating"). Each unit has one gate on the trunk, and its bank and
stage gates sit below it. A register's gate depth is the number of gates
between it and the clock port: 0 on the trunk, 1 behind a gate on the trunk,
2 behind a bank or stage gate below a unit gate. Depth one holds the
sequencer's gates, the crossing's gates, the stream port registers behind
their transfer gates, the memory group gates and the vertex-store replicas'
gates. The figures run of release 1.3 gives no arrivals by gate depth, so the
table below is release 1.1's, from ``make check-clocks`` on route 9 (late
arrivals). The release 1.3 layout has its own tree, with 7,590 ``clk``
registers against 7,541.

.. list-table:: Registers by gate depth, ps (release 1.1: route 9, late arrivals)
   :header-rows: 1

   * - Clock, depth
     - Registers
     - SS, range
     - SS, mean against all registers
     - FF, range
     - FF, mean against all registers
   * - ``clk``, 0
     - 100
     - 250.1 to 263.2
     - -2.0
     - 145.8 to 150.6
     - -0.7
   * - ``clk``, 1
     - 1,049
     - 228.4 to 267.1
     - -7.8
     - 136.5 to 159.8
     - -3.3
   * - ``clk``, 2
     - 6,392
     - 241.9 to 274.7
     - +1.3
     - 137.4 to 159.2
     - +0.6
   * - ``pclk``, 0
     - 17
     - 117.2 to 118.7
     - +0.4
     - 68.1 to 69.8
     - +0.3
   * - ``pclk``, 1
     - 108
     - 116.6 to 118.2
     - -0.1
     - 68.2 to 69.4
     - -0.0

The tree balances the three depths against one another, so the gates' own
delay does not show as skew between them: on route 9 the ``clk`` skew is
46.3 ps at SS and 23.3 ps at FF, within 111.1 ps. The stream port registers
stay at depth one behind their transfer gates and not below a unit gate. On
route 9 ``make check-clocks`` takes 497 ``clk`` port registers (2 at depth 0,
493 at depth 1, 2 at depth 2) and finds them within 25.0 ps of their mean at
SS (farthest ``u_result.end_sent``) and 15.1 ps at FF, against 30 ps, and the
79 ``pclk`` port registers within 0.9 ps of their mean. On release 1.3's
layout the figures run finds the ``clk`` register arrivals at SS between
225.5 and 257.4 ps (a spread of 31.9 ps, midway arrivals), and sign-off finds
the port registers within 17.7 ps of their mean (section `Clocks`_).

What a top must know about the two gate levels:

* The gates are inside the block. The clock pins see only the root buffers,
  and the pin loads above do not change with the gates' state.
* The hand-off timing models include the gates: each arc runs from the clock
  pin through the tree and any gate at depth 1 or 2 to its port register. The
  models agreed with the flat layout within 0.01 ps at every port at SS and
  FF on release 1.1 (``make check-views`` on route 9; the figures run of
  release 1.3 does not make this comparison). The top needs no model of the
  gates, no clock-gating check on the block's pins and no constraint of its
  own for them.
* The gates change neither the port waveform nor the port timing: the port
  registers are clocked on every edge, in idle too (section `Idle`_).
* ``test_mode`` opens every gate through the ICG's test-enable pin, so in scan
  shift every flop sees every edge of its clock. The enable registers are scan
  flops like any other.
* The core reset opens the unit gates on the same edge as it reaches the unit
  reset copies, so every flop sees its reset on the same edge as in release
  1.0 (section `Resets`_).

Macro clocks
~~~~~~~~~~~~

The 24 macro clock pins of the 14 macros sit at gate depth one, each behind a
memory group gate or a vertex-store replica's gate. Each macro has a clock
cell of its own at its clock pins, a copy of its gate (the gate itself for
the first macro of its group), and that cell hangs on a tap buffer beside the
driver of the tree net whose arrival comes nearest 50 ps ahead of the mean
register arrival at SS (``flow/macro_clock_hang.tcl``). The early clock serves
the macros' 50 ps input hold and their read data into the accumulator loop.
The vertex-store replicas clock their macro only at their own accesses, a
write of the intake or a read of a consumer at that edge, through
``u_vstore_a.u_macro_gate``, ``u_vstore_b.u_macro_gate`` and
``u_vstore_c.u_macro_gate``. Their ``read_pending`` flops have a gate of their
own, ``u_pending_gate``.

.. list-table:: Macro clock arrival against the registers' mean, ps (figures run of release 1.3)
   :header-rows: 1

   * - Corner
     - Macro clock pins, minimum / mean / maximum
     - From the registers' mean
   * - SS
     - 178.1 / 189.1 / 205.4
     - -63.2 to -35.9
   * - TT
     - 131.0 / 140.3 / 149.2
     - -45.9 to -27.6
   * - FF
     - 103.8 / 112.5 / 123.6
     - -36.5 to -16.6

Release 1.1 (route 9) read -58.6 to -39.8 ps at SS and -34.9 to -18.9 ps at
FF. The figures run of release 1.3 does not split the pins by macro, so the
table below is release 1.1's.

On late arrivals ``make check-clocks`` on route 9 read the macro clock pins
44.4 to 64.9 ps ahead of the registers' mean at SS and 20.2 to 38.1 ps at FF,
within 111.1 ps:

.. list-table:: Macro clock pins by macro, ps ahead of the registers' mean (release 1.1: route 9, late arrivals)
   :header-rows: 1

   * - Macro
     - Clock pins
     - SS
     - FF
   * - ``fakeram_256x128`` (vertex-store replicas)
     - 3
     - 52.5 to 64.6
     - 20.2 to 36.4
   * - ``fakeram_256x64`` (triangle store)
     - 1
     - 44.4
     - 25.1
   * - ``fakeregfile_32x46`` (accumulator)
     - 16
     - 47.3 to 64.9
     - 29.6 to 38.1
   * - ``fakeregfile_64x64`` (leaf)
     - 4
     - 46.0 to 51.7
     - 21.8 to 25.8

No port path starts or ends at a macro, since every port is registered, so the
macros' advance stays inside the block's timing and the views.

Idle
----

The block is idle when no cluster is between the start of its triangle pass
and the transfer of its end record, no vertex cluster is loaded or being
loaded, and the stream skid buffers are empty (``STATUS.idle``, interface
specification, section "APB").

At the ports
~~~~~~~~~~~~

The gates of release 1.1 change no port waveform. The stream port registers
and their transfer gates stay clocked in idle, so ``vtx_ready`` and
``tri_ready`` keep their release 1.0 behaviour, and a beat offered in idle is
taken at the same edge as in release 1.0. The port's transfer itself sets the
enable register of the unit that takes the beat, and the unit takes the beat
from the skid buffer at the next edge, so no first beat is lost after idle, a
reset or a pause. Inside the core a record or update offered to a unit whose
gate is closed waits one cycle. Results can therefore leave a cycle or two
later than in release 1.0: the workload's cluster period is 1,194 cycles
against 1,192 (sign-off's bench group on the release 1.1 RTL, and again 1,194
in the sign-off record of release 1.3).

APB accesses complete in idle. The crossing's core end and the core registers
it writes are clocked in idle, so a core register access in idle completes
within 8 wait states, and ``presetn`` alone in idle leaves no stale
acknowledge for the next access. ``make bench-wake`` checks these cases at the
ports against the model (runs ``idle_start``, ``reset_first_beat``,
``vertex_pause``, ``triangle_pause``, ``error_pauses``, ``apb_idle`` and
``apb_reset_idle``), and all seven pass on the release 1.1 RTL.

Clocking in idle
~~~~~~~~~~~~~~~~

In idle the trunk of ``clk`` runs up to the unit gates and the depth-one
gates, which are closed. What stays clocked is the sequencer with its
unit-gate enable registers, the synchronizers, the reset copies, the register
crossing and the APB side. ``make check-idle-clocks`` on route 9 counted the
clock edges at every flop and macro in the idle window of the workload run
(16,920 to 21,364 ns, 4,000 ``clk`` and 444 ``pclk`` edges). The figures run
of release 1.3 does not count idle clocks, so the table is release 1.1's.
Release 1.2 adds ``stop_on_error``'s flop beside ``control_enable`` in
``u_seq``, clocked in idle (118 clocked flops in release 1.2's ``make
signoff``). Each spare flop of release 1.3 hangs on a gated clock net below a
unit gate (section `Release 1.3: spare cells`_), so it is clocked only while
that unit runs. Release 1.4 moves the one spare flop that it uses to the trunk,
so that flop is clocked in idle (section `Release 1.4: stop record`_).

.. list-table:: Flops clocked in the idle window (release 1.1: route 9)
   :header-rows: 1

   * - Unit
     - Clocked in idle
   * - ``u_seq``, with the eight unit-gate enable registers
     - 80 of 173
   * - Reset copies (top level)
     - 10 of 10
   * - ``u_rst_sync_core``, ``u_rst_sync_apb``
     - 2 of 2 each
   * - ``u_cdc``, both ends of the register crossing
     - 16 of 168
   * - ``u_apb``
     - 7 of 39
   * - Every other unit
     - none

On route 9, of the 7,666 flops 117 are clocked and 98.5% get no edge, and
none of the clocked flops lies outside the specification's list. 0 of 14
macros are clocked in the idle window: the vertex-store replicas, which
release 1.0 clocked on every edge, now clock only at their own accesses.

Idle power
~~~~~~~~~~

The figures run of release 1.3 does not measure power. ``make check-power``
on release 1.3's layout (layout spares_f, DEF sha256 4cb76060190b, run record
"Release 1.3: spare cells in the flow", section "Threshold flavours and
power") gives idle standard-cell power of 0.780 mW against 7.804 mW at full
load, 10.0%, against the specification's limit of 15% and release 1.3's
target of at most 10.5%. Release 1.1's objective of 9% stays missed and
listed. Sign-off's power on the workload is 64.28 mW at TT (sign-off record
of release 1.3), macros included as their Liberty and the statement of work's
estimates state them.

The split that follows is release 1.1's, from ``make check-power`` on route 9
(typical corner, the views' extracted wires, propagated clocks): idle
standard-cell power of 0.776 mW against 7.679 mW at full load, 10.1%. The
clock network takes 0.534 mW of the idle figure (68.8%). The trunk alone
takes 0.499 mW against the 0.41 mW that the idle budget allowed, because the
tap buffers that keep the macro and stream-input clock cells off the register
nets switch in idle. Release 1.0 (route 6) read 1.055 of 8.021 mW, 13.2%. The
macros' Liberty power, left out of these figures, is 1.808 mW in the idle
window, their leakage, against 9.072 mW in release 1.0.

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
In release 1.1 each unit-gate enable register takes the synchronized core
reset, the reset copies' own input, so a unit's gate opens on the same edge as
its reset copy asserts and the minimum lengths are those of release 1.0.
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
returns its pattern inverted. ``test_mode`` opens every clock gate, so in
shift every flop of a chain takes every edge of its clock.

.. list-table:: Scan chains of the routed netlist (figures run of release 1.3)
   :header-rows: 1

   * - Chain
     - Clock
     - Flops
     - Output against input
   * - 0
     - ``clk``
     - 502
     - not inverted
   * - 1 to 4
     - ``clk``
     - 503 each
     - inverted
   * - 5
     - ``clk``
     - 502
     - not inverted
   * - 6 to 9
     - ``clk``
     - 503 each
     - inverted
   * - 10
     - ``clk``
     - 502
     - not inverted
   * - 11 to 14
     - ``clk``
     - 503 each
     - inverted
   * - 15
     - ``pclk``
     - 125
     - inverted

The 16 chains hold 7,667 flops, 7,542 on ``clk`` and 125 on ``pclk``: release
1.1's 7,666 and the flop of ``stop_on_error``. The chains are stitched by
location after global placement and again along the clock tree's leaves, so
their lengths follow the layout and change with it. Release 1.1's chains
(route 9) were the same in number, with chains 0, 3, 7 and 11 of 502 flops.
The 48 spare flops are on no chain: their ``D``, ``SE`` and ``SI`` stay on
their group's tie net until a change uses them, and a used spare flop must be
stitched into a chain. Release 1.4 stitches one into the chain that holds
``control_enable`` (section `Release 1.4: stop record`_).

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

The list of the flow run above holds 354 cells (figures run of release 1.3).
Its rules remove 309, and the project's list takes 22 more out of the flow. The check counts the instances
of a netlist that are not on a list, allowing the named macros, and exits 0
when there is none, 1 when there is any and 2 when the netlist or list cannot
be read:

.. code-block:: text

   python3 flow/check_celllist.py build/flow/celllist/restricted.txt NETLIST \
       fakeram_256x128 fakeram_256x64 fakeregfile_32x46 fakeregfile_64x64
   make check-celllist-final

On the routed netlist of release 1.3 (figures run of release 1.3) it counts
no off-list instance among 371,027 instances (51,781 logic cells with the 768
spare cells, 14 macros, the rest fill and taps), and the netlist holds no
instance of the flow's 331 do-not-use cells either. Of the logic cells 37.4%
are LVT, 56.1% RVT and 6.5% SLVT. Release 1.1 (route 9) had 373,714
instances and 51,109 logic cells, 26.6% LVT, 61.1% RVT and 12.3% SLVT. The
leakage recovery of release 1.3 also swaps SLVT cells to LVT where slack
allows (run record "Release 1.3: spare cells in the flow").

Release 1.2: stop on error
--------------------------

Release 1.2 adds ``CONTROL.stop_on_error`` (bit 2, read-write, reset 0) as a
functional ECO on release 1.1's routed layout. With it at 1, the block clears
``CONTROL.enable`` at the edge that loads the end record of a cluster with any
flag set, so no cluster starts after it (interface specification, section
"Stop on error"). Release 1.3 has the same function in its RTL, taken from
release 1.2's patch unchanged, and ``ID`` stays 0x444D4D02. What follows for
software holds for both releases.

* Software that uses it sets ``CONTROL`` to 0x5 once. After a stop it waits for
  ``STATUS.busy`` = 0, reads ``ERRORS`` and ``CLUSTERS`` (``CLUSTERS`` counts
  the flagged cluster last), clears ``ERRORS`` (write-one-to-clear), and
  writes 0x5 to resume. ``ERRORS`` at a stop may also hold bits of discarded
  beats and dropped clusters since the last clear; the end record carries the
  stopped cluster's own flags.
* ``ID`` reads 0x444D4D02; releases 1.0 and 1.1 read 0x444D4D01, so software
  can tell whether bit 2 of ``CONTROL`` is ``stop_on_error`` or reserved.
* With ``stop_on_error`` at 0 (its reset value) the block behaves as release
  1.1: streams, records, ``STATUS`` and the cluster period are unchanged.

The hand-off views of release 1.2 (commit de92b41) were written by ``make
eco-views`` from the ECO's routed database (``build/eco/views/``) and copied
into ``views/`` by ``make update-eco-views``; sign-off's ECO configuration
held the committed copies to them. Release 1.3 has no ECO stage in its build:
``make views`` writes its views from its own routed layout, as in releases 1.0
and 1.1. Release 1.2's views against release 1.1's (commit 53006b0):

.. list-table:: Views of release 1.2 (commit de92b41) against release 1.1's
   :header-rows: 1

   * - View
     - Change
   * - Abstract (LEF)
     - None but the first comment line: the outline, pins, layers and
       obstructions are those of release 1.1.
   * - Timing models
     - Area 13,445.683 to 13,446.864 um2 (13 cells added, 4 removed). The
       setup constraint of ``apb_pwrite`` against ``pclk`` is up to 10.5 ps
       larger at SS (9.2 TT, 9.8 FF), from the gates of the new ``ID`` value
       in the APB read path; it stays far inside the 4 ns input budget.
       ``pclk``'s minimum period reads 460.5 ps at SS (436.8 before), against
       its 10 ns period. ``scan_out[11]`` moves by up to 4.1 ps, and no other
       arc by more than 0.55 ps.
   * - Netlist, parasitics, GDS, constraints
     - The ECO's routed netlist (13 cells added, 4 removed; the new flop
       follows ``control_enable`` in its scan chain, which is one flop
       longer), its extraction and its layout; the constraints of each mode
       are unchanged.

The figures of this table are release 1.2's, from comparing the committed
views of the two releases, table by table (largest change in any value of a
pin's tables). Release 1.3's views replace them (section `Views of release
1.3`_).

Views of release 1.3
--------------------

Release 1.3 is a new layout of the same function, outline, pins and macros,
with 48 groups of spare cells, a clock tree of its own and 1,027 hold cells.
Its views are written by ``make views`` from that layout and committed at
224a9be. ``python3 scripts/compare_views.py de92b41 16abcc4`` compares them
with release 1.2's committed views: the abstract line by line and by its
size, pins and obstructions, and the timing models pin by pin at each corner.
Where a table's index points changed, the new table is read at the old
points (bilinear), so that each change is taken at the same slew and load.

.. list-table:: Views of release 1.3 (commit 224a9be) against release 1.2's (commit de92b41)
   :header-rows: 1

   * - View
     - Change
   * - Abstract (LEF)
     - None but the first comment line, which names ``make views`` in place
       of ``make eco-views``: size 194.94 x 130.68 um, the 447 pins with
       their shapes, layers, directions and uses, and the 15 obstruction
       rectangles are release 1.2's.
   * - Timing models, area
     - 13,446.864 to 13,544.490 um2 (+97.626) at each corner, as sign-off's
       cell area (7,513.1 to 7,610.7 um2). The 48 spare groups take 83.3 um2
       (48 of 1.736 um2).
   * - Timing models, pin loads
     - Changes at SS, and within 0.16 fF of them at TT and FF. ``clk`` 5.219
       to 3.724 fF and ``pclk`` 3.033 to 2.345 fF (section `Clocks`_).
       ``test_mode`` 21.690 to 27.733 fF (+6.043), ``scan_en`` +0.843 fF.
       APB inputs -1.212 to +1.994 fF (largest ``apb_pwdata[11]``, 1.337 to
       3.330 fF), scan inputs -0.618 to +1.886 fF (``scan_in[13]``, 1.470 to
       3.356 fF), vertex stream inputs -0.532 to +0.312 fF, triangle stream
       inputs -0.043 to +0.068 fF, resets +0.017 to +0.040 fF, ``res_ready``
       -0.052 fF. Outputs -0.082 to +0.067 fF.
   * - Timing models, arcs
     - The setup, hold and clock-to-output arcs of every port group change,
       by up to 154 ps in one table entry (table below). No output
       transition changes by more than 6.3 ps. The early clock-to-output
       arcs (the groups with an ``sdf_cond``) change by the late arcs'
       ranges within 8 ps.
   * - Netlist, parasitics, GDS
     - The routed netlist, extraction and layout of the new layout (768
       spare cells, 1,027 hold cells against 1,098, the chains of section
       `Test`_).
   * - Constraints of each mode and of the models
     - Written from the same files under ``constraints/``; the reference
       registers of the port budgets are chosen in the routed netlist, so
       their names may differ from release 1.2's.

The arc changes by port group, from ``scripts/compare_views.py``. Each pin
gives its largest change in any entry of the arc's tables (positive: a
larger setup or hold requirement at the pin, or a later output). The range
is over the group's pins, with their median in parentheses. The last column
gives the group's bounding value at SS in the entry of ideal edges and least
load (largest setup, hold or clock-to-output), release 1.2 to 1.3.

.. list-table:: Arc changes of release 1.3's timing models against release 1.2's, ps
   :header-rows: 1

   * - Port group, arc (pins)
     - SS
     - TT
     - FF
     - Bound at SS, 1.2 to 1.3
   * - Vertex stream inputs, setup (116 timed)
     - -81.7 to +10.9 (-24.5)
     - -53.8 to +6.9 (-16.5)
     - -37.6 to +7.9 (-11.2)
     - 243.4 to 233.9
   * - Vertex stream inputs, hold
     - -4.0 to +45.2 (+23.9)
     - -2.7 to +28.7 (+14.9)
     - -3.0 to +19.4 (+9.4)
     - 144.3 to 162.7
   * - Triangle stream inputs, setup (65)
     - -86.0 to +29.4 (-45.4)
     - -58.5 to +22.2 (-33.4)
     - -44.8 to +17.8 (-27.2)
     - 201.0 to 227.1
   * - Triangle stream inputs, hold
     - -11.8 to +28.4 (+13.2)
     - -2.8 to +21.5 (+11.2)
     - +2.4 to +18.8 (+9.9)
     - 161.8 to 160.3
   * - ``res_ready``, setup
     - -82.4
     - -56.5
     - -41.9
     - 117.0 to 35.7
   * - ``res_ready``, hold
     - +25.1
     - +19.7
     - +12.6
     - 122.8 to 143.9
   * - ``vtx_ready``, clock to output
     - +9.9
     - +5.9
     - +3.7
     - 371.3 to 380.5
   * - ``tri_ready``, clock to output
     - -52.6
     - -33.9
     - -21.3
     - 464.9 to 412.4
   * - Result stream outputs, clock to output (129)
     - -5.3 to +64.6 (+22.5)
     - +1.2 to +45.3 (+18.2)
     - +4.6 to +33.7 (+15.6)
     - 413.0 to 451.5
   * - APB inputs, setup against ``pclk`` (44 timed)
     - -8.2 to +36.9 (+22.4)
     - +2.1 to +31.6 (+18.6)
     - +3.9 to +26.1 (+14.3)
     - 384.2 to 404.2
   * - APB inputs, hold against ``pclk``
     - -38.2 to -3.5 (-22.5)
     - -29.7 to -5.1 (-16.1)
     - -23.6 to -6.4 (-12.9)
     - 41.6 to 26.2
   * - APB outputs, clock to output (34)
     - -31.5 to +32.8 (-3.5)
     - -21.7 to +18.5 (-3.0)
     - -16.1 to +11.1 (-3.7)
     - 231.2 to 263.2
   * - Scan inputs of ``clk``, setup (15)
     - -37.3 to +33.4 (-20.6)
     - -28.9 to +20.0 (-12.4)
     - -23.1 to +13.6 (-8.2)
     - -35.1 to -32.8
   * - Scan inputs of ``clk``, hold
     - -30.9 to +36.0 (+17.8)
     - -20.3 to +25.9 (+11.3)
     - -13.6 to +21.2 (+6.7)
     - 159.1 to 169.8
   * - ``scan_in[15]`` (``pclk``), setup and hold
     - -9.0 and -12.9
     - +8.5 and -9.6
     - +8.4 and -10.4
     - 16.9 to 20.0 and 40.5 to 29.1
   * - Scan outputs of ``clk``, clock to output (15)
     - -154.0 to +93.0 (+14.1)
     - -100.1 to +65.0 (+11.6)
     - -70.2 to +48.1 (+7.4)
     - 551.7 to 575.1
   * - ``scan_out[15]`` (``pclk``), clock to output
     - +31.1
     - +18.7
     - +11.5
     - 232.7 to 263.8
   * - ``rst_n`` and ``presetn``, setup
     - -4.4 and +25.4
     - -4.0 and +18.6
     - -3.9 and +13.9
     - -148.6 to -152.6 and -40.2 to -15.7
   * - ``clk``, insertion (clock tree path arcs, late and early)
     - +14.1 and +2.5
     - +10.8 and +3.0
     - +7.7 and +2.6
     - 261.1 to 275.1 (late)
   * - ``pclk``, insertion (late and early)
     - -22.1 and -23.1
     - -14.9 and -16.0
     - -10.8 and -13.0
     - not taken
   * - ``pclk``, minimum period
     - +42.7
     - +25.0
     - +16.3
     - 461.9 to 504.6

The changes follow the new clock tree and the new placement of the port
registers and their buffers. The ``clk`` port registers are clocked 12.7 ps
later on average at SS than in release 1.2, so at their medians the input
hold requirements and the clock-to-output delays rise (by 13 to 24 ps at SS)
and the stream input setup requirements fall, while single pins move with
their own wires. ``pclk`` arrives 19 ps earlier, so the APB hold
requirements fall and the setup requirements rise. ``scan_out[11]`` moves
most (-154.0 ps at SS in one entry); the chains are stitched anew in each
layout (section `Test`_), and scan outputs have no meaning in functional use.
Every port keeps its budget: sign-off's output setup at SS is +292.0 ps
(``res_valid``) and its output hold at FF +40.8 ps (``apb_prdata[12]``), in
the sign-off record of release 1.3. The ``clk`` minimum period of the models
changes by at most 1.2 ps, and ``clk`` and ``pclk`` pulse width arcs by at
most 1.6 and 13.3 ps.

Release 1.3: spare cells
------------------------

Release 1.3 holds 48 groups of spare cells, so that a later functional change
can be made in the metal layers alone, with the base layers of the block
unchanged. The spares change nothing at the ports: outline, pins, supply
straps and feed points are those of release 1.2. The specification gives the
rules (section "Spare cells (release 1.3)"). A metal-only change can use the
following.

.. list-table::
   :header-rows: 1

   * - Item
     - Names
     - State as delivered
   * - Groups
     - ``r<R>_c<C>`` on a grid of 21.42 um (row R from the south, column C
       from the west), ``b<R>_c<C>`` in the south band where the control
       logic lies
     - 48 groups; every standard cell lies within 20 um of a group's centre
   * - Gates
     - ``spare_<group>_<cell>``: ``inv2_1``, ``inv2_2`` (INVx2),
       ``buf4_1`` (BUFx4), ``nand2_1``, ``nand2_2`` (NAND2x1), ``nor2_1``,
       ``nor2_2`` (NOR2x1), ``and2_1`` (AND2x2), ``or2_1`` (OR2x2),
       ``xor2_1`` (XOR2x1), ``aoi21_1`` (AOI21x1), ``oai21_1`` (OAI21x1),
       ``ao22_1`` (AO22x1), all LVT
     - every input on the group's tie net, every output open
   * - Tie net
     - ``spare_<group>_tie_low``, driven by ``spare_<group>_tielo_1`` (TIELOx1)
     - holds every gate input and the flop's ``D``, ``SE`` and ``SI`` at 0;
       a change cuts the inputs of each cell it uses from it
   * - Constant 1
     - output ``H`` of ``spare_<group>_tiehi_1`` (TIEHIx1)
     - open
   * - Flop
     - ``spare_<group>_sdfh_1`` (SDFHx1, the design's scan flop)
     - ``CLK`` on the nearest gated clock net below a unit gate, so it is
       clocked only while that unit runs; ``QN`` open
   * - Clock of the flop
     - the net that the release's layout connects, given by group below
     - kept by a change whose function runs with that unit, so the clock
       tree's sinks do not change; a used flop must also be stitched into a
       scan chain

Every spare cell, the flop included, and each tie net carry ``dont_touch``
in the routed database; a change clears the mark on what it uses. No cell
of a group may be moved, resized or removed by a metal-only change, and a
function that no group holds needs a change of every layer.

The groups' places and the clock net of each spare flop, as ``make
integration-figures`` writes them (``build/flow/integration/spare_table.rst``)
from release 1.3's layout (final DEF sha256 4cb76060190b): the floorplan's
spare list and the place stage's spare clock lines. The clock tree inserts
buffers below these nets; the flop's final driver is a tree buffer on the same
branch.

.. list-table:: Spare groups of release 1.3's layout (written by scripts/spare_table.py)
   :header-rows: 1

   * - Group
     - Centre x, y (um)
     - Run x (um)
     - Cells
     - Flop clock net
     - Unit gate above it
   * - ``r0_c0``
     - 11.80, 11.74
     - 8.586 to 15.012
     - 16
     - ``u_intake._0816_``
     - ``u_intake.u_unit_gate``
   * - ``r0_c1``
     - 33.24, 11.74
     - 30.024 to 36.450
     - 16
     - ``u_intake._0814_``
     - ``u_intake.u_unit_gate``
   * - ``r0_c3``
     - 76.06, 11.74
     - 72.846 to 79.272
     - 16
     - ``u_accum.g_bank[1].u_queue._0074_``
     - ``u_unit_gate_accum``
   * - ``r0_c8``
     - 183.14, 11.74
     - 179.928 to 186.354
     - 16
     - ``u_spass.g_lane[0].u_lane._00741_``
     - ``u_unit_gate_spass``
   * - ``r1_c0``
     - 11.80, 33.07
     - 8.586 to 15.012
     - 16
     - ``u_intake._0815_``
     - ``u_intake.u_unit_gate``
   * - ``r1_c1``
     - 33.24, 33.07
     - 30.024 to 36.450
     - 16
     - ``u_intake._0813_``
     - ``u_intake.u_unit_gate``
   * - ``r1_c2``
     - 54.62, 33.07
     - 51.408 to 57.834
     - 16
     - ``u_fnorm._01161_``
     - ``u_unit_gate_fnorm``
   * - ``r1_c3``
     - 76.06, 33.34
     - 72.846 to 79.272
     - 16
     - ``u_accum.g_bank[2].u_bank._0336_``
     - ``u_unit_gate_accum``
   * - ``r1_c4``
     - 97.50, 33.07
     - 94.284 to 100.710
     - 16
     - ``u_accum.g_bank[0].u_bank._0334_``
     - ``u_unit_gate_accum``
   * - ``r1_c5``
     - 118.88, 33.07
     - 115.668 to 122.094
     - 16
     - ``u_accum.g_bank[0].u_bank._0334_``
     - ``u_unit_gate_accum``
   * - ``r1_c6``
     - 140.32, 33.07
     - 137.106 to 143.532
     - 16
     - ``u_dir._00835_``
     - ``u_unit_gate_dir``
   * - ``r1_c8``
     - 183.14, 33.07
     - 179.928 to 186.354
     - 16
     - ``u_result._0261_``
     - ``u_result.u_unit_gate``
   * - ``r2_c1``
     - 27.62, 54.67
     - 24.408 to 30.834
     - 16
     - ``u_fnorm._01161_``
     - ``u_unit_gate_fnorm``
   * - ``r2_c3``
     - 77.68, 54.67
     - 74.466 to 80.892
     - 16
     - ``u_spass.g_lane[0].u_lane._00737_``
     - ``u_unit_gate_spass``
   * - ``r2_c4``
     - 101.76, 54.67
     - 98.550 to 104.976
     - 16
     - ``u_accum.g_bank[1].u_bank._0334_``
     - ``u_unit_gate_accum``
   * - ``r2_c5``
     - 117.31, 54.67
     - 114.102 to 120.528
     - 16
     - ``u_accum.g_bank[1].u_bank._0334_``
     - ``u_unit_gate_accum``
   * - ``r2_c6``
     - 140.32, 54.67
     - 137.106 to 143.532
     - 16
     - ``u_dir._00838_``
     - ``u_unit_gate_dir``
   * - ``r2_c7``
     - 161.92, 54.67
     - 158.706 to 165.132
     - 16
     - ``u_spass.g_lane[0].u_lane._00741_``
     - ``u_unit_gate_spass``
   * - ``r2_c8``
     - 183.14, 54.67
     - 179.928 to 186.354
     - 16
     - ``u_leaf._0616_``
     - ``u_unit_gate_leaf``
   * - ``r3_c1``
     - 27.62, 76.01
     - 24.408 to 30.834
     - 16
     - ``u_fnorm._01160_``
     - ``u_unit_gate_fnorm``
   * - ``r3_c3``
     - 77.68, 76.01
     - 74.466 to 80.892
     - 16
     - ``u_fnorm._01158_``
     - ``u_unit_gate_fnorm``
   * - ``r3_c4``
     - 101.76, 76.01
     - 98.550 to 104.976
     - 16
     - ``u_accum.g_bank[1].u_bank._0335_``
     - ``u_unit_gate_accum``
   * - ``r3_c5``
     - 117.31, 76.01
     - 114.102 to 120.528
     - 16
     - ``u_accum.g_bank[2].u_bank._0334_``
     - ``u_unit_gate_accum``
   * - ``r3_c6``
     - 140.32, 76.01
     - 137.106 to 143.532
     - 16
     - ``u_accum.g_bank[2].u_bank._0334_``
     - ``u_unit_gate_accum``
   * - ``r3_c7``
     - 161.76, 76.01
     - 158.544 to 164.970
     - 16
     - ``u_spass.g_lane[0].u_lane._00737_``
     - ``u_unit_gate_spass``
   * - ``r3_c8``
     - 183.14, 70.88
     - 179.928 to 186.354
     - 16
     - ``u_leaf._0615_``
     - ``u_unit_gate_leaf``
   * - ``r4_c1``
     - 27.62, 97.34
     - 24.408 to 30.834
     - 16
     - ``u_intake._0813_``
     - ``u_intake.u_unit_gate``
   * - ``r4_c3``
     - 77.68, 97.34
     - 74.466 to 80.892
     - 16
     - ``u_fnorm._01158_``
     - ``u_unit_gate_fnorm``
   * - ``r4_c4``
     - 97.50, 97.61
     - 94.284 to 100.710
     - 16
     - ``u_accum.u_slots._0691_``
     - ``u_unit_gate_accum``
   * - ``r4_c5``
     - 118.88, 97.34
     - 115.668 to 122.094
     - 16
     - ``u_accum.u_slots._0694_``
     - ``u_unit_gate_accum``
   * - ``r4_c6``
     - 140.32, 97.34
     - 137.106 to 143.532
     - 16
     - ``u_accum.u_slots._0695_``
     - ``u_unit_gate_accum``
   * - ``r4_c7``
     - 161.76, 97.34
     - 158.544 to 164.970
     - 16
     - ``u_spass.g_lane[0].u_lane._00737_``
     - ``u_unit_gate_spass``
   * - ``r4_c8``
     - 177.20, 97.34
     - 173.988 to 180.414
     - 16
     - ``u_leaf._0613_``
     - ``u_unit_gate_leaf``
   * - ``r5_c1``
     - 27.62, 118.94
     - 24.408 to 30.834
     - 16
     - ``u_fnorm._01159_``
     - ``u_unit_gate_fnorm``
   * - ``r5_c3``
     - 77.68, 118.94
     - 74.466 to 80.892
     - 16
     - ``u_fnorm._01158_``
     - ``u_unit_gate_fnorm``
   * - ``r5_c4``
     - 101.76, 118.94
     - 98.550 to 104.976
     - 16
     - ``u_accum.g_bank[3].u_bank._0334_``
     - ``u_unit_gate_accum``
   * - ``r5_c5``
     - 117.31, 118.94
     - 114.102 to 120.528
     - 16
     - ``u_accum.g_bank[3].u_bank._0334_``
     - ``u_unit_gate_accum``
   * - ``r5_c6``
     - 140.32, 118.94
     - 137.106 to 143.532
     - 16
     - ``u_accum.g_bank[3].u_bank._0334_``
     - ``u_unit_gate_accum``
   * - ``r5_c7``
     - 161.92, 118.94
     - 158.706 to 165.132
     - 16
     - ``u_leaf._0619_``
     - ``u_unit_gate_leaf``
   * - ``r5_c8``
     - 177.20, 118.94
     - 173.988 to 180.414
     - 16
     - ``u_leaf._0615_``
     - ``u_unit_gate_leaf``
   * - ``b0_c0``
     - 56.51, 13.63
     - 53.298 to 59.724
     - 16
     - ``u_fnorm._01157_``
     - ``u_unit_gate_fnorm``
   * - ``b0_c1``
     - 89.50, 6.62
     - 86.292 to 92.718
     - 16
     - ``u_dir._00829_``
     - ``u_unit_gate_dir``
   * - ``b0_c2``
     - 117.31, 13.63
     - 114.102 to 120.528
     - 16
     - ``u_dir._00833_``
     - ``u_unit_gate_dir``
   * - ``b0_c3``
     - 144.31, 13.63
     - 141.102 to 147.528
     - 16
     - ``u_dir._00834_``
     - ``u_unit_gate_dir``
   * - ``b1_c0``
     - 56.51, 41.17
     - 53.298 to 59.724
     - 16
     - ``u_spass.g_lane[0].u_lane._00737_``
     - ``u_unit_gate_spass``
   * - ``b1_c1``
     - 89.50, 38.74
     - 86.292 to 92.718
     - 16
     - ``u_dir._00830_``
     - ``u_unit_gate_dir``
   * - ``b1_c2``
     - 122.50, 38.74
     - 119.286 to 125.712
     - 16
     - ``u_dir._00842_``
     - ``u_unit_gate_dir``
   * - ``b1_c3``
     - 155.38, 45.49
     - 152.172 to 158.598
     - 16
     - ``u_dir._00836_``
     - ``u_unit_gate_dir``

Release 1.4: stop record
------------------------

Release 1.4 is a metal-only ECO on release 1.3's routed layout (final DEF
sha256 4cb76060190b). Outline, pins, supply straps, feed points, macros, the
placement of every cell and the fill are release 1.3's. Only wires and vias
change, and some spare cells are put to use. The specification gives the
rules (section "Stop record (release 1.4)").

For software
~~~~~~~~~~~~

* ``ERRORS`` bit 9 ``stopped`` is set at a stop on error, cleared by a write
  of 1 and by the core reset, and kept by ``presetn`` alone (interface
  specification, section "Stop record"). The resume clears ``ERRORS`` with
  0x3FF.
* A driver written for releases 1.2 and 1.3 that clears with 0x1FF leaves bit
  9 set, so ``ERRORS`` reads 0x200 after its resume.
* ``ID`` reads 0x444D4D03, so a driver can tell release 1.4 from 1.2 and 1.3
  (0x444D4D02).
* ``CONTROL``, ``STATUS``, ``CLUSTERS``, the streams, the records and the
  cluster period are unchanged.

Spares used and left
~~~~~~~~~~~~~~~~~~~~

The change uses nine spare cells, all in the south band beside ``u_seq``:
seven in group ``b0_c2``, the AND2 of ``b0_c1`` and the OR2 of ``b0_c3``. The
figures run of release 1.4 (``make eco-integration-figures``) finds them in
the ECO netlist as the spares with a pin off their group's tie net, and holds
them to the ECO stage's list of used spares. Each gate lies within 24.8 um of
the other pins on its nets and the flop's clock pin 0.16 um from the wiring
of the trunk net (run record "Release 1.4: the stop record as a metal-only
ECO").

.. list-table:: Spare cells in use (figures run of release 1.4, written by scripts/spare_table.py)
   :header-rows: 1

   * - Spare cell
     - Master
     - Place x, y (um)
     - Cell of the change
     - Pins off the tie net
   * - ``spare_b0_c1_and2_1``
     - AND2x2
     - 88.722, 6.480
     - ``eco_8``
     - A ``_0002_``, B ``eco_net_8``, Y ``eco_net_9``
   * - ``spare_b0_c2_and2_1``
     - AND2x2
     - 116.532, 13.500
     - ``eco_5``
     - A ``eco_net_5``, B ``u_seq._0238_``, Y ``eco_net_6``
   * - ``spare_b0_c2_inv2_1``
     - INVx2
     - 114.426, 13.500
     - ``eco_4``
     - A ``u_cdc._0074_``, Y ``eco_net_5``
   * - ``spare_b0_c2_inv2_2``
     - INVx2
     - 114.642, 13.500
     - ``eco_6``
     - A ``u_seq._0426_``, Y ``eco_net_7``
   * - ``spare_b0_c2_nor2_2``
     - NOR2x1
     - 116.208, 13.500
     - ``eco_2``
     - A ``eco_net_1``, B ``u_seq._0213_``, Y ``eco_net_3``
   * - ``spare_b0_c2_oai21_1``
     - OAI21x1
     - 118.260, 13.500
     - ``eco_7``
     - A1 ``eco_net_1``, A2 ``eco_net_6``, B ``eco_net_7``, Y ``eco_net_8``
   * - ``spare_b0_c2_or2_1``
     - OR2x2
     - 116.856, 13.500
     - ``eco_1``
     - A ``u_apb._064_``, B ``u_apb._066_``, Y ``eco_net_2``
   * - ``spare_b0_c2_sdfh_1``
     - SDFHx1
     - 119.178, 13.500
     - ``u_seq.stopped$_SDFF_PP0_``
     - D ``eco_net_9``, QN ``eco_net_1``, SE ``net1732``, SI ``u_seq._0071_``
   * - ``spare_b0_c3_or2_1``
     - OR2x2
     - 143.856, 13.500
     - ``eco_3``
     - A ``_0145_``, B ``eco_net_3``, Y ``eco_net_4``

The flop keeps its spare name in the netlist, the GDS and the views, so a
top that looks for ``u_seq.stopped`` finds ``spare_b0_c2_sdfh_1``. The other
759 spare cells are free, 47 of them flops:

.. list-table:: Free spare cells by function (figures run of release 1.4)
   :header-rows: 1

   * - Master
     - In the groups
     - In use
     - Free
   * - INVx2
     - 96
     - 2
     - 94
   * - BUFx4
     - 48
     - 0
     - 48
   * - NAND2x1
     - 96
     - 0
     - 96
   * - NOR2x1
     - 96
     - 1
     - 95
   * - AND2x2
     - 48
     - 2
     - 46
   * - OR2x2
     - 48
     - 2
     - 46
   * - XOR2x1
     - 48
     - 0
     - 48
   * - AOI21x1
     - 48
     - 0
     - 48
   * - OAI21x1
     - 48
     - 1
     - 47
   * - AO22x1
     - 48
     - 0
     - 48
   * - SDFHx1
     - 48
     - 1
     - 47
   * - TIELOx1, TIEHIx1
     - 48 each
     - 0
     - 48 each
   * - Every spare
     - 768
     - 9
     - 759

Group ``b0_c2`` has 9 of its 16 cells left (both NAND2, one NOR2, the BUFx4,
the XOR2, AOI21 and AO22, and its two tie cells), and ``b0_c1`` and ``b0_c3`` have 15
each. Every other group is whole. The generated table of all 48 groups, with
the free cells of each, is ``build/eco/integration/spare_table.rst``. The
groups' places and the clock nets of the free spare flops are those of the
table in section `Release 1.3: spare cells`_, and a later metal-only change
takes its cells from the free spares. The spare check of the ECO layout
(``make check-spares`` with the used spares named) passed in the
clean-checkout ``make signoff`` of e16ff05: 9 spares used as listed, and 759
free and unchanged from release 1.3 (project checks, section "Results of
release 1.4").

Moved clock pin
~~~~~~~~~~~~~~~

The used spare flop holds ``stopped``, which must clear in idle, while every
spare flop was delivered on a gated net below a unit gate. Its ``CLK`` is
therefore cut from its unit net and joined, by wiring alone, to the ungated
trunk net that clocks ``u_seq.errors`` and ``u_seq.control_enable``. No clock
cell changes. Arrivals below are midway between early and late at each
corner's derates, as in section `Clocks`_, from the figures run of release
1.4 on the ECO database with the views' parasitics. Wire lengths come from
the ECO run's layout comparison (``build/eco/final/layout_diff.txt``).

.. list-table:: Clock of the used flop
   :header-rows: 1

   * - Item
     - Release 1.4
   * - Used flop
     - ``spare_b0_c2_sdfh_1`` (holds ``u_seq.stopped``)
   * - Unit net that it leaves
     - ``clknet_leaf_2_u_dir__00833_``, below ``u_unit_gate_dir``, with 12
       ``u_dir`` registers left on it
   * - Trunk net that it joins
     - ``clknet_leaf_32_clk``, with ``u_seq.control_enable``,
       ``u_seq.control_stop_on_error`` and ``u_seq.errors[1]`` to
       ``errors[7]``. Its drivers back to ``clk`` are six buffers
       (``clkbuf_leaf_32_clk``, ``clkbuf_4_2__f_clk``, ``clkbuf_3_8_0_clk``,
       ``clkbuf_1_1_0_clk``, ``clkbuf_leaf_2_clk``, ``clkbuf_0_clk``) and
       no clock gate.
   * - Clock wire
     - A branch of 0.186 um on M4 with its vias down to the pin:
       ``clknet_leaf_32_clk`` 22.959 to 23.145 um, and
       ``clknet_leaf_2_u_dir__00833_`` 24.930 to 24.903 um. The trunk net
       carries 3.295 fF of wire in the views' extraction.
   * - Arrival at SS: used flop, the 9 other sinks of the trunk net
       (``control_enable``)
     - 240.8 ps, 240.5 to 241.2 ps (240.6 ps)
   * - Arrival at TT: the same
     - 176.2 ps, 175.9 to 176.6 ps (176.0 ps)
   * - Arrival at FF: the same
     - 139.0 ps, 138.7 to 139.4 ps (138.8 ps)

The flop thus arrives within 0.4 ps of the registers beside it at every
corner, and 0.5 to 1.3 ps ahead of the mean ``clk`` register arrival. The
``u_dir`` registers of the net that it left arrive at 238.1, 172.8 and
136.2 ps. The flop is clocked in idle like the registers beside it, so the
block has one more flop clocked in idle than release 1.3's 118 (``make
check-idle-clocks`` on the ECO layout: 119 flops, the used flop among them),
and the gating check counts it as ungated (``make check-gating``: 98.5% of
7,715 flops gated, 102 ungated on ``clk``). Both figures come from the
clean-checkout ``make signoff`` of e16ff05 (project checks, section "Results
of release 1.4").

Longer chain
~~~~~~~~~~~~

The used flop is stitched by wiring into chain 9, the ``clk`` chain that
holds ``control_enable``, at the hop from ``u_seq.errors[5]`` to
``u_seq.errors[7]``. Both flops hang on the trunk net that the used flop
joins. The flop adds one inversion, since every flop of the kit's scan
library drives its chain from its inverted output, so the chain's output now
follows its input. The other 15 chains and their clocks stay as they are.

.. list-table:: Chain of the used flop (figures runs of releases 1.3 and 1.4)
   :header-rows: 1

   * - Item
     - Release 1.3
     - Release 1.4
   * - Chain
     - 9 (``scan_in[9]`` to ``scan_out[9]``), ``clk``
     - 9, ``clk``
   * - Flops in the chain
     - 503
     - 504
   * - Output against input
     - inverted
     - not inverted
   * - Flops in the 16 chains
     - 7,667
     - 7,668

The scan flush through every chain of the ECO netlist (``make check-scan``)
passed on 16 of 16 chains over 568 shifts in the clean-checkout ``make
signoff`` of e16ff05.

Pins, loads and clock insertion
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The figures run of release 1.4 reads the outline, the pins by interface,
the supply straps, the feed points and the abstract's obstructions exactly as
the figures run of release 1.3 read them (sections `Outline and pins`_ and
`Power`_), and finds no instance off the restricted list or of the flow's
do-not-use cells among the 371,027 of the ECO netlist. The clock arrivals at
the register clock pins, the port registers and the macro clock pins are
release 1.3's to 0.1 ps at SS, TT and FF (section `Clocks`_), since the move
of one sink changes no clock cell. The wire of the ``clk`` port net reads
2.563 fF against 2.562 fF. Its wiring is not among the nets that the change
routed, so the difference is the extraction's.

.. list-table:: Load of the clock pins in the timing views, fF (views of release 1.4)
   :header-rows: 1

   * - Corner
     - ``clk``, release 1.3
     - ``clk``, release 1.4
     - ``pclk``, both releases
   * - SS
     - 3.7242
     - 3.7248
     - 2.345
   * - TT
     - 3.8144
     - 3.8150
     - 2.435
   * - FF
     - 3.9542
     - 3.9548
     - 2.575

Views of release 1.4
~~~~~~~~~~~~~~~~~~~~

The views of release 1.4 were written by ``make eco-views`` from the ECO
layout and replaced release 1.3's in ``views/`` (commit 7b81e6d). ``python3
scripts/compare_views.py 16abcc4 build/eco/views`` compared them with release
1.3's committed views as in section `Views of release 1.3`_. The committed
abstract and timing models equalled those of ``build/eco/views`` byte for
byte.

.. list-table:: Views of release 1.4 against release 1.3's (commit 16abcc4)
   :header-rows: 1

   * - View
     - Change
   * - Abstract (LEF)
     - The first comment line names ``make eco-views``, and the ``VDD`` and
       ``VSS`` pins come first in place of last. The size, the 447 pins with
       their shapes, layers, directions and uses, and the 15 obstruction
       rectangles are release 1.3's, and every pin's text is unchanged.
   * - Timing models, area
     - 13,544.490 um2 at each corner, unchanged, since the change uses
       spare cells that release 1.3 already counts.
   * - Timing models, pin loads
     - ``clk`` +0.0006 fF at each corner (table above). Every other pin
       unchanged to 0.0001 fF.
   * - Timing models, arcs
     - The setup arc of ``apb_pwrite`` against ``pclk`` (falling data) is
       up to 6.89 ps larger at SS. At TT and FF it moves by 0.02 ps or less,
       and the hold arc of ``apb_pwrite`` at FF by -0.26 ps. No other arc
       moves by more than 0.13 ps at any corner (table below).
   * - Netlist, parasitics, GDS
     - The ECO's routed netlist, extraction and layout, with the used spares
       connected and the chain of section `Longer chain`_.
   * - Constraints of each mode
     - ``foulard_dmm_func.sdc`` and ``foulard_dmm_shift.sdc`` are release
       1.3's, line for line.
   * - Constraints of the timing models
     - The reference register of the port budgets in
       ``foulard_dmm_models.sdc`` (the register whose clock arrival the
       budgets count from, chosen in the routed netlist) is
       ``u_fnorm.update_exponent[2]`` in place of
       ``u_fnorm.update_index1[0]``, in 712 lines. The budgets are unchanged.

The ``ID`` term was expected to move the ``apb_pwrite`` setup arc by about
10 ps at SS, as release 1.2's change did (10.5 ps at SS, 9.2 ps at TT, 9.8 ps
at FF). Release 1.4 moves it by 6.89 ps at SS alone: the falling-data arc
grows from 206.84 to 213.73 ps in the entry of ideal edges and by 6.3 to 6.9
ps over the rest of its table, 3.3% of its value, which is beyond the 1% of
the rebuilt items (design review table, row M1). In the ECO netlist the only
used spare in the fan-out cone of ``apb_pwrite`` is ``eco_1``, the OR2 of
``ID`` bit 0 in front of the ``apb_prdata[0]`` register. Why the arc moves
at SS only was not traced. The bound of the whole APB input group stays at
404.2 ps, set by another pin, against the 4 ns budget.

.. list-table:: Arc changes of release 1.4's timing models against release 1.3's, ps (largest change per pin, range over the group)
   :header-rows: 1

   * - Port group, arc
     - SS
     - TT
     - FF
   * - APB inputs, setup against ``pclk`` (44 timed)
     - -0.01 to +6.89 (``apb_pwrite``)
     - -0.01 to +0.02
     - -0.01 to +0.02
   * - APB inputs, hold against ``pclk``
     - +0.01
     - +0.01
     - -0.26 (``apb_pwrite``) to +0.01
   * - APB outputs, clock to output (34)
     - 0.00 to +0.13 (``apb_prdata[30]``)
     - 0.00 to +0.08
     - 0.00 to +0.06
   * - Scan inputs of ``clk``, setup and hold (15)
     - -0.08 to +0.09 (``scan_in[11]``)
     - -0.06 to +0.06
     - -0.04 to +0.04
   * - Scan outputs of ``clk``, clock to output (15)
     - 0.00 to +0.06 (``scan_out[9]``)
     - 0.00 to +0.04
     - 0.00 to +0.03
   * - ``clk`` and ``pclk``, minimum period
     - +0.06 and +0.02
     - 0.00 and +0.01
     - 0.00 and +0.01
   * - Vertex and triangle streams, ``res_ready``, results, ready outputs,
       resets, ``scan_in[15]``, ``scan_out[15]``, clock insertion and pulse
       width
     - -0.02 to +0.01
     - -0.02 to +0.01
     - -0.01 to +0.01

Release 2.0: the 1 GHz speed grade
----------------------------------

Release 2.0 is a faster speed grade of release 1.4. Function, registers,
ports, pins, pin order, outline and macro places are release 1.4's, so the
block drops into the cluster floorplan where release 1.4 sits. It is a new
layout, with a placement, a clock tree and routing of its own, built from
RTL that holds release 1.4's change. The 48 spare groups stand where release
1.3 placed them, and all 768 spares are free. The specification gives the
plan (section "1 GHz speed grade (release 2.0)").

The figures below are those of the final layout of run ``route_2_0_d``
(run record "Release 2.0: timing at 1.000 ns"): the figures run of release
2.0 (``make integration-figures``), the views written by ``make views``, and
the whole sign-off runs of ``signoff/foulard_dmm_1ghz.toml`` (1 GHz sign-off)
and ``signoff/foulard_dmm.toml`` (900 MHz sign-off) on that layout. Release
2.2 lays the same design out again from the mended RTL, and its figures are
in section `Release 2.2: mended RTL`_.

Bins
~~~~

One layout serves two bins, which differ only in the period that the cluster
gives ``clk``.

.. list-table::
   :header-rows: 1

   * - Bin
     - ``clk`` period
     - Sign-off configuration
     - Full cluster at one lane
   * - 1 GHz
     - 1.000 ns
     - ``signoff/foulard_dmm_1ghz.toml``
     - at most 1,207 cycles, 1.21 us
   * - 900 MHz
     - 1.111 ns
     - ``signoff/foulard_dmm.toml``
     - at most 1,207 cycles, 1.34 us

The port budgets are in ns and the same in both bins (0.4 ns on the vertex
and triangle streams, 0.55 ns on the results, 4.0 ns on APB, 4.0 ns on every
port in ``shift``), as are ``pclk`` and the ``shift`` clocks. The
constraints of the views are written at 1.000 ns. A cluster that uses the
900 MHz bin times the block with ``clk`` at 1.111 ns and every other
constraint unchanged. The workload takes 1,194 cycles a cluster in both
sign-off runs, 1.194 us at 1.000 ns and 1.33 us at 1.111 ns. ``ID`` reads
0x444D4D03 in both bins, as in release 1.4, so a driver for release 1.4 runs
unchanged and the bin is known from the clock that the cluster supplies, not
from a register.

Clock arrivals
~~~~~~~~~~~~~~

Release 2.0's clock tree is its own, so the arrivals at the register clock
pins, at the port registers and at the macro clock pins differ from those of
section `Clocks`_. They are taken as in that section, midway between the
early and late arrival at each corner's derates, with propagated clocks on
the final database and the views' parasitics.

.. list-table:: Clock arrival at SS, ps (figures run of release 2.0)
   :header-rows: 1

   * - Clock, pins
     - Count
     - Minimum
     - Mean
     - Maximum
     - Against the registers' mean
   * - ``clk``, registers
     - 7,591
     - 243.5
     - 252.8
     - 264.7
     - 
   * - ``clk``, port registers
     - 520
     - 244.9
     - 248.9
     - 260.7
     - -3.8 (mean)
   * - ``clk``, macro clock pins
     - 24
     - 194.1
     - 211.0
     - 220.9
     - -58.6 to -31.8
   * - ``pclk``, registers
     - 125
     - 126.5
     - 127.6
     - 129.9
     - 
   * - ``pclk``, port registers
     - 81
     - 126.8
     - 127.6
     - 129.9
     - +0.1 (mean)

.. list-table:: Clock arrival at FF, ps (figures run of release 2.0)
   :header-rows: 1

   * - Clock, pins
     - Count
     - Minimum
     - Mean
     - Maximum
     - Against the registers' mean
   * - ``clk``, registers
     - 7,591
     - 135.6
     - 145.2
     - 151.9
     - 
   * - ``clk``, port registers
     - 520
     - 141.9
     - 146.9
     - 150.6
     - +1.7 (mean)
   * - ``clk``, macro clock pins
     - 24
     - 112.1
     - 120.8
     - 128.4
     - -33.1 to -16.8
   * - ``pclk``, registers
     - 125
     - 74.3
     - 75.0
     - 76.7
     - 
   * - ``pclk``, port registers
     - 81
     - 74.3
     - 75.0
     - 76.6
     - -0.1 (mean)

The 7,591 ``clk`` registers are the 7,543 flops of chains 0 to 14 and the
48 spare flops. The latest late arrival at a register at SS is 285.8 ps for
``clk`` and 138.1 ps for ``pclk``. Against release 1.3's tree (section
`Clocks`_) the mean ``clk`` register arrival at SS is 11.5 ps later and the
``pclk`` one 37.8 ps later. The macro clock pins are launched early on
purpose, for the read paths through the macros. Sign-off's port skew check
finds the 520 ``clk`` port registers within 7.6 ps of their mean at SS,
5.7 ps at TT and 5.4 ps at FF, and the 81 ``pclk`` port registers within
2.5 ps (1 GHz sign-off).

The cluster's tree must treat each clock pin as a sink whose own insertion
delay is the mean register arrival, as section `Clocks`_ describes, in
release 2.0 252.8 ps for ``clk`` at SS (release 2.2 in section `Release 2.2:
mended RTL`_). In release 2.0 the ``clk`` root buffer (``clkbuf_0_clk``)
stands 40.0 um from its pin, so the wire on the ``clk`` port net is 5.372 fF
against release 1.3's 2.562 fF. The ``pclk`` root stands 16.7 um from its
pin, with 1.835 fF of wire against 1.183 fF. The input pin of each root
buffer is the same BUFx12 (0.859 to 1.162 fF at SS).

Power pins
~~~~~~~~~~

The macros' internal power scales with the clock, so the block draws more at
1.000 ns than at 1.111 ns: 69.288 mW against 64.396 mW on the workload at TT
(sign-off ``power`` of the two runs), and the static drop rises with it. The
straps of both rails on M8 and M9 are therefore 2.0 um wide in release 2.0,
against 1.6 um in releases 1.3 and 1.4, within the layers that carry power
only. Their number, pitch, centres and extent are unchanged, and no strap is
added on M1 to M7.

.. list-table:: Supply straps on M8 and M9 (figures run of release 2.0)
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
     - 2.0
     - 8.0
     - x 7.08 to 191.08
     - y 1.071 to 129.609
   * - ``VSS``
     - M9, vertical
     - 24
     - 2.0
     - 8.0
     - x 3.08 to 187.08
     - y 1.071 to 129.609
   * - ``VDD``
     - M8, horizontal
     - 16
     - 2.0
     - 8.0
     - y 7.08 to 127.08
     - x 2.896 to 192.440
   * - ``VSS``
     - M8, horizontal
     - 16
     - 2.0
     - 8.0
     - y 3.08 to 123.08
     - x 1.808 to 191.352

The ``VDD`` and ``VSS`` pins of the abstract are the M9 straps (section
`Power`_), so both pins change shape with them, and the straps of the two
rails now stand 2.0 um apart at their edges. The bumps (12 ``VDD``, 9
``VSS``) and the feed points (24 ``VDD`` and 18 ``VSS`` straps fed) are
those of section `Power`_: no feed point is added, and the cluster feeds the
straps at the same bumps.

.. list-table:: Static drop of release 2.0 (sign-off runs on the final layout of ``route_2_0_d``)
   :header-rows: 1

   * - Rail
     - At 1.000 ns (1 GHz sign-off)
     - At 1.111 ns (900 MHz sign-off)
     - Worst point
     - Left of the block's 2.5% at 1.000 ns
   * - ``VDD``
     - 1.72% (12.1 mV)
     - 1.59% (11.1 mV)
     - ``u_accmem_b3_lo`` at (90.5, 113.7) um
     - 0.78 points
   * - ``VSS``
     - 2.02% (14.1 mV)
     - 1.87% (13.1 mV)
     - ``u_leafmem_min`` at (189.6, 115.5) um
     - 0.48 points

The worst points are those of release 1.3. Release 1.4 read 1.81% and 2.24%
at 1.111 ns on the narrower straps, so the part of the 2.5% left for the
cluster's own drop up to the feed points grows by 0.22 points on ``VSS`` and
0.09 on ``VDD`` in the 1 GHz bin, and by 0.37 and 0.22 points in the 900 MHz
bin. The figures rest on
estimated macro power (section `What the views leave out`_). Release 2.2
keeps these straps, bumps and feed points, and its drops are given in
section `Release 2.2: mended RTL`_.

Views against release 1.4's
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 2.0's views are written by ``make views`` from its layout and
copied into ``views/`` by ``make update-views``, and the ``[[rebuilt]]``
items of ``signoff/foulard_dmm_1ghz.toml`` hold the committed copies to the
ones just built (4 of 4 in the 1 GHz sign-off). ``python3
scripts/compare_views.py e16ff05 build/flow/views`` compares them with
release 1.4's committed views, as in section `Views of release 1.4`_.

.. list-table:: Views of release 2.0 against release 1.4's (commit e16ff05)
   :header-rows: 1

   * - View
     - Change
   * - Abstract (LEF)
     - The same size and 447 pins, none only in one of them. Two pins have
       other shapes, ``VDD`` and ``VSS``, whose straps widen. The 445 signal
       pins keep their names, order, layers, shapes, directions and uses
       (``make check-pins``), and the 15 obstruction rectangles are the same.
   * - Timing models, area
     - 13,544.490 um2 to 13,741.723 um2 at SS.
   * - Timing models, arcs
     - The minimum period of ``clk`` falls from 1,066.03 to 966.92 ps at the
       first index. The maximum clock insertion changes by -2.20 ps on
       ``clk`` and by +45.44 ps on ``pclk``.
   * - Netlist, parasitics, GDS
     - Release 2.0's routed netlist, extraction and layout, with all 768
       spares free.
   * - Constraints of each mode
     - Written with ``clk`` at 1.000 ns (section `Bins`_). The comparison
       does not read them.

The timing models come from a new layout and tree, so their arcs and pin
loads change. The comparison's figures for each port group are not repeated
here.

Release 2.1: the two-lane derivative
------------------------------------

The derivative ``foulard_dmm_2l`` is for a cluster that needs a result about
every 800 cycles. It is release 2.0's RTL with two shell lanes, set by the
define ``DMM_SHELL_LANES=2`` (specification, section "Two-lane derivative
(release 2.1)"), on an outline of its own, at 1.000 ns only. Function,
registers, ports, port order, clocks, modes and port budgets are release
2.0's. ``STATUS`` bits 5:4 read 2 where release 2.0 reads 1, and ``ID``
reads 0x444D4D03 in both, so a driver tells the two apart by ``STATUS``.
The derivative is signed off in release 2.1 on its closing layout (final
DEF e11c4b2b1e7c, run ``route_2l_c``; sign-off run ``signoff_2l_close`` and
the release run of ``runs/release.rst``), and the figures of this section are
that layout's. Release 2.2 lays it out again from the mended RTL (section
`Release 2.2: mended RTL`_).

The cell is named ``foulard_dmm`` in every view of the derivative and in
its GDS, as in release 2.0, because the same module serves both. A chip
library therefore holds one of the two, never both: two abstracts or GDS
cells of one name cannot stand in one library. The derivative's views are
written by ``make views DESIGN_FILE=designs/foulard_dmm_2l.json`` into
``build/foulard_dmm_2l/flow/views/`` and copied into
``views/foulard_dmm_2l/`` by ``make update-views`` with the same design
file; the ``[[rebuilt]]`` items of ``signoff/foulard_dmm_2l.toml`` hold the
committed copies.

.. list-table:: Release 2.1's layout of the derivative against release 2.0 at 1.000 ns (runs ``route_2l_c``, ``signoff_2l_close``, ``make integration-figures`` and ``make grid-final``; release 2.0 from its release run and figures run)
   :header-rows: 1

   * - Item
     - Release 2.0
     - Derivative
   * - Die, core
     - 194.94 x 130.68 um, 25,474.8 um2
     - 204.66 x 137.16 um (28,071.2 um2), core 202.50 x 135.00 um at 1.08,
       1.08 um
   * - Signal pins
     - 445
     - the same 445 on the same sides, layers and order, each row spread
       over its edge in proportion to the edge's length (section `Outline
       and pins`_ gives the order)
   * - Power pins: M8 and M9 straps of each rail
     - 2.0 um, one a rail every 8.0 um
     - 2.0 um, one a rail every 6.0 um: ``VDD`` 22 on M8 and 33 on M9,
       ``VSS`` 23 and 34
   * - Bumps (16 um pads on the 50 um grid)
     - ``VDD`` 4 columns, ``VSS`` 3
     - ``VDD`` 12 at x 20, 70, 120 and 170 um, ``VSS`` 12 at x 45, 95, 145
       and 195 um, each at y 14, 64 and 114 um; 33 feed points a rail
   * - IR drop on the workload (``VDD``, ``VSS``)
     - 1.72%, 2.02%
     - 1.28%, 1.29%
   * - IR drop at full load, estimate (``VDD``, ``VSS``)
     - not made
     - 1.78%, 1.79% at 90.246 mW
   * - Power on the workload, sign-off ``power`` at TT
     - 69.288 mW
     - 66.696 mW
   * - Power at full load, estimate
     - 86.2 mW
     - 90.2 mW
   * - ``clk`` insertion delay at the registers, SS (minimum, mean, maximum)
     - 243.5, 252.8, 264.7 ps
     - 229.7, 256.9, 275.0 ps
   * - ``clk`` arrival at the port registers, mean at SS and FF
     - 248.9 and 146.9 ps (520 registers)
     - 243.1 and 143.0 ps (515 registers), 13.8 and 5.4 ps before the
       registers' mean
   * - ``pclk`` arrival at the port registers, mean at SS and FF
     - 127.6 ps at SS
     - 89.1 and 51.9 ps (79 registers)
   * - Full cluster
     - 1,194 cycles, 1.194 us
     - 811 cycles, 0.811 us

The workload power is not a full-load figure: the workload runs its
clusters and then idles, and the derivative finishes the same clusters
sooner. The full-load figures are estimates from the derivative's own
per-instance power on its workload, scaled to a steady stream of clusters
(specification, section "Drop on the final layout"). The timing views carry
the insertion delay inside their arcs, as release 2.0's do.

Release 2.2: mended RTL
-----------------------

Release 2.2 lays both designs out again from RTL in which three defects that
releases 2.0 and 2.1 share are mended. Release 2.0's design keeps its two
bins and the derivative its one. Registers, ``ID`` (0x444D4D03), ports,
pins, pin order, outlines, supply straps, bumps and feed points are those of
releases 2.0 and 2.1, so each design drops into the cluster where its
earlier release sits.

For the integrator
~~~~~~~~~~~~~~~~~~

The mends change behaviour at the ports and registers only, as the interface
specification states it (sections "APB" and "APB reset (``presetn``)
alone"):

* A flush that acts at the ``clk`` edge at which a cluster would start no
  longer hangs the block. No cluster starts at the edge at which a flush
  acts (commit 04f54ab).
* A flush also empties both ports' skid buffers, so beats taken at or before
  that edge are discarded with the rest of the partial input (commit
  04f54ab). A driver that sets ``enable`` to 0, waits for ``busy`` at 0 and
  flushes now reaches a clean state while the sources keep offering beats.
* ``presetn`` alone no longer applies the last core-register access a
  second time when the crossing's two synchronizers resolve on different
  ``clk`` edges (commit bb79461). Before the mend a repeated
  write-one-to-clear of ``ERRORS``, flush or resume could follow.

The abstracts are unchanged. ``views/foulard_dmm.lef`` and
``views/foulard_dmm_2l/foulard_dmm.lef`` equal those of releases 2.0 and 2.1,
and commit fa69027 renews the committed timing models alone. The routed
netlists, parasitics, GDS and constraints of each mode come from the new
layouts (``make views``). The timing models carry the new trees'
insertion delays in their arcs, so the cluster's tree must balance each
``clk`` pin at the new mean register arrival: 238.8 ps at SS for release
2.0's design and 253.7 ps for the derivative.

Inside release 2.0's design the triangle store (``u_tstore.u_ram``) now
stands with its pins west (R0), toward the triangle intake that writes it,
where release 2.0 turned them east toward the lane (commit 4ded98c). Spare
group ``b0_c3``, which stood at the store's west edge, takes the point
(139.0, 13.75) um in the channel west of the store, clear of the strip in
front of the new pin edge. Its run is centred at (139.02, 13.63) um, against
(144.31, 13.63) um in release 1.3's layout (section `Release 1.3: spare
cells`_). The store keeps its place, so the outline, the pins and the
abstract's obstructions are unchanged. A metal-only change takes the places
of the groups and the clock net of each spare flop from the figures run
(``build/flow/integration/spare_table.rst``, and
``build/foulard_dmm_2l/flow/integration/spare_table.rst`` for the
derivative), since each layout has a tree of its own. The derivative's
layout keeps its store's pins east.

Figures
~~~~~~~

Arrivals are taken as in section `Clocks`_, midway between early and late at
each corner's derates, with propagated clocks on the final database and the
views' parasitics. Power and drop are sign-off's on the workload at 1.000 ns,
and every drop rests on estimated macro power (section `What the views leave
out`_).

.. list-table:: Both designs at 1.000 ns in releases 2.0, 2.1 and 2.2
   :header-rows: 1

   * - Item
     - Release 2.0
     - Release 2.2, release 2.0's design
     - Release 2.1, derivative
     - Release 2.2, derivative
   * - Layout (final DEF)
     - ``route_2_0_d`` (de5c7bf27151)
     - ``layout_2_2_c`` (061cfe01e8eb)
     - ``route_2l_c`` (e11c4b2b1e7c)
     - ``layout_2l_2_2`` (1338f97790b6)
   * - Die
     - 194.94 x 130.68 um
     - the same
     - 204.66 x 137.16 um
     - the same
   * - Signal pins
     - 445
     - the same
     - the same 445, spread over the derivative's edges
     - the same
   * - M8 and M9 straps of each rail
     - 2.0 um, one every 8.0 um
     - the same
     - 2.0 um, one every 6.0 um
     - the same
   * - Power on the workload, TT
     - 69.288 mW
     - 69.235 mW
     - 66.696 mW
     - 66.617 mW
   * - IR drop on the workload (``VDD``, ``VSS``)
     - 1.72%, 2.02%
     - 1.72%, 2.03%
     - 1.28%, 1.29%
     - 1.28%, 1.29%
   * - Full load, estimate: power, then drop (``VDD``, ``VSS``)
     - 86.2 mW, drop not estimated
     - not estimated
     - 90.246 mW, 1.78%, 1.79%
     - 90.119 mW, 1.78%, 1.80%
   * - ``clk`` insertion at the registers, SS (minimum, mean, maximum)
     - 243.5, 252.8, 264.7 ps
     - 224.3, 238.8, 257.2 ps
     - 229.7, 256.9, 275.0 ps
     - 241.1, 253.7, 268.2 ps
   * - ``clk`` insertion at the registers, FF (mean)
     - 145.2 ps
     - 136.1 ps
     - 148.4 ps
     - 145.3 ps
   * - ``clk`` port registers, mean at SS and FF
     - 248.9 and 146.9 ps (520)
     - 235.4 and 135.9 ps (520)
     - 243.1 and 143.0 ps (515)
     - 252.4 and 145.0 ps (516)
   * - ``pclk`` port registers, mean at SS and FF
     - 127.6 and 75.0 ps (81)
     - 114.9 and 66.3 ps (79)
     - 89.1 and 51.9 ps (79)
     - 89.9 and 52.8 ps (80)
   * - Setup at SS, hold at FF in both modes
     - +40.3, +6.4 ps
     - +45.5, +6.6 ps
     - +39.9, +6.4 ps
     - +43.1, +5.8 ps
   * - Hold cells: all (port path, macro input, other register, scan input)
     - 1,025 (646, 74, 203, 102)
     - 1,133 (539, 273, 189, 132)
     - 757 (218, 182, 179, 178)
     - 701 (449, 28, 101, 123)
   * - Idle and full-load standard-cell power, TT
     - 0.876 and 8.846 mW, 9.9%
     - 0.841 and 8.774 mW, 9.6%
     - 0.902 and 12.306 mW, 7.3%
     - 0.909 and 12.200 mW, 7.5%
   * - Cluster period, workload
     - 1,194 cycles
     - 1,194 cycles
     - 811 cycles
     - 811 cycles
   * - Cluster period, eight fans of 32 triangles
     - 1,268 cycles
     - 1,268 cycles
     - 885 cycles
     - 885 cycles

In the 900 MHz bin release 2.2's layout of release 2.0's design draws
64.347 mW on the workload at TT (64.396 mW in release 2.0) and drops 1.59%
on ``VDD`` and 1.88% on ``VSS`` (1.59% and 1.87%), with setup +156.5 ps at
SS and hold +6.6 ps at FF (run ``signoff_2_2_900``).

The full-load estimate scales each instance's power in the sign-off run to a
steady stream of clusters (specification, section "Drop on the final
layout"). No such estimate was made for release 2.0's design. Its 86.2 mW
comes from the power estimate of the specification, and its drop at full
load was not solved. The hold figures are sign-off's worst slack at FF, in
the ``func`` and ``shift`` modes alike, against the target of at least
+5 ps. The hold cells are counted by the class of the endpoint that they
serve (``make hold-classes``). Release 2.0's design now has 273 hold cells at
macro inputs against 74, while its macro clock pins arrive 33.2 to 56.1 ps
ahead of the registers' mean at SS, against 31.8 to 58.6 ps in release 2.0.
The rise was not analysed further. The idle figure is ``make check-power`` on the workload's idle and
load windows, against at most 11% of full load. Both designs keep 119 flops
and no macro clocked in idle, and 98.5% and 98.6% of their flops behind
clock gates. The fan-ordered period was measured by ``make bench-fan`` on the
RTL of releases 2.1 (commit d4feb25) and 2.2 (commit 3917e0a), whose
accumulators are the same.

Runs
~~~~

.. list-table:: Runs of release 2.2
   :header-rows: 1

   * - Run
     - Design, flow inputs
     - Result
   * - ``layout_2_2_a``
     - Release 2.0's design, the first layout of the mended RTL
     - Failed in the leakage stage, which took setup at SS from 25.4 to
       15.3 ps, since its take-back did not cover swaps on side inputs
   * - ``layout_2_2_b``
     - The same, with the leakage stage's take-back covering side inputs
       (commit 3917e0a)
     - Setup +26.2 ps in the flow's timing. ``make check-floorplan`` failed
       on macro facing: ``u_tstore.u_ram`` with its pins east had 213
       connected cells, 62 beyond its pin edge and 151 beyond its west edge
   * - ``layout_2_2_c``
     - The same, with the triangle store turned west (commit 4ded98c)
     - Final DEF 061cfe01e8eb. Setup +37.6 ps at SS and hold +8.1 ps at FF in
       the flow's timing, 215 of the store's 219 connected cells on its pin
       side. The release layout of release 2.0's design
   * - ``layout_2l_2_2``
     - The derivative (flow inputs of commit 3917e0a)
     - Final DEF 1338f97790b6. Setup +36.8 ps at SS and hold +8.1 ps at FF in
       the flow's timing
   * - Project checks
     - Both layouts, each at its design file's period
     - Every check passed, the floorplan check, the scan flush of 16 chains
       and the placed netlist's proof among them
   * - ``signoff_2_2_1ghz``
     - ``signoff run signoff/foulard_dmm_1ghz.toml --record`` on
       ``layout_2_2_c``
     - ``SIGNOFF PASS foulard_dmm_1ghz: 29 passed``; ``record`` not
       applicable. Its ``rtl`` check proved 23,671 of 24,140 compare points
       and took the other 469 from 20,000 random cycles
   * - ``signoff_2_2_2l``
     - ``signoff run signoff/foulard_dmm_2l.toml --record`` on
       ``layout_2l_2_2``
     - ``SIGNOFF PASS foulard_dmm_2l: 29 passed``; ``record`` not
       applicable. Its ``rtl`` check proved 25,665 of 26,348 compare points
       and took the other 683 from 20,000 random cycles
   * - ``signoff_2_2_900``
     - ``signoff run signoff/foulard_dmm.toml --record`` on
       ``layout_2_2_c``
     - ``SIGNOFF PASS foulard_dmm: 28 passed``; ``record`` and ``rebuilt``
       not applicable. Its ``rtl`` check took 469 compare points from
       random cycles, as at 1.000 ns
   * - Figures runs
     - ``make integration-figures`` on each layout, with
       ``SIGNOFF_REPORT`` set to the report of ``signoff_2_2_1ghz`` and of
       ``signoff_2_2_2l``, in a tree at commits fa69027 and 5c3838e with no
       flow input uncommitted
     - The die, pins, straps and clock arrivals of the table, and the
       sign-off report's power, drop and slack. The full-load estimate, the
       hold cells, the idle power and the cluster periods come from the other
       runs of this table, the project checks and ``make bench-fan``
   * - ``grid_final_2_2``
     - ``make grid-final`` for the derivative on ``layout_2l_2_2`` and the
       folder of ``signoff_2_2_2l``
     - Full load 90.119 mW: ``VDD`` 1.78% (12.46 mV) at
       ``u_accmem_b1_lo``, ``VSS`` 1.80% (12.57 mV) at ``u_accmem_b3_hi``.
       On the workload the solver gives sign-off's 1.28% and 1.29% at the
       same macros

The two designs share the floorplan scripts, and each design's setup sets
the store's orientation: west (R0) in release 2.0's design, east (MY) in the
derivative, whose layout ``layout_2l_2_2`` was made with its store facing
east.

Release 2.3: hot paths and larger outlines
------------------------------------------

Release 2.3 gives each accumulator bank a second add path, so a vertex named
by a run of triangles no longer stalls the triangle stream (specification,
section "Pipeline and hazards"). A cluster fed with meshes ordered for a
vertex cache keeps the cluster period of strip-ordered ones: full clusters
sent as eight fans of 32 triangles take 1,195 cycles at one lane and 812 at
two (``make bench-fan``). Registers, ``ID`` (0x444D4D03), ports and the
order of the pins are unchanged. The outlines grow, so each design needs its
new abstract.

For the integrator
~~~~~~~~~~~~~~~~~~

* Outline. Release 2.0's design has a die of 203.04 x 136.08 um with a core
  of 200.88 x 133.92 um at (1.08, 1.08) um. The derivative has a die of
  211.14 x 141.48 um with a core of 208.98 x 139.32 um.
* Pins. Each interface keeps its edge, layer and order, and its span grows
  with its edge. The spans in release 2.0's design, from the figures run:

  .. list-table::
     :header-rows: 1

     * - Interface
       - Edge, layer
       - Span (um)
       - Pitch (um)
     * - Triangle stream
       - west, M4
       - y 2.076 to 14.076
       - 0.144 to 0.192
     * - Vertex stream
       - west, M4
       - y 15.084 to 42.156
       - 0.192 to 0.240
     * - Result stream
       - east, M4
       - y 2.076 to 68.748
       - 0.480 to 0.528
     * - Scan chains
       - south, M5
       - x 4.188 to 62.508
       - 1.872 to 1.920
     * - Test controls
       - south, M5
       - x 64.572 to 65.628
       - 1.056
     * - Core clock and reset
       - south, M5
       - x 98.940 to 99.996
       - 1.056
     * - APB clock, reset and bus
       - south, M5
       - x 108.300 to 151.020
       - 0.480 to 0.528

  In the derivative the same spans are, west: y 2.172 to 14.604 and 15.708
  to 43.836 um; east: y 2.172 to 71.436 um; south: x 4.332 to 65.004, 67.164
  to 68.220, 102.876 to 103.980 and 112.620 to 157.068 um.
* Straps. In release 2.0's design the M8 and M9 straps of each rail stay 2.0
  um wide, one every 8.0 um: ``VDD`` has 25 on M9 (x 7.08 to 199.08 um) and
  16 on M8, ``VSS`` 25 on M9 (x 3.08 to 195.08 um) and 17 on M8. The
  derivative keeps one every 6.0 um: 34 ``VDD`` and 35 ``VSS`` straps on M9
  and 23 of each on M8.
* Bumps and feed points. The bumps stay on the 50 um grid of each rail. In
  release 2.0's design the die is now wide enough for a fourth ``VSS``
  column at x = 195 um, so each rail has 12 bumps over 24 M9 straps.
* Clock. The timing models carry the new trees' insertion delays, so the
  cluster's tree must balance each ``clk`` pin at the new mean register
  arrival at SS: 258.4 ps in release 2.0's design and 265.2 ps in the
  derivative.

Figures
~~~~~~~

.. list-table:: Both designs at 1.000 ns in releases 2.2 and 2.3
   :header-rows: 1

   * - Item
     - Release 2.2, release 2.0's design
     - Release 2.3, release 2.0's design
     - Release 2.2, derivative
     - Release 2.3, derivative
   * - Layout
     - ``layout_2_2_c``
     - ``layout_2_3_c``
     - ``layout_2l_2_2``
     - ``layout_2l_2_3_b``
   * - Die
     - 194.94 x 130.68 um
     - 203.04 x 136.08 um
     - 204.66 x 137.16 um
     - 211.14 x 141.48 um
   * - Power on the workload, TT
     - 69.235 mW
     - 69.450 mW
     - 66.617 mW
     - 66.924 mW
   * - IR drop on the workload (``VDD``, ``VSS``)
     - 1.72%, 2.03%
     - 1.85%, 1.71%
     - 1.28%, 1.29%
     - 1.33%, 1.32%
   * - ``clk`` insertion at the registers, SS (minimum, mean, maximum)
     - 224.3, 238.8, 257.2 ps
     - 222.6, 258.4, 283.0 ps
     - 241.1, 253.7, 268.2 ps
     - 243.6, 265.2, 280.1 ps
   * - Setup at SS, hold at FF in both modes
     - +45.5, +6.6 ps
     - +41.6, +6.9 ps
     - +43.1, +5.8 ps
     - +28.0, +6.7 ps
   * - Hold cells: all (port path, macro input, other register, scan input)
     - 1,133 (539, 273, 189, 132)
     - 626 (237, 54, 181, 154)
     - 701 (449, 28, 101, 123)
     - 1,000 (279, 260, 281, 180)
   * - Idle and full-load standard-cell power, TT
     - 0.841 and 8.774 mW, 9.6%
     - 0.929 and 9.008 mW, 10.3%
     - 0.909 and 12.200 mW, 7.5%
     - 0.967 and 12.590 mW, 7.7%
   * - Cluster period, workload and eight fans of 32
     - 1,194 and 1,268 cycles
     - 1,194 and 1,195 cycles
     - 811 and 885 cycles
     - 811 and 812 cycles

In the 900 MHz bin release 2.3's layout of release 2.0's design draws
64.544 mW on the workload at TT and drops 1.71% on ``VDD`` and 1.58% on
``VSS``, with setup +152.6 ps at SS and hold +6.9 ps at FF (run
``signoff_2_3_900``). No full-load estimate of the drop was made in release
2.3. Release 2.0's worst ``VSS`` drop moved from the leaf macros to the
first high accumulator macro, since the fourth ``VSS`` column now feeds the
east edge.

Release 2.4: the hot vertex kept through its run
------------------------------------------------

Release 2.4 keeps a vertex on its bank's hot path until two triangles in a
row have not named it, and issues its updates from anywhere in the bank's
queue (specification, section "Pipeline and hazards"). Registers, ``ID``
(0x444D4D03), ports and the order of the pins are unchanged. The outlines
grow, so each design needs its new abstract.

Release 2.3 stated above that a cluster fed with meshes ordered for a vertex
cache keeps the cluster period of strip-ordered ones. That held for the
orders it measured. Fans whose rim crosses the centre's bank in long runs
took up to 1,233 cycles a cluster at one lane and 850 at two, over the
stated period. In release 2.4 full clusters of the slowest fan and
bipyramid orders found take at most 1,205 cycles at one lane and 822 at two
(``make bench-fan``), within the stated 1,207 and 840. Such a cluster's
triangles can still take up to 11 cycles more than a strip-ordered
cluster's, in 20 of the 288 rim orders of the shared-vertex bench (project
checks, section "Shared-vertex bench").

For the integrator
~~~~~~~~~~~~~~~~~~

* Outline. Release 2.0's design has a die of 204.66 x 137.16 um with a core
  of 202.50 x 135.00 um at (1.08, 1.08) um. The derivative has a die of
  212.76 x 142.56 um with a core of 210.60 x 140.40 um.
* Pins. Each interface keeps its edge, layer and order, and its span grows
  with its edge. The spans in release 2.0's design, from the figures run:

  .. list-table::
     :header-rows: 1

     * - Interface
       - Edge, layer
       - Span (um)
       - Pitch (um)
     * - Triangle stream
       - west, M4
       - y 2.076 to 14.172
       - 0.144 to 0.192
     * - Vertex stream
       - west, M4
       - y 15.228 to 42.492
       - 0.192 to 0.240
     * - Result stream
       - east, M4
       - y 2.076 to 69.276
       - 0.480 to 0.528
     * - Scan chains
       - south, M5
       - x 4.188 to 62.988
       - 1.872 to 1.920
     * - Test controls
       - south, M5
       - x 65.100 to 66.156
       - 1.056
     * - Core clock and reset
       - south, M5
       - x 99.756 to 100.764
       - 1.008
     * - APB clock, reset and bus
       - south, M5
       - x 109.164 to 152.220
       - 0.480 to 0.528

  In the derivative the same spans are, west: y 2.172 to 14.748 and 15.804
  to 44.172 um; east: y 2.172 to 72.012 um; south: x 4.380 to 65.484, 67.692
  to 68.748, 103.692 to 104.796 and 113.484 to 158.268 um.
* Straps. In release 2.0's design the M8 and M9 straps of each rail stay 2.0
  um wide, one every 8.0 um: ``VDD`` has 25 on M9 (x 7.08 to 199.08 um) and
  17 on M8, ``VSS`` 26 on M9 (x 3.08 to 203.08 um) and 17 on M8. The
  derivative keeps one every 6.0 um: 35 ``VDD`` and 35 ``VSS`` straps on M9,
  23 ``VDD`` and 24 ``VSS`` straps on M8.
* Bumps and feed points. The bumps stay on the 50 um grid of each rail, 12
  a rail, over 24 M9 straps in release 2.0's design and 33 in the
  derivative.
* Clock. The timing models carry the new trees' insertion delays, so the
  cluster's tree must balance each ``clk`` pin at the new mean register
  arrival at SS: 246.2 ps in release 2.0's design and 261.9 ps in the
  derivative.

Figures
~~~~~~~

.. list-table:: Both designs at 1.000 ns in releases 2.3 and 2.4
   :header-rows: 1

   * - Item
     - Release 2.3, release 2.0's design
     - Release 2.4, release 2.0's design
     - Release 2.3, derivative
     - Release 2.4, derivative
   * - Layout
     - ``layout_2_3_c``
     - ``layout_2_4_b``
     - ``layout_2l_2_3_b``
     - ``layout_2l_2_4_b``
   * - Die
     - 203.04 x 136.08 um
     - 204.66 x 137.16 um
     - 211.14 x 141.48 um
     - 212.76 x 142.56 um
   * - Power on the workload, TT
     - 69.450 mW
     - 69.437 mW
     - 66.924 mW
     - 66.842 mW
   * - IR drop on the workload (``VDD``, ``VSS``)
     - 1.85%, 1.71%
     - 1.71%, 1.71%
     - 1.33%, 1.32%
     - 1.24%, 1.35%
   * - ``clk`` insertion at the registers, SS (minimum, mean, maximum)
     - 222.6, 258.4, 283.0 ps
     - 218.0, 246.2, 262.7 ps
     - 243.6, 265.2, 280.1 ps
     - 243.5, 261.9, 275.7 ps
   * - Setup at SS, hold at FF in both modes
     - +41.6, +6.9 ps
     - +45.1, +7.4 ps
     - +28.0, +6.7 ps
     - +44.2, +5.9 ps
   * - Hold cells: all (port path, macro input, other register, scan input)
     - 626 (237, 54, 181, 154)
     - 983 (278, 159, 391, 155)
     - 1,000 (279, 260, 281, 180)
     - 1,057 (657, 40, 229, 131)
   * - Idle and full-load standard-cell power, TT
     - 0.929 and 9.008 mW, 10.3%
     - 0.917 and 9.033 mW, 10.1%
     - 0.967 and 12.590 mW, 7.7%
     - 0.976 and 12.497 mW, 7.8%
   * - Cluster period: workload, eight fans of 32, fan of rim step 10
       around vertex 3
     - 1,194, 1,195 and 1,233 cycles
     - 1,194, 1,195 and 1,203 cycles
     - 811, 812 and 850 cycles
     - 811, 812 and 820 cycles

The release 2.4 figures come from runs ``signoff_2_4_1ghz`` and
``signoff_2_4_2l``, ``make integration-figures``, ``make hold-classes`` and
``make check-power`` on those layouts, and the last row's third figure from
``fan_step10_b3_period`` of ``make bench-fan``, for release 2.3 with
``FAN_SOURCES`` set to its accumulator's commit (b0d4b6c).

In the 900 MHz bin release 2.4's layout of release 2.0's design draws
64.533 mW on the workload at TT and drops 1.58% on ``VDD`` and on ``VSS``,
with setup +156.1 ps at SS and hold +7.4 ps at FF (run ``signoff_2_4_900``).
No full-load estimate of the drop was made in release 2.4.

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
       SS in release 2.2 (+45.5 ps at 1.000 ns, run ``signoff_2_2_1ghz``)
       starts at replica A's read-data register
       ``u_vstore_a.read_data[0]``, ends in ``u_fnorm`` and passes through no
       macro. The accumulator's path from a macro's read data has +51.9 ps
       (``u_accum.g_bank[3].u_bank.sum_mantissa[39]``, from
       ``u_accmem_b3_hi``). In release 2.0 the worst path had +40.3 ps and
       ended at ``u_intake.grid_offset[77]``, and the accumulator's had
       +44.6 ps. In releases 1.3 and 1.4 that path was the worst (+47.2 ps at
       1.111 ns).
   * - Macro power
     - The macro models carry no power. The IR analysis uses the statement of
       work's estimates, 2 mW for each 256-word single-port macro and 1 mW for
       each 1R1W macro (18 mW for the 14).
     - Every drop of this document is an estimate, and the views give no
       macro power. Sign-off's power on the workload at TT holds the macros
       as Liberty and these estimates state them, and leaves out glitch
       power: in release 2.2 69.235 mW at 1.000 ns and 64.347 mW at
       1.111 ns for release 2.0's design (runs ``signoff_2_2_1ghz`` and
       ``signoff_2_2_900``; 69.288 and 64.396 mW in release 2.0, 64.28 mW in
       releases 1.3 and 1.4) and 66.617 mW for the derivative (run
       ``signoff_2_2_2l``). The block's own idle power check counts standard
       cells alone.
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
       73,526 markers in 13 rules that stock blocks break too (release 2.2,
       run ``signoff_2_2_1ghz``), 42,328 of them ``V7.M8.AUX.2`` at the V7
       cuts under the M8 straps. Release 2.0 read 75,100 in 14 rules, with
       ``GATE.S.1`` (11 markers) besides, and releases 1.3 and 1.4 read 64,772
       in 13 under narrower straps. On the derivative the deck ran on 59 of
       294 windows and does not judge 94,879 markers in 13 rules (run
       ``signoff_2_2_2l``). The kit has no antenna rules and no LVS deck, so
       LVS traced the metal and vias to the cells' pins and extracted no
       device.
     - DRC is a sample, antennas are unchecked and LVS is a check of
       connectivity.
   * - Margins
     - In release 2.2 hold at FF is +6.6 ps in both bins of release 2.0's
       design and +5.8 ps in the derivative, and the ``VSS`` drop of release
       2.0's design is 2.03% of 2.5% at 1.000 ns (runs ``signoff_2_2_1ghz``,
       ``signoff_2_2_900`` and ``signoff_2_2_2l``). The hold target of at
       least +5 ps at FF is met. Release 2.0 read +6.4 ps and 2.02%.
     - The worst hold paths at FF are scan hops, in the functional and the
       shift mode: from ``u_intake.write_grid[53]`` into the scan input of
       ``u_vstore_b.read_pending`` in release 2.0's design, and from
       ``u_spass.g_lane[1].u_lane.box_valid`` into that of
       ``u_dir.stage5_count[7]`` in the derivative. The flow repairs hold to
       8 ps in its own timing (+8.1 ps at FF in both layouts), and sign-off
       reads 1.5 and 2.3 ps less. The ``VSS`` margin of release 2.0's design
       is 0.47 points in the 1 GHz bin, and a drop at the feed points beyond
       the cluster's own share takes it.
