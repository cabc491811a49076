Project checks
==============

The sign-off command judges the function, timing, layout and power of the
block. The checks below cover the targets that it does not measure. Each is a
make target that prints one result line for each item it judges and a final
PASS or FAIL, and exits non-zero when an item fails or when the check cannot
run: a missing file, tool or report section is a failure. Each check has a
``test-*`` target that plants a fault, kept small under ``tests/cases/``, and
passes only when the check fails on it. Logs go to ``build/checks/``.

.. list-table::
   :header-rows: 1

   * - Target
     - Check
     - Limit
     - Planted fault
   * - Utilization, outline, keep-outs, pin sides, macro orientation, scan
       chains, routing layers
     - ``make check-floorplan`` (``scripts/check_floorplan.tcl``)
     - 54% within 1 point; 3:2 within 1%; the rest as below
     - ``make test-check-floorplan``: one fault for each item
       (``tests/cases/floorplan_faults.tcl``)
   * - SLVT share of the standard-cell instances
     - ``make check-slvt`` (``scripts/slvt_share.py``)
     - at most 28%
     - ``make test-check-slvt``: ``tests/cases/slvt_heavy.v``
   * - Flops behind clock gates
     - ``make check-gating`` (``scripts/gated_share.py``)
     - at least 90%
     - ``make test-check-gating``: ``tests/cases/gating_sparse.v``
   * - Clock skew, insertion delay, port-register spread at SS and FF
     - ``make check-clocks`` (``scripts/clock_report.tcl``)
     - skew 10% and insertion delay 40% of the period; port registers 30 ps
       from their mean
     - ``make test-check-clocks``: the placed design, which has no tree
   * - Idle over full-load standard-cell power
     - ``make check-power`` (``scripts/power_windows.tcl``)
     - at most 15%
     - ``make test-check-power``: ``tests/cases/power_busy_idle/``
   * - Scan shift through every chain
     - ``make check-scan`` (``tb/scan_flush_tb.sv``)
     - every chain returns its pattern after its length
     - ``make test-check-scan``: ``tests/cases/scan_broken_chain.v``
   * - No control output unknown after reset
     - ``make check-reset-x`` (``tb/reset_x_tb.sv``)
     - none unknown, on the RTL and the synthesized netlist
     - ``make test-check-reset-x``: ``tests/cases/reset_x_unreset.sv``
   * - Placed netlist equal to the RTL
     - ``make equivalence``
     - a proof (exit 0 of the checker)
     - ``make test-equivalence``: ``tests/cases/equivalence_fault.sed``

Floorplan and scan
------------------

The check reads the placed database and the block's setup file.

* Utilization is the flow's own measure (``flow/checks.tcl``): standard cells,
  taps and macros over the core. The tolerance is the floorplan stage's, one
  point.
* The core and the die are 3:2 within 1%.
* Every macro has a keep-out: a halo in the database, or rows kept at least the
  setup's halo width (2 um) from each edge, as the taps step cuts them. Cells
  that global placement leaves inside a keep-out are counted and not judged,
  since legalization moves them onto rows.
* Every port stands on its edge and layer: ``vtx_*`` and ``tri_*`` west,
  ``res_*`` east, on the horizontal pin layer; APB, clocks, resets, test and
  scan south, on the vertical pin layer. A port that matches no rule fails.
* Every macro has all its signal pins on one edge. That edge is at least 10 um
  from the core edge and from any other macro, and no more than twice as many
  of the cells connected to its pins lie beyond the opposite edge as beyond the
  pin edge. A macro written from one side and read from the other cannot face
  both, so a tighter rule would fail the triangle store, whose write data comes
  from the west and whose read data goes east.
* Each chain is traced back from its ``scan_out`` through buffers, inverters
  and scan inputs to its own ``scan_in``. There are 16 chains, 0 to 14 on
  ``clk`` and 15 on ``pclk``, every flop is on exactly one, and no chain ends on
  a synchronizer's first stage: neither on a ``stage_1`` register of a
  synchronizer nor on a flop whose data comes, through logic, from a reset port
  or from a flop of the other clock.
* Signal and clock layers in the setup file and in the database lie within M1
  to M7, no port is above M7, and every shape on M8 and M9 belongs to a supply
  net.

Clocks
------

The check reads a post-tree database with the Liberty files of one corner at a
time (SS, then FF), the functional constraints and propagated clocks, with
wires estimated from the placement. It fails when no buffer or inverter stands
between a clock port and its sinks. For each clock it gives the late arrival of
the rising edge at every register and macro clock pin, the skew over the
registers (latest less earliest arrival) and the insertion delay over both.
Macros may be clocked apart from the registers on purpose, for hold at their
inputs, so each macro clock pin is held within the skew budget of the
registers' mean instead. The registers on port paths are
those that the stream and APB inputs reach and those that drive the outputs;
each one's arrival against their mean goes to ``build/checks/clocks_CORNER.tsv``.

The specification gives no skew or insertion-delay figure, so the check holds
them to budgets of its own: skew at most 10% of the period, and insertion delay
at most 40%, because the gate enables lose the insertion delay. Port registers
are held to 30 ps, the budget of the Foulard-DMM architecture plan (section
"Clocks, resets, modes, test"), inside sign-off's 5% window.

Power
-----

The figure is the standard-cell power (sequential, combinational and clock
groups, with the macros and pads left out) in the idle window over that in the
full-load window. ``make check-power`` takes it as follows.

1. The workload run of the top-level bench (``+test=workload``) runs on the
   netlist in the simulator, from all X, with the kit's cell functions, the
   project's clock-gate models and the macro models. It prints
   ``FIGURE load_start_ns``, ``load_end_ns``, ``idle_start_ns`` and
   ``idle_end_ns``.
2. The workload runs twice more, each time dumping the block's nets to a VCD
   file over one window (from 100 ns before it).
3. ``scripts/power_windows.tcl`` reads each dump for its window alone
   (``read_vcd -scope foulard_dmm_tb/dut -begin_time -end_time``), requires the
   activity of at least 95% of the pins, and reports power at the typical
   corner, on the netlist alone or, for a layout database, with wires estimated
   from the placement.

Results
-------

Unless noted, the figures come from ``make ci`` and ``make checks`` in a fresh
clone of commit f83bb04 with an empty build folder. The post-tree figures come
from a copy of the clock-tree stage's database and netlist, built in the working
checkout from the flow of commit daed63d (macro clocks 50 ps ahead of the
registers).

.. list-table::
   :header-rows: 1

   * - Check
     - Design
     - Figure
   * - Floorplan and scan
     - placed database
     - utilization 54.7%; core 192.78 x 128.52 um (1.500), die 1.492; 14 of
       14 macros with rows kept 2 um away (170 cell centres inside before
       legalization); 445 of 445 ports on their edge; 14 of 14 macros face
       their logic; 7,658 of 7,658 flops on 16 chains (502 or 503 flops on
       ``clk``, 125 on ``pclk``); signals M2 to M7, clocks M4 to M7, 80 supply
       shapes on M8 and M9. PASS
   * - SLVT share
     - placed netlist; post-tree netlist
     - 13.3% of 49,215; 9.7% of 54,328. PASS
   * - Flops behind clock gates
     - placed and post-tree netlists
     - 98.5% of 7,658 (95 flops on ``clk`` and 17 on ``pclk`` ungated). PASS
   * - Clocks, SS
     - post-tree database
     - ``clk``: skew 52.9 ps over 7,533 registers, insertion 177 to 286 ps,
       24 macro clock pins 34 to 76 ps ahead of the registers' mean, 495 port
       registers within 25.6 ps of their mean; ``pclk``: skew 0.9 ps, 79 port
       registers within 0.5 ps. PASS
   * - Clocks, FF
     - post-tree database
     - ``clk``: skew 43.8 ps, insertion 97 to 174 ps, macro clock pins 9 to
       49 ps ahead, port registers within 21.9 ps; ``pclk``: skew 2.4 ps, port
       registers within 1.4 ps. PASS
   * - Clocks
     - placed database, ideal clocks
     - no clock tree built on ``clk`` or ``pclk``. FAIL, as it must
   * - Power
     - synthesized netlist, no wires
     - 0.262 mW idle over 5.392 mW at full load: 4.9%. PASS
   * - Power
     - placed netlist and database, no clock tree
     - 0.307 over 6.590 mW: 4.7%. PASS
   * - Power
     - post-tree netlist and database
     - 0.923 over 7.734 mW: 11.9%; the tree's trunk runs in idle (clock group
       0.656 mW). PASS
   * - Scan shift
     - placed netlist; post-tree netlist
     - 16 of 16 chains (7,658 flops) return a random pattern after their
       length, over 567 shifts. PASS
   * - Reset X
     - RTL; synthesized netlist
     - no unknown value of the five control outputs in 400 samples from 60 to
       460 ns. PASS
   * - Equivalence
     - placed netlist against the RTL
     - equivalent in 27 s with the synthesis stages as hints. PASS

On the same clone every ``test-*`` target passed: each check failed on its
planted fault and reported it (the equivalence fault in 149 s, as
NOT-EQUIVALENT). The post-tree figures are to be taken again from the committed
flow. The power
figures rest on the kit's typical Liberty and on wires estimated from the
placement; the routed database with extracted parasitics will move them, and
the idle figure most, since the tree's clock power dominates it.

Equivalence
-----------

``make equivalence`` writes the RTL as a reference with synthesis and proves
the placed netlist against it, guided by the stages that synthesis writes. Both
clocks are listed, the resets are named, ``scan_en`` is held at 0, and the scan
outputs are taken off the reference and off a copy of the netlist. Glitches on
clocks and resets are not looked for, since the two clocks are asynchronous; an
x of the reference (reads past the end of an array) may stand for any value.
Only a proof passes; an answer of no proof within the time budget fails.

Continuous integration
----------------------

``make ci`` (called by ``.ci/run``) runs, each with its log in ``build/ci/``:
sign-off's ``lock``, ``design`` and ``bench`` checks, the flow through global
placement, the floorplan check and its planted faults, the cell-list check and
its planted failure, equivalence of the placed netlist, and sign-off's early
run on the placed DEF. It ends with a line ``N passed, N failed`` and fails when
any step fails; after a failed placement the later steps are not run and count
as failed. From a fresh clone of commit f83bb04 with an empty build folder it took 254 s
(8 passed, 0 failed). In a
clone without the locked files beside it, sign-off's ``lock`` check is not
applicable. The scan, reset, clock and power checks and the other planted
faults run with ``make checks`` and the ``test-*`` targets, outside CI.

Surviving mutants
-----------------

Sign-off's mutant check passes (96.7% of the mutants over all modules and 85%
in control logic caught, whole run of route 5 at commit be9be62), with four
survivors. None is removed by a change of the design; each is listed with what
it changes.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Why no test catches it
   * - 20
     - A lane's clock-gate test enable stuck at 1
     - The gate stays open; the registers take the same values, so only power
       changes. The proof of equality did not finish in its time.
   * - 102
     - A lane's buffer-entry gate enable stuck at 1
     - The entry's register is clocked more often and loads the value it would
       hold anyway; only power changes.
   * - 103
     - ``vs_read`` of the triangle intake stuck at 1
     - Extra vertex-store reads in the triangle pass. The read-data register
       changes only in cycles in which no position is captured from it, so no
       output changes; only power does.
   * - 110
     - The lane's idle term takes ``box_valid`` inverted
     - The shell pass would end one cycle early while the last box still waits
       at the leaf unit. With one lane the leaf unit always takes a box in the
       cycle it is offered, so the box never waits and the pass ends at the
       same edge. The unit bench's two- and three-lane copies make boxes wait,
       but the mutant is drawn in the top's one-lane instance.
