Accumulator and leaf loops through the macros
=============================================

In release 1.1 the bank registers of the accumulator and of the leaf merge
move below a unit gate (gate depth two), while the accumulator and leaf macros
stay at depth one. A path from a depth-two register into a macro write pin then
launches later by the unit gate's delay unless the tree balances the two
levels. Two project checks follow this: ``make loop-timing`` times the loops
through the macros at SS, and ``make check-clocks`` now gives the register
clock arrivals by gate depth and the macro clock pins against the registers'
mean. This record gives both on route 6, the layout of release 1.0, as the
reference for 1.1.

Run
---

The layout is route 6 (main at commit aa25774, the flow's databases of
``build/flow``), with the checks' scripts of commit 5fed922. Commands:

.. code-block:: text

   make loop-timing                                          # LOOP_DB = place
   make loop-timing LOOP_DB=build/flow/cts/foulard_dmm.odb
   make loop-timing LOOP_DB=build/flow/final/foulard_dmm.odb # wires from the views' SPEF
   make test-loop-timing
   make check-clocks test-check-clocks

Each run took under 5 s. The checks read the databases and build no stage. Logs: ``build/checks/loop_timing_STAGE.log``,
``build/checks/clocks_CORNER.log``.

The loops as built
------------------

Both units register the sum before the write. In ``dmm_accum_bank`` the read
data goes through the forwarding select, alignment and add into the bank's
registers (the alignment plan and the sum), and the write data comes from the
sum registers. In ``dmm_leaf`` the read data is merged into ``write_min``,
``write_max`` and ``write_leaf``, which drive the write pins. No path runs from
a macro's read data straight to a write pin of either group. The check
therefore times each loop in two parts:

- read data (``rdata_out``) into the unit's registers, and
- the unit's registers into the write pins (``wdata_in``, ``wmask_in``,
  ``waddr_in``, ``wen_in``),

and reports a direct path from read data to a write pin when there is one.
The accumulator group is the eight ``fakeregfile_32x46`` instances
``u_accmem_*`` with 2,317 registers of ``u_accum``; the leaf group is the two
``fakeregfile_64x64`` instances ``u_leafmem_*`` with 610 registers of
``u_leaf``.

Results at SS
-------------

Slack, data path and clock arrivals of the worst path of each part, in ps. The
placed design has no tree, so its clocks are ideal and both arrivals are the
clock edge. After the tree the wires are estimated from the placement; the
routed layout reads the extracted wires of the views.

.. list-table::
   :header-rows: 1

   * - Part
     - Placed, ideal clocks
     - After the tree
     - Routed
   * - Accumulator, read data to ``u_accum`` registers
     - 39.3 (data 1,012.9)
     - 41.8 (data 1,058.0, launch 177.2, capture 204.9)
     - 41.3 (data 1,060.4, launch 172.6, capture 202.7)
   * - Accumulator, ``u_accum`` registers to write pins
     - 566.3 (data 464.7)
     - 481.9 (data 473.0, launch 241.1, capture 158.4)
     - 466.8 (data 485.5, launch 236.9, capture 152.0)
   * - Leaf, read data to ``u_leaf`` registers
     - 193.1 (data 858.9)
     - 215.1 (data 854.6, launch 219.2, capture 224.9)
     - 215.6 (data 856.1, launch 208.2, capture 216.1)
   * - Leaf, ``u_leaf`` registers to write pins
     - 815.6 (data 215.4)
     - 731.6 (data 219.2, launch 272.8, capture 186.1)
     - 717.5 (data 234.0, launch 262.6, capture 176.8)
   * - Verdict
     - PASS
     - PASS
     - PASS

The worst loop path is the accumulator's read of the exponent into the
alignment plan. Routed:

.. code-block:: text

   loop_timing: accumulator, read data to u_accum registers: worst slack 41.3 ps, data path 1060.4 ps, launch clock 172.6 ps, capture clock 202.7 ps (capture - launch +30.1 ps)
   loop_timing:     worst path u_accmem_b1_hi.u_rf/rdata_out[32] to u_accum.g_bank[1].u_bank.plan_forward[14]$_DFF_P_/D
   loop_timing: accumulator, u_accum registers to write pins: worst slack 466.8 ps, data path 485.5 ps, launch clock 236.9 ps, capture clock 152.0 ps (capture - launch -85.0 ps)
   loop_timing:     worst path u_accum.g_bank[0].u_bank.sum_carry$_DFF_P_/QN to u_accmem_b0_hi.u_rf/wdata_in[37]

The five worst endpoints of the read part all sit in bank 1 and bank 2
(``plan_forward[14]``, ``[10]``, ``[12]`` of bank 1 and ``[11]``, ``[14]`` of
bank 2, 41.3 to 45.5 ps). The write part's five worst endpoints are sum bits
of banks 0, 2 and 3 (``wdata_in[37]``, ``[36]``, ``[15]`` and ``[18]``, 466.8
to 495.4 ps), all launched by the bank's ``sum_carry`` register.

The write part already sees the macro clock 85 ps ahead of the register that
launches into it (the macros' 50 ps advance and the spread of the leaves), and
keeps 466.8 ps (accumulator) and 717.5 ps (leaf). A unit gate and its subtree
(about 100 ps at SS, the plan's estimate) added at the launch alone would
leave about 367 and 618 ps. The part that limits the loop is the read part, at
41.3 ps. It launches at the macro (depth one) and captures at the bank
registers, so a late depth-two clock eases its setup; only a depth-two clock
earlier than today's would cut it.

Clock arrivals by gate depth
----------------------------

``make check-clocks`` on the routed layout, late arrivals. The gate depth is the
number of clock gates between the clock port and the pin: depth 0 is an
ungated register on the trunk, depth 1 a register below a gate on the trunk.
Route 6 has one gate level, so no register is at depth two. The macros are
hung by ``flow/macro_clock_hang.tcl`` through a copy of their group's gate
(depth 1), or through a buffer for the vertex-store replicas (depth 0).

.. list-table::
   :header-rows: 1

   * - Sinks
     - SS
     - FF
   * - Registers at depth 0 (95)
     - 227.6 to 271.4, mean 242.2
     - 128.4 to 163.4, mean 138.4
   * - Registers at depth 1 (7,438)
     - 226.5 to 274.8, mean 244.7
     - 126.1 to 166.0, mean 140.9
   * - All registers, mean
     - 244.7
     - 140.9
   * - ``fakeregfile_32x46``, 16 pins, from the mean
     - -72.7 to -43.5, mean -59.3
     - -46.8 to -24.0, mean -37.0
   * - ``fakeregfile_64x64``, 4 pins, from the mean
     - -40.6 to -35.9, mean -38.2
     - -20.2 to -11.4, mean -15.8
   * - ``fakeram_256x64``, 1 pin, from the mean
     - -66.1
     - -32.2
   * - ``fakeram_256x128``, 3 pins, from the mean
     - -50.1 to -48.2, mean -49.5
     - -22.3 to -20.6, mean -21.7
   * - Port registers (495, all at depth 1)
     - 229.2 to 269.0, farthest +25.5 from their mean
     - 130.3 to 163.7, farthest +20.9 from their mean

The two levels differ by 2.5 ps at both corners. The macro groups lie 38 to
66 ps ahead of the mean at SS, around the planned 50 ps: the leaf macros 12 ps
short of it and the accumulator macros 9 ps beyond it on average. The advance
shrinks at FF with the tree's delays. The port registers keep within 30 ps of
their mean at both corners (sign-off's window is 55.6 ps). Every PASS rule of
the check passes at SS and FF, the new rule "gate depths" among them.

The depth figures and the macro advance are reported without a limit: the
plan sets the 50 ps advance as the tree's aim, and the specification gives no
tolerance for it or for the difference between the levels. The skew rule (10%
of the period over all registers) still bounds the levels together.

Tests of the checks
-------------------

``make test-loop-timing`` times the placed design with
``tests/cases/loop_timing_tight_clock.sdc``, the functional constraints with the
core clock cut to 800 ps. The check fails as it must:

.. code-block:: text

   loop_timing: SS corner, clk period 800.0 ps, setup
   loop_timing: accumulator loop: worst slack -271.7 ps
   loop_timing: leaf loop: worst slack -117.9 ps
   loop_timing: FAIL, accumulator loop slack -271.7 ps; leaf loop slack -117.9 ps

``make test-check-clocks`` still fails the check on the placed design, which
has no tree. It also plants, with ``tests/cases/clock_depth_fault.tcl``, an AND
gate in the clock of one sequencer flop in a copy of the tree's database. The
clock still reaches the flop, and the new rule fails on it:

.. code-block:: text

   clocks: slow  clk other cells        2 pins of cells that are neither gates nor buffers on the tree, e.g. planted_clock_and/A planted_clock_and/B
   clocks: slow  clk gate depths        FAIL 1 register or macro clock pins not reached from the clk port through buffers and gates, e.g. u_seq.active_displacement$_SDFF_PP0_/CLK
   clock_report: slow FAIL (clk gate depths)

Not checked
-----------

Hold is not timed by the loop check. The read part of each loop launches at a
depth-one macro and captures at depth-two registers in 1.1, so its hold at FF
gets worse by whatever the depth-two clock comes late. The clock check's depth
figures at FF show that skew, and sign-off's hold at FF times the paths. The
register-to-register add-and-forward loop inside a bank stays at one depth and
is timed by the flow's and sign-off's setup reports, not here. Release 1.1 has
not been run through these checks yet.
