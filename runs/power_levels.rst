Power of route 6 by clock-tree level
====================================

``make power-levels`` split release 1.0's standard-cell power in the two
windows of the power check by level of the clock trees, before the RTL of
release 1.1 changes, so that the idle budget in the specification (section
"Idle budget of release 1.1") rests on measured rows. The layout is route 6,
the layout of commit 4984104 (final DEF sha256 b44fc624ffc3, routed netlist
184388bad3ce, views' SPEF 566facd034ee). The run was made at commit 82dcab5
in about 30 s after ``make check-power``, whose dumps it reads. ``make
check-power`` in the same build folder gave the released figures again:
1.055 mW idle over 8.021 mW (13.2%), clock group 0.792 mW (75.1% of idle).

Commands, in the worktree with route 6 in ``build/flow``:

.. code-block:: text

   make -j3 check-power
   make power-levels
   make test-power-levels
   make check-idle-clocks
   make check-idle-clocks IDLE_MACROS=must-idle
   make test-check-idle-clocks

Method
------

The script traces each clock from its port through buffers and inverters,
stopping at clock gates (which start a trace one gate deeper) and at flop and
macro clock pins. Each standard cell's internal, switching and leakage power
comes from the same analysis as the power check. A gate's output net counts
below the gates. A flop's clock-pin power is its internal power with its
other pins held still at their own duties. The rest of a flop's power is
logic. Leakage is one row.

Trees found:

.. code-block:: text

   power_levels: clk tree: 86 trunk buffers, 116 gates, 116 at gate depth 1, 457 buffers below the gates, 7438 gated flops, 95 depth-one flops
   power_levels: pclk tree: 5 trunk buffers, 3 gates, 3 at gate depth 1, 11 buffers below the gates, 108 gated flops, 17 depth-one flops
   power_levels: trunk buffers that clock only macros: macro_clock_u_vstore_a_u_ram, macro_clock_u_vstore_b_u_ram, macro_clock_u_vstore_c_u_ram
   power_levels: of the trunk, the 3 buffers that clock only macros: idle 0.0448 mW, load 0.0448 mW

Results
-------

.. code-block:: text

   power_levels: level                cells   idle mW  idle %   load mW  load %  description
   power_levels: clk trunk               86    0.7140  67.65%    0.7140   8.90%  root and trunk (buffers and their nets to the gates and depth-one sinks)
   power_levels: clk gate unit                 0.0000   0.00%    0.0000   0.00%  gates' own internal power: unit gates
   power_levels: clk gate memory         11    0.0111   1.05%    0.0480   0.60%  gates' own internal power: memory group gates and macro copies
   power_levels: clk gate port            3    0.0018   0.17%    0.0039   0.05%  gates' own internal power: port-register transfer gates
   power_levels: clk gate control         6    0.0037   0.35%    0.0037   0.05%  gates' own internal power: sequencer, APB and crossing gates
   power_levels: clk gate stage          96    0.0532   5.04%    0.1095   1.37%  gates' own internal power: bank and stage gates
   power_levels: clk below              457    0.0003   0.03%    0.9412  11.73%  below the gates (gate output nets, buffers and their nets)
   power_levels: clk flop              7438    0.0005   0.05%    1.3367  16.67%  flop clock pins below the gates (internal)
   power_levels: clk depth-one           95    0.1071  10.15%    0.1056   1.32%  depth-one flops' clock pins (internal)
   power_levels: pclk trunk               5    0.0047   0.45%    0.0047   0.06%  root and trunk (buffers and their nets to the gates and depth-one sinks)
   power_levels: pclk gate unit                0.0000   0.00%    0.0000   0.00%  gates' own internal power: unit gates
   power_levels: pclk gate memory              0.0000   0.00%    0.0000   0.00%  gates' own internal power: memory group gates and macro copies
   power_levels: pclk gate port                0.0000   0.00%    0.0000   0.00%  gates' own internal power: port-register transfer gates
   power_levels: pclk gate control        3    0.0002   0.02%    0.0002   0.00%  gates' own internal power: sequencer, APB and crossing gates
   power_levels: pclk gate stage               0.0000   0.00%    0.0000   0.00%  gates' own internal power: bank and stage gates
   power_levels: pclk below              11    0.0000   0.00%    0.0000   0.00%  below the gates (gate output nets, buffers and their nets)
   power_levels: pclk flop              108    0.0000   0.00%    0.0000   0.00%  flop clock pins below the gates (internal)
   power_levels: pclk depth-one          17    0.0021   0.20%    0.0021   0.03%  depth-one flops' clock pins (internal)
   power_levels: logic                         0.0085   0.81%    4.6487  57.96%  logic (combinational cells, flops' data and output power)
   power_levels: leakage                       0.1481  14.03%    0.1023   1.28%  leakage of every standard cell

The trunk, the hold cells and the depth-one flops:

.. code-block:: text

   power_levels: clk trunk by buffer level under the port (idle mW, load mW): level 0, 1 buffers, 0.0161, 0.0161; level 1, 5 buffers, 0.1329, 0.1329; level 2, 31 buffers, 0.3765, 0.3765; level 3, 34 buffers, 0.1271, 0.1271; level 4, 15 buffers, 0.0613, 0.0613
   power_levels: clk trunk buffers that reach only bank and stage gates: 36, idle 0.2610 mW, load 0.2610 mW
   power_levels: clk trunk buffers that reach a depth-one sink or another gate: 50, idle 0.4529 mW, load 0.4529 mW
   power_levels: clk trunk buffers that reach both: output-net switching 0.1225 mW in idle pro rata to their bank and stage gate and branch loads
   power_levels: pclk trunk by buffer level under the port (idle mW, load mW): level 0, 1 buffers, 0.0018, 0.0018; level 1, 2 buffers, 0.0012, 0.0012; level 2, 2 buffers, 0.0017, 0.0017
   power_levels: pclk trunk buffers that reach only bank and stage gates: 0, idle 0.0000 mW, load 0.0000 mW
   power_levels: pclk trunk buffers that reach a depth-one sink or another gate: 5, idle 0.0047 mW, load 0.0047 mW
   power_levels: pclk trunk buffers that reach both: output-net switching 0.0000 mW in idle pro rata to their bank and stage gate and branch loads
   power_levels: of the trunk, the 3 buffers that clock only macros: idle 0.0448 mW, load 0.0448 mW
   power_levels: hold cells: 3904, in the logic row idle 0.0004 mW and load 0.1394 mW, leakage idle 0.0066 mW and load 0.0044 mW
   power_levels: depth-one clk  reset copies      10 flops, clock pins idle 0.0113 mW, load 0.0113 mW
   power_levels: depth-one clk  u_cdc              8 flops, clock pins idle 0.0090 mW, load 0.0090 mW
   power_levels: depth-one clk  u_rst_sync_core    2 flops, clock pins idle 0.0023 mW, load 0.0023 mW
   power_levels: depth-one clk  u_seq             72 flops, clock pins idle 0.0812 mW, load 0.0798 mW
   power_levels: depth-one clk  u_vstore_a         1 flops, clock pins idle 0.0011 mW, load 0.0011 mW
   power_levels: depth-one clk  u_vstore_b         1 flops, clock pins idle 0.0011 mW, load 0.0011 mW
   power_levels: depth-one clk  u_vstore_c         1 flops, clock pins idle 0.0011 mW, load 0.0011 mW
   power_levels: depth-one pclk u_apb              7 flops, clock pins idle 0.0009 mW, load 0.0009 mW
   power_levels: depth-one pclk u_cdc              8 flops, clock pins idle 0.0010 mW, load 0.0010 mW
   power_levels: depth-one pclk u_rst_sync_apb     2 flops, clock pins idle 0.0003 mW, load 0.0003 mW

The macros and the check against the power check's totals:

.. code-block:: text

   power_levels: macro u_accmem_b0_hi.u_rf  idle 0.129 mW, load 4.938 mW, behind u_accmem_gate.u_cell
   power_levels: macro u_accmem_b0_lo.u_rf  idle 0.129 mW, load 4.947 mW, behind macro_clock_u_accmem_b0_lo_u_rf
   power_levels: macro u_accmem_b1_hi.u_rf  idle 0.129 mW, load 4.935 mW, behind macro_clock_u_accmem_b1_hi_u_rf
   power_levels: macro u_accmem_b1_lo.u_rf  idle 0.129 mW, load 4.942 mW, behind macro_clock_u_accmem_b1_lo_u_rf
   power_levels: macro u_accmem_b2_hi.u_rf  idle 0.129 mW, load 4.934 mW, behind macro_clock_u_accmem_b2_hi_u_rf
   power_levels: macro u_accmem_b2_lo.u_rf  idle 0.129 mW, load 4.941 mW, behind macro_clock_u_accmem_b2_lo_u_rf
   power_levels: macro u_accmem_b3_hi.u_rf  idle 0.129 mW, load 4.938 mW, behind macro_clock_u_accmem_b3_hi_u_rf
   power_levels: macro u_accmem_b3_lo.u_rf  idle 0.129 mW, load 4.949 mW, behind macro_clock_u_accmem_b3_lo_u_rf
   power_levels: macro u_leafmem_max.u_rf   idle 0.129 mW, load 3.580 mW, behind u_leafmem_gate.u_cell
   power_levels: macro u_leafmem_min.u_rf   idle 0.129 mW, load 3.580 mW, behind macro_clock_u_leafmem_min_u_rf
   power_levels: macro u_tstore.u_ram       idle 0.129 mW, load 2.252 mW, behind u_tstore_gate.u_cell
   power_levels: macro u_vstore_a.u_ram     idle 2.550 mW, load 2.560 mW, on the trunk
   power_levels: macro u_vstore_b.u_ram     idle 2.550 mW, load 2.553 mW, on the trunk
   power_levels: macro u_vstore_c.u_ram     idle 2.550 mW, load 2.555 mW, on the trunk
   power_levels: load window, macros' Liberty power 56.603 mW (not in the standard-cell total)
   power_levels: idle window, macros' Liberty power 9.072 mW (not in the standard-cell total)
   power_levels: load window 4369 to 16288 ns, levels add up to 8.0206 mW against the standard-cell total 8.0205 mW (+0.000%); traced trees with leakage 1.8282 mW against the clock group 1.8282 mW (-0.000%)
   power_levels: idle window 16890 to 21334 ns, levels add up to 1.0553 mW against the standard-cell total 1.0553 mW (+0.000%); traced trees with leakage 0.7923 mW against the clock group 0.7923 mW (-0.000%)
   power_levels: PASS

The levels add up to the power check's standard-cell totals to within 1 uW, the
resolution of the group report, and the traced trees with their leakage equal the
analysis's clock group, so no cell on a clock net is missed. No flop lies
outside the traced trees. In the idle window the trunk is 67.7% of the
standard-cell power and the depth-one flops' clock pins 10.1%. The bank and
stage gates' own internal power (96 gates, 0.053 mW) is the clock edge at
their clock pins while closed. Everything below the gates takes 0.001 mW in
idle. The three replicas take 7.65 of the 9.07 mW of macro power in idle.

Idle clocks with the macros
---------------------------

``make check-idle-clocks`` now also counts the macro clock pins (the pins
named ``*clk`` of the four macro masters). On route 6 it reports the three
replicas and passes; with ``IDLE_MACROS=must-idle`` it fails on them:

.. code-block:: text

   idle_clocks: macro u_vstore_a.u_ram clocked in the idle window, rising edges: clk 4000
   idle_clocks: macro u_vstore_b.u_ram clocked in the idle window, rising edges: clk 4000
   idle_clocks: macro u_vstore_c.u_ram clocked in the idle window, rising edges: clk 4000
   idle_clocks: 3 of 14 macros clocked in the idle window (must get none)
   idle_clocks: FAIL, 3 macros clocked in the idle window (u_vstore_a.u_ram, u_vstore_b.u_ram, u_vstore_c.u_ram)

Planted faults
--------------

``make test-power-levels`` passed: the idle dump cut in the middle of its
window and a netlist in which nothing is on the ``clk`` port's net each make
the script fail.

.. code-block:: text

   power_levels: FAIL, the idle dump ends at 19112 ns, before its window ends at 21334 ns
   power_levels: FAIL, the clk port reaches no flop or macro clock pin

``make test-check-idle-clocks`` passed. Its case now holds a register-file
macro behind the second gate, and the check passes on it with the macros
judged (0 of 1 macros clocked). The planted open gate fails as before (32.0%
of 25 flops), and a copy whose macro is clocked from the port fails with
``--macros-must-idle``: ``idle_clocks: FAIL, 1 macros clocked in the idle
window (u_keep_mem.u_rf)``.

Not checked
-----------

The figures rest on the kit's typical Liberty and on the parasitics extracted
for the views. The macros' figures come from the kit's macro Liberty, which
has no layout behind it, and are estimates. The budget's release 1.1 figures
are estimates from these rows, not measurements; the first routed layout of
release 1.1 is to be measured with the same target. The sum check of ``make
power-levels`` (levels against totals within 1%) has no planted case of its
own, since the rows are sums of the same per-cell figures.
