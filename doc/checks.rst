Project checks
==============

The sign-off command judges the function, timing, layout and power of the
block. The checks below cover the targets that it does not measure. Each is a
make target that prints the path of every file it reads, one result line for
each item it judges and a final PASS or FAIL, and exits non-zero when an item
fails or when the check cannot run: a missing file, tool or report section is a
failure. Each check but the final netlist's proof has a ``test-*`` target
that plants a fault, kept small under ``tests/cases/``, and passes only when
the check fails on it. Logs go to
``build/checks/``.

Every check also runs on the two-lane derivative with its design file
(``DESIGN_FILE=designs/foulard_dmm_2l.json``), which selects its block files,
its build folder and its logs in ``build/foulard_dmm_2l/checks/``. The
simulations of the RTL (the gate watch, the reset check and the wake-up and
stop-on-error benches) then take the design file's define
``DMM_SHELL_LANES=2``, and the proofs read the RTL with it. The derivative's
own values are named in the sections below.

The checks read the final layout: the routed netlist and database of the final
stage (tree, hold, port-buffer and ECO cells included) and the parasitics that
``make views`` extracts. The floorplan check, and the spare-cell check and the
equivalence proof of CI, read the placed design. A make variable names another
design where one is wanted (``CHECK_NETLIST``, ``CLOCK_DB``,
``POWER_NETLIST``, ``SCAN_NETLIST``, ``RESET_X_NETLIST``,
``EQUIVALENCE_NETLIST``, ``FLOORPLAN_CHECK_DB``, ``SPARE_DEF``), so that the
same checks can run on an ECO layout (section "Checks on an ECO layout").
The checks read these files and never build
them, so ``make checks`` after the flow starts no stage of it; ``make
signoff`` builds the layout and the views first.

.. list-table::
   :header-rows: 1

   * - Target
     - Check
     - Limit
     - Planted fault
   * - Utilization, outline, keep-outs, pin sides, macro orientation, scan
       chains, routing layers
     - ``make check-floorplan`` (``scripts/check_floorplan.tcl``)
     - 54% within 1 point, without the spare cells (reported, not judged, on
       an ECO layout); 3:2 within 1%; the rest as below
     - ``make test-check-floorplan``: one fault for each item, and a spare
       flop put to use (``tests/cases/floorplan_faults.tcl``)
   * - Signal pins, their order and the outline against release 1.4's
       abstract
     - ``make check-pins`` (``scripts/check_pins.py``)
     - every signal pin of release 1.4's LEF (commit e16ff05) in the same
       order, with the same layer, shapes, direction and use, and the same
       size; ``VDD`` and ``VSS`` left out
     - ``make test-check-pins``: ``apb_paddr[2]`` moved in a copy of the
       built LEF
   * - The derivative's signal pins on release 2.0's sides in release 2.0's
       order
     - ``make check-pin-sides`` (``scripts/check_pin_sides.py``)
     - every signal pin of release 2.0's LEF (commit fcfc154) on the same
       edge, in the same order along it, with the same layer, width, depth,
       direction and use
     - ``make test-check-pin-sides``: two west pins swapped and
       ``res_valid`` moved to the west edge (``tests/cases/pin_sides/``)
   * - Spare cells: groups, mix, runs, keep-outs, distance, ties, spare flop
       clocks, no change since the floorplan; on an ECO layout, the spares in
       use against the change's list
     - ``make check-spares`` (final DEF, or ``SPARE_DEF``), ``make
       check-spares-place`` (placed DEF) (``scripts/spare_figures.py``)
     - 48 groups of 16 cells (55 in the derivative); every standard cell and
       row site within 20 um of a group centre; the rest as in section "Spare
       cells"
     - ``make test-check-spares``: a two-group case that must pass and six
       faults (``tests/cases/spare_faults/``)
   * - SLVT share of the standard-cell instances
     - ``make check-slvt`` (``scripts/slvt_share.py``)
     - at most 28%
     - ``make test-check-slvt``: ``tests/cases/slvt_heavy.v``
   * - Flops behind clock gates, by structure
     - ``make check-gating`` (``scripts/gated_share.py``)
     - at least 90%, and a release's own target in ``GATING_TARGET``
     - ``make test-check-gating``: ``tests/cases/gating_sparse.v``, and the
       used spare flop of ``tests/cases/scan_used/`` counted as ungated
   * - Clock skew, insertion delay, port-register spread at SS and FF
     - ``make check-clocks`` (``scripts/clock_report.tcl``)
     - skew 10% and insertion delay 40% of the period; port registers 30 ps
       from their mean
     - ``make test-check-clocks``: the placed design, which has no tree
   * - Idle over full-load standard-cell power
     - ``make check-power`` (``scripts/power_windows.tcl``)
     - at most 15%; release 2.0's target of 11% reported beside it
     - ``make test-check-power``: ``tests/cases/power_busy_idle/``
   * - Standard-cell power by clock-tree level (a record for the idle
       budget)
     - ``make power-levels`` (``scripts/power_levels.tcl``)
     - levels within 1% of the power check's totals
     - ``make test-power-levels``: the idle dump cut in its window, and the
       netlist with nothing on the ``clk`` port's net
       (``tests/cases/power_levels/``)
   * - Flops with no clock edge in the idle stretch; macros clocked in it
     - ``make check-idle-clocks`` (``scripts/idle_clocks.py``)
     - at least 90%; no clocked flop outside the list of units clocked in
       idle; no macro clocked; at most ``IDLE_MAX_CLOCKED`` flops clocked, and
       every used spare flop clocked, where given
     - ``make test-check-idle-clocks``: ``tests/cases/idle_clocks/``, a unit
       gate enabled by a tie-high cell, a macro clocked from the port, and
       three cases of a used spare flop (on the clock port, listed and not
       listed, and below its unit gate)
   * - Scan shift through every chain
     - ``make check-scan`` (``scripts/scan_chains.py``,
       ``tb/scan_flush_tb.sv``)
     - 16 chains; every flop on a chain but the unused spare flops; a used
       spare flop in the hop of section "Scan rule for spares"; every chain
       returns its pattern after its length
     - ``make test-check-scan``: ``tests/cases/scan_broken_chain.v``; a
       spare flop put to use and an ordinary flop on no chain
       (``tests/cases/spare_faults/``); a stand-in with a used spare flop,
       whose flush must pass, and four faults of its hop
       (``tests/cases/scan_used/``)
   * - No control output unknown after reset
     - ``make check-reset-x`` (``tb/reset_x_tb.sv``)
     - none unknown, on the RTL and the routed netlist
     - ``make test-check-reset-x``: ``tests/cases/reset_x_unreset.sv``
   * - Wake-up and idle register access at the ports
     - ``make bench-wake`` (``tests/bench/dmm_wake_tb.sv``)
     - every run ends with BENCH PASS
     - ``make test-bench-wake``: eight faults, each with the runs that must
       fail on it (``tests/cases/wake_faults/``)
   * - Stop on error and its record at the ports
     - ``make bench-stop`` (``tests/bench/dmm_stop_tb.sv``)
     - every run ends with BENCH PASS
     - ``make test-bench-stop``: four faults, each with the run that must
       fail on it and its message (``tests/cases/stop_faults/``)
   * - Triangle runs that share a vertex, at the ports
     - ``make bench-fan`` (``tests/bench/dmm_fan_tb.sv``)
     - every run ends with BENCH PASS
     - by hand: three runs fail on the single-path accumulator of commit
       3917e0a, and ``fan_five_period``, ``fan_step122_period``,
       ``fan_step10_b3_period`` and ``bipyramid_step5_period`` on the
       accumulator of commit b0d4b6c; ``fan_banks_intake`` on sign-off's
       mutant 9 (section "Surviving mutants").
       ``make bench-fan-orders`` fails on the present accumulator,
       a listed miss (section "Shared-vertex bench")
   * - The accumulator's banks, cycle by cycle
     - ``make bench-accum`` (``tb/unit/dmm_accum_tb.sv``)
     - every seed ends with BENCH PASS
     - ``make test-bench-accum``: fourteen faults, each with the message that
       the bench must print (``tests/cases/accum_faults/``)
   * - The corners of the accumulator's two add paths
     - ``make bench-accum-paths`` (``tests/bench/dmm_accum_paths_tb.sv``)
     - every seed ends with BENCH PASS and every pass reaches its corners
     - ``make test-bench-accum-paths``: the same fourteen faults, each with
       its message (``tests/cases/accum_faults/``)
   * - Clock-only surviving mutants in the gate watch
     - ``make test-gate-watch-mutants``
     - the gate watch fails on every one and names its gate, but for the
       listed misses (103, which the derivative's draw numbers 105)
     - the mutants themselves (``tests/cases/gate_watch_mutants/``)
   * - Placed netlist equal to the RTL
     - ``make equivalence``
     - a proof (exit 0 of the checker)
     - ``make test-equivalence``: the first LVT AND2 of the APB slave made
       an OR2 (``tests/cases/equivalence_fault.sed``)
   * - Final netlist equal to the RTL
     - ``make equivalence-final`` (in ``make signoff``)
     - a proof (exit 0 of the checker) in each of its two jobs
     - none of its own (section "Equivalence")
   * - The same GDS from the same DEF
     - ``make check-gds-repeat`` (``flow/stream.py``, ``flow/gds_dates.py``)
     - two streams of the final DEF, a second apart, with the same sha256
     - ``make test-check-gds-repeat``: the two streams without the fixed
       dates
   * - Hold cells by the class of the endpoint they serve (a record)
     - ``make hold-classes`` (``scripts/hold_classes.tcl``)
     - no limit; fails when the layout holds no hold cell or a stage's DEF
       is missing
     - ``make test-hold-classes``: the placed design, which has no hold cell

The limits of the SLVT share, the gate share and the idle power are those of
the Foulard-DMM statement of work (section "Targets"). The idle-clock share
takes the gate share's 90% and holds it on the activity of the idle stretch
instead of the netlist's structure. A release's own targets of gate share and
flops clocked in idle (98% and 119 for release 2.0, specification, section
"Hold and power") reach the checks through ``GATING_TARGET`` and
``IDLE_MAX_CLOCKED``. Release 2.0's ``make signoff`` passes neither, so its
checks judge the statement of work's limits and print the figures. Release
2.0's targets carry over to the derivative, and the Makefile sets both for
its design file. The second lane adds no flop that clocks in idle, because
the two lanes share the shell pass's unit gate and its reset copy, so the
count stays 119. Release 1.4's own checks of its ECO layout (the power
against release 1.3, the spares of the change and the proof of the ECO
netlist) retired with its patch and are described as they ran at commit
e16ff05 (section "Checks on an ECO layout").

Floorplan and scan
------------------

The check reads the placed database and the block's setup file.

* Utilization is the flow's own measure (``flow/checks.tcl``): standard cells
  (fill left out), taps and macros over the core. The core was sized for the
  logic, and the spare cells come on top of it (specification, section "Spare
  cells (release 1.3)"), so the check takes the area of the cells named
  ``spare_*`` off before it judges. The target is 54% and the tolerance is the
  floorplan stage's, one point. The result line gives the figure without the
  spare cells and the total with them.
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
  or from a flop of the other clock. An unused spare flop is left out and
  counted: its name is a spare flop's and its ``D``, ``SE`` and ``SI`` are on
  a spare tie net, as in section "Scan rule for spares". Any other flop on no
  chain fails, a spare flop put to use among them.
* Signal and clock layers in the setup file and in the database lie within M1
  to M7, no port is above M7, and every shape on M8 and M9 belongs to a supply
  net.

On an ECO layout, ``FLOORPLAN_CHECK_DB`` names its routed database and
``SPARES_USED`` the change's list of used spares. A routed layout holds the
tree, hold and port buffers that the placed design's target leaves out, so
its utilization is printed and not judged. The target is held by the placed
design of the release. The flow's own spare rule, the last step of
``flow/checks.tcl``, fails on every used spare and on a database read from
DEF, which carries no ``dont_touch`` marks. On an ECO layout the check
therefore leaves the spares to ``make check-spares`` with the change's list.
The other items are judged as on the placed design.

``make test-check-floorplan`` plants its faults in a copy of the placed
database (``tests/cases/floorplan_faults.tcl``): die and core 30 um taller,
replica A turned to face replica B, a row inside the keep-out east of replica
C, ``vtx_valid`` moved to the east edge, the last flop of chain 3 fed from
``scan_in[4]``, the spare flop ``spare_r2_c4_sdfh_1`` put to use (its ``D``
moved from the tie net to the ``test_mode`` net) and left off the chains, and
signal routing allowed up to M9. The test passes only when the check fails and
its log holds a line for each item, among them ``utilization  FAIL 44.`` for
the taller core. Its scan pattern is ``flops on no chain``, which the chain-3
fault alone also prints, since the flops of the broken chain are on no chain.
So the test does not show on its own that the used spare flop is counted;
``make test-check-scan`` is the test that names a used spare flop.

Pins against release 1.4
------------------------

Release 2.0 keeps release 1.4's pins, pin order and outline, so that it drops
into the cluster floorplan in release 1.4's place. ``make check-pins``
(``scripts/check_pins.py``) reads release 1.4's abstract from the
repository's history (``git show e16ff05:views/foulard_dmm.lef``) and the
abstract that ``make views`` just built (``build/flow/views/foulard_dmm.lef``).
It fails when the sizes differ, when a signal pin is missing or added, when
the signal pins stand in another order, or when a pin has another layer,
shape, direction or use. The supply pins (``USE POWER`` and ``GROUND``) are
left out and named, since release 2.0 widens their straps. A clone without
commit e16ff05 cannot read the released abstract, and the check fails.

``make test-check-pins`` copies the built abstract with the first
coordinate of ``apb_paddr[2]``'s rectangle moved and must see the check fail
with ``1 pins with other shapes``.

Pins of the derivative
----------------------

The derivative has an outline of its own, so ``make check-pins`` cannot hold
it to release 1.4's abstract and is not run for it. Its pins keep release
2.0's sides and order, spread over the longer edges by the same pin script,
and ``make check-pin-sides`` (``scripts/check_pin_sides.py``) holds them to
that. It reads release 2.0's abstract from the repository's history (``git
show fcfc154:views/foulard_dmm.lef``) and the derivative's built abstract, or
the DEF that ``PIN_SIDES_LAYOUT`` names. Each signal pin's edge is the die
edge that its one shape touches, and the pins of each edge are ordered along
it (west and east from south to north, south from west to east). The check
fails when a signal pin is missing or added, stands on another edge, or
stands in another order along its edge, or when its layer, its width along
the edge, its depth into the die, its direction or its use differs. A pin
with more than one shape, or one that touches no edge or two, fails too.
Places along the edge and the outline are printed and not judged. Each edge's
line gives its first and last pin and their distance from the edge's start.

``make test-check-pin-sides`` plants two faults in a copy of the same file
(``tests/cases/pin_sides/``): ``vtx_data[5]`` and ``vtx_data[6]`` swap names,
and ``res_valid`` moves to the west edge. The check must fail with ``west: 1
pins on another side than released (res_valid from east)`` and ``west: order
differs``. CI runs both on the derivative's placed DEF. On the placed DEF of
the derivative at commit 9603aaf, the check passed with 445 of 445 signal pins
(196 west, 119 south and 130 east), and the test failed the planted copy as
it must.

Spare cells
-----------

``make check-spares`` judges the spare cells of the final DEF, and ``make
check-spares-place`` those of the placed DEF, against the rules of the
specification (section "Spare cells (release 1.3)"). ``make checks``, and so
``make signoff``, runs ``make check-spares``. ``make ci`` runs ``make
check-spares-place`` and ``make test-check-spares`` after the flow through
global placement. These targets stand in ``tools/spares.mk``.

Both checks run ``scripts/spare_figures.py``, which reads the DEF with the LEF
files of the three cell flavours and of the macros, and prints one line a
figure and a last line ``spare_figures: PASS`` or ``spare_figures: FAIL``
with the reasons. A file that cannot be read or
parsed fails. Each target first runs the script on the floorplan's DEF, whose
figures must pass too, and writes its spare list
(``build/checks/spares/floorplan.tsv``: name, master, x, y in database units,
orientation, group). The later stage is then held to that list, so that a
spare added, removed, resized or moved fails. The group count is the one that
the block's spare file sets (``spare_groups``): 48 for release 2.0, and 55
for the derivative, whose file sets it after sourcing release 2.0's.

.. list-table::
   :header-rows: 1

   * - Figure
     - Rule
   * - groups
     - 48 groups, named ``r<R>_c<C>`` on the grid and ``b<R>_c<C>`` in the
       south band
   * - mix
     - each group holds the 16 cells of its list, each of its LVT master
   * - runs
     - each group is one run of 119 abutting sites in one row, on the row's
       site grid and orientation, in the listed order from west to east, and
       no other cell or macro overlaps it
   * - fixed
     - every spare is ``FIXED`` in the DEF (the database writes FIRM and
       LOCKED as ``FIXED``)
   * - keep-outs
     - no spare overlaps a keep-out
   * - distance
     - the centre of every standard cell (fill, decap, taps and spares left
       out) lies within 20 um of a group centre, in a straight line
   * - sites
     - every row site outside the macros and their halos lies within 20 um of
       a group centre
   * - ties
     - every gate input and the flop's ``D``, ``SE`` and ``SI`` are on the
       group's net ``spare_<G>_tie_low``, which the group's TIELO drives and
       which reaches no other pin, and the gate outputs, the TIEHI output and
       the flop's ``QN`` drive nothing; the used spares of an ECO layout are
       left out
   * - clock
     - each spare flop's ``CLK`` is traced back through buffers, inverters
       and clock gates to the ``clk`` port, and at least one gate on the way
       is a unit gate (``*u_unit_gate*``), so the trunk, a gate that is not a
       unit gate, another port or an open pin fails; a used spare flop may
       instead be on the trunk, as below
   * - against
     - the spares of the floorplan's list, with the same masters and places
   * - used (ECO layout)
     - every spare in use is on the change's list with its master, and every
       listed spare is in use
   * - kept (ECO layout)
     - every spare off the list keeps each pin on its net of the release's
       final DEF

The keep-outs are found in the DEF and the LEF files: each macro with its
2 um halo, the strip in front of each macro edge that holds signal pins
(5 um deep from the macro edge, along the macro and its halo), each placement
blockage of the DEF, and the band 5 um inside each core edge that holds block
pins. The core is the extent of the rows. A group centre is the centre of its
run. The site figure finds the largest distance along each row from the
lower envelope of the squared distances to the group centres, so it is exact
at every site without visiting each one.

The floorplan has no placed standard cells and no spare clocks yet, so its
run judges the sites alone (``--floorplan``) and leaves the clock out. The
placed DEF holds the cells where global placement put them. Cells that lie
over a spare run or whose centre is inside a macro or its halo are counted
there and not judged (``--global-placement``), since legalization moves them.
The final DEF is judged in full.

Spares of an ECO layout
~~~~~~~~~~~~~~~~~~~~~~~

An ECO layout puts spares to use, so ``make check-spares`` takes its DEF from
``SPARE_DEF`` and the change's list of used spares from ``SPARES_USED``
(``patch/spares_used.tsv`` of the ECO layout: patch cell, spare, master and
box). A spare is in use when an input has left its tie net or an output
drives a load. The ``used`` figure names each used spare with its group,
place and nets, and fails on a spare in use that the list leaves out and on a
listed spare that is still free. The used spares are left out of the tie
rule. Every other spare is held to the release's final DEF, pin by pin, in
the ``kept`` figure. The used spare flop is the one spare flop that may take
its clock from the trunk, and then only from an ungated net of ``clk`` that
also clocks flops of both ``u_seq.control_enable*`` and ``u_seq.errors*``
(``SPARE_TRUNK_SINKS``). Every free spare flop must still be below a unit
gate.

In release 1.4, ``make test-eco-check-spares`` planted its cases in copies of
the ECO layout's DEF and list (``tests/cases/eco_spare_faults/``: a ``.sed``
file for the DEF and a ``.used`` file for lines added to the list). All cases
used group ``r2_c4``, far from the sequencer, where no change of release 1.4
takes a spare. The free flop of that group put to use, listed and moved onto
the trunk net ``clknet_leaf_32_clk`` had to pass. The check had to fail on
each of five faults: a NAND2 in use that the list leaves out, a free NOR2
input taken off its tie, a listed AND2 that is still free, the free flop
moved onto the trunk net without a listing, and a listed flop on the ``clk``
port's own net, which clocks no sequencer register. The test and its cases
named the nets of that ECO layout, so they retired with it in release 2.0.

Scan rule for spares
~~~~~~~~~~~~~~~~~~~~

The chain trace of ``make check-scan``
(``scripts/scan_chains.py``) counts every flop and latch of the netlist that
no chain passes. It leaves out a flop only when its name is a spare flop's
(``spare_<G>_sdfh_<n>``) and its ``D``, ``SE`` and ``SI`` are all on a spare
tie net (``spare_<G>_tie_low``). Any other flop outside the chains fails the
check and is named, a spare flop put to use among them. The trace also
requires exactly 16 chains (``SCAN_CHAINS``). This runs before the shift
simulation. The chain trace of ``make check-floorplan`` applies the same
rule to the placed database, and counts the flops on no chain without naming
them.

A spare flop that an ECO puts to use is named by the change's list
(``SPARES_USED``) and must take a hop that keeps shift hold safe. It must be
on the chain that holds a flop of ``u_seq.control_enable*``. Its clock must
come from a clock port through buffers and inverters only, with no clock gate
on the way. The flops on either side of it must be flops of ``u_seq.*``, each
clocked ungated from the same port. A hop beside a gated flop or a flop of the
other clock would need hold in shift that the spares cannot give. The log
gives the used flop's chain, the chain's length, its place from the scan
output and its two neighbours.

Planted faults and figures
~~~~~~~~~~~~~~~~~~~~~~~~~~

``make test-check-spares`` first requires the script to pass on a small layout
of two groups (``tests/cases/spare_figures/two_groups.py`` writes its DEF).
It then plants each fault of ``tests/cases/spare_faults/`` with ``sed`` in a
copy of the placed DEF and passes only when the script fails and reports the
fault: a group without its second NOR2, a NAND2 moved in front of the triangle
store's pin edge, one moved into the soft blockage, one moved 3.2 um from the
south core edge, a spare flop clocked from the ``clk`` port's own net, and a
NAND2 input taken off the tie net. ``make test-check-scan`` adds a stand-in
netlist with one unused spare group (``tests/cases/spare_figures/scan_spare.v``),
on which the trace must pass, and two planted faults on which it must fail: the
spare flop's ``D`` moved to a logic net, and an ordinary flop on no chain.

A third stand-in (``tests/cases/scan_used/netlist.v``, with its list
``spares_used.tsv``) holds a used spare flop in the hop between
``u_seq.errors_reg`` and ``u_seq.control_enable_reg`` on chain 0, through a
spare inverter. The trace must pass on it, and its flush must pass in the
simulator. Four planted copies must fail the trace: the neighbour
``u_seq.errors_reg`` clocked below a unit gate, the control register moved to
another chain, the used flop clocked below the unit gate, and the used flop
taken off the chain. ``make test-check-gating`` reads the same stand-in with
its list and must name the used flop as ungated from ``clk``.

The figures below come from the first flow run with spare cells, built from
commit dfb1864 with the spare-cell flow scripts before their commit (floorplan
DEF sha256 4f94b6a33b11, placed DEF 7ecc282b49b3, final DEF 6d33f0107fad,
final netlist ec28edcda860), checked with the scripts of commit dffb7c5.

.. list-table::
   :header-rows: 1

   * - Figure
     - Floorplan
     - Placed (``make check-spares-place``)
     - Final (``make check-spares``)
   * - groups
     - 48 (40 on the grid, 8 in the band), 768 cells
     - the same
     - the same
   * - mix, runs, fixed, ties
     - 48 of 48 groups, 768 of 768 spares FIXED
     - the same, with 336 cells of global placement over 39 runs not judged
     - the same
   * - keep-outs
     - 0 spares in 14 macros with halos, 14 pin-edge strips, 1 blockage and
       the west, south and east bands
     - 0
     - 0
   * - distance
     - not judged (no cell placed)
     - 18.21 um over 49,274 cells (144 inside a macro or halo not judged),
       ``output3466`` to group ``b0_c3``
     - 18.23 um over 51,292 cells, ``output3466`` (the port buffer at
       130.842, 1.080 um) to group ``b0_c3``
   * - sites
     - 18.34 um over 1,143,921 sites, the site at 130.815, 1.215 um to group
       ``b0_c2``
     - the same
     - the same
   * - clock
     - not judged (no spare flop clocked yet)
     - 48 of 48 below a unit gate: ``u_unit_gate_accum`` 15, ``_dir`` 8,
       ``_fnorm`` 8, ``_spass`` 6, ``_leaf`` 5, ``u_intake.u_unit_gate`` 5,
       ``u_result.u_unit_gate`` 1
     - the same
   * - against the floorplan
     - 
     - 768 spares, none missing, added or changed
     - the same

On the final netlist of the same run, ``make check-scan`` traced 7,667 flops
on 16 chains and left out the 48 unused spare flops, and the flush passed on
16 of 16 chains over 567 shifts. ``make test-check-spares`` passed on the
placed DEF above with all six faults caught (45 s), and ``make
test-check-scan`` passed with both spare faults caught. The script takes about
5 s on the floorplan DEF and 15 s on the final DEF.

The check does not judge where each group stands against its grid point or
band lattice point, which group's clock net a flop takes (only that a unit
gate is above it), or the ``dont_touch`` marks, which the DEF does not carry.
The halo, strip and band widths are the script's defaults, not read from the
database.

Clocks
------

The check reads the final database with the Liberty files of one corner at a
time (SS, then FF), the functional constraints and propagated clocks, with the
wires that ``make views`` extracts (``build/flow/views/foulard_dmm.spef``, one
set of extraction rules for every corner). A database named by ``CLOCK_DB``
takes wires estimated from its placement unless ``CLOCK_SPEF`` names its own. It
fails when no buffer or inverter stands between a clock port and its sinks. For
each clock it gives the late arrival of the rising edge at every register and
macro clock pin, the skew over the registers (latest less earliest arrival) and
the insertion delay over both. Macros may be clocked apart from the registers
on purpose, for hold at their inputs, so each macro clock pin is held within
the skew budget of the registers' mean instead. The registers on port paths are
those that the stream and APB inputs reach and those that drive the outputs;
each one's arrival against their mean goes to
``build/checks/clocks_CORNER.tsv``.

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
   routed netlist in the simulator, from all X, with the kit's cell functions,
   the project's clock-gate models, empty models of the fill, tap and decap
   cells, and the macro models. It prints ``FIGURE load_start_ns``,
   ``load_end_ns``, ``idle_start_ns`` and ``idle_end_ns``, which go to
   ``build/checks/power/windows.txt``.
2. The workload runs twice more, each time dumping the block's nets and cell
   pins to a VCD file over one window (from 100 ns before it). Each run must
   print the same windows. The dumps are made again only when a simulation
   input changes (``build/checks/power/inputs.sha256``).
3. ``scripts/power_windows.tcl`` reads the routed netlist, the functional
   constraints with propagated clocks and the extracted parasitics of the
   views. Every net with a load must have parasitics; drivers whose net has no
   load are counted apart. It reads each dump for its window alone
   (``read_vcd -scope foulard_dmm_tb/dut -begin_time -end_time``), requires
   the activity of at least 95% of the pins, and reports power at the typical
   corner.

The log also gives the clock network's share of the idle standard-cell power.
The clock group holds the tree's buffers and inverters, every clock gate (the
macros' gate copies included) and the macros' clock buffers, with the
switching power of every clock net, whose load includes the flops' clock pins.
The flops' internal power on a clock edge stays in the sequential group,
because power analysis gives a cell's internal power whole and not pin by pin.
The log therefore gives the clock group alone and the clock group with the
internal power of every flop, an upper bound that also counts the flops' data
pins.

The check fails above the statement of work's limit of 15%. Release 2.0's
target of 11% (specification, section "Hold and power") is printed on a line
of its own, met or missed, and fails nothing. The derivative takes the same
target, and its line reads ``power: foulard_dmm_2l target``. The workload runs at the
period of ``DESIGN_FILE``, 1.000 ns unless it is set. On release 2.0's final
layout (run ``route_2_0_d``), ``make check-power`` ended:

.. code-block:: text

   power: release 2.0 target: 9.9% against at most 11% (met)
   power: idle over full-load standard-cell power 9.9% (typical corner, wires from
     build/flow/views/foulard_dmm.spef, propagated clocks), at most 15%: PASS

Release 1.1's objective of 9% (specification, section "Idle budget of
release 1.1") was printed the same way until release 2.0. It was missed
(10.1% on route 9, final DEF sha256 ab49ef42fbd7) and retired with the 1.x
line, together with ``signoff/pending``, where it stood. Until release 1.2
the check failed at 9%, so the release 1.1 results below read FAIL for a
figure within the statement of work's limit.

Idle clocks
-----------

``make check-idle-clocks`` reads the idle dump of the power check, so no
simulation is added. For every flop of the routed netlist (every sequential
cell but the clock gates) it counts the rising edges at the flop's own clock
pin within the idle window, and the share of flops that get none must be at
least 90%. The clocks ``clk`` and ``pclk`` must run in the window, or the count
would mean nothing. The clocked flops are counted by unit (the first level of
the instance name, with the reset copies at the top level) and listed in
``build/checks/idle_clocks.tsv``.

The specification (section "Clocks, resets and gating") lets the sequencer
with the unit-gate enable registers, the synchronizers, the reset copies, the
register crossing and the APB register file clock in idle. The check takes
these as the name patterns ``u_seq.*``, ``u_apb.*``, ``u_cdc.*``,
``u_rst_sync_*.*``, ``*_sync.stage_*`` and ``reset_*``, and fails on any
clocked flop outside them, which it names. The structural share of ``make
check-gating`` stays beside it: a flop behind a gate can still clock in idle
when its enable is held open.

A spare flop that an ECO puts to use keeps its top-level spare name, so no
unit pattern covers it. With ``SPARES_USED`` the check takes each used spare
flop of the change's list as one more name that may clock in idle, and fails
when that flop gets no clock edge in the window, because the register that it
holds is written in idle. ``IDLE_MAX_CLOCKED`` holds a release's own count of
flops clocked in idle.

The check also counts the rising edges at the clock pins (``*clk``) of every
macro, and by default (``IDLE_MACROS=must-idle``) fails on any macro clocked
in the window, as release 1.1 requires. ``IDLE_MACROS=reported`` lists such
macros without failing, as for release 1.0, which clocks the three
vertex-store replicas on every edge. On route 6 it reports
``u_vstore_a.u_ram``, ``u_vstore_b.u_ram`` and ``u_vstore_c.u_ram`` with 4,000
edges each (``runs/power_levels.rst``).

``make test-check-idle-clocks`` simulates a small netlist
(``tests/cases/idle_clocks/``) whose second unit gate also clocks a macro,
with ``u_seq.*`` as the one pattern. The check must pass on it as generated,
and fail with the unit gate enabled by a tie-high cell and with the macro
clocked from the port. Three cases make a flop of the second unit the used
spare flop ``spare_r0_c0_sdfh_1``. On the clock port and listed, it must pass
with a count limit of 2 and fail with a limit of 1. On the clock port and not
listed, it must fail as a clocked flop outside the list. Left below its closed
unit gate and listed, it must fail because it gets no clock edge.

``make power-levels`` reads the power check's netlist, wires, corner and
dumps, and splits each window's standard-cell power by level of the clock
trees, traced from the clock ports. It writes ``build/checks/power/levels.tsv``
and fails when the levels do not add up to the power check's totals within
1%. The method and route 6's figures are in the specification (section "Idle
power by tree level") and in ``runs/power_levels.rst``.

Repeated GDS stream
-------------------

The GDS writer stamps the library and each cell with the time of writing, so
every stream that make writes has its dates cleared afterwards
(``flow/gds_dates.py``), and one DEF gives one GDS. ``make
check-gds-repeat`` streams the final DEF (or ``GDS_REPEAT_DEF``) twice, a
second apart, into ``build/checks/gds_repeat/``, and fails unless the two
files have the same sha256. ``make test-check-gds-repeat`` runs it with the
dates left as written (``GDS_DATES=true``) and must see it fail with
``two streams of ... differ``.

Hold cells by class
-------------------

``make hold-classes`` (``scripts/hold_classes.tcl``) reads the final
database at FF with extracted wires, and the DEFs of the tree and global
route stages. It sorts the hold cells by the class of the endpoint that each
serves (port path, scan input, macro input, other register), with the delay
they add and the stage that added them, into
``build/checks/hold_classes.txt``. It is a record with no limit, and it
fails when it cannot run or finds no hold cell. ``make test-hold-classes``
runs it on the placed design, which has none.

Wake-up bench
-------------

``tests/bench/dmm_wake_tb.sv`` drives the block at its ports and checks every
record against the model's case sets. It covers rows P1 and P2 of the design
review's release 1.1 table. Sign-off runs it as an extra bench
(``[[extra_bench]]`` in both configurations) in its coverage and
mutant checks only, not in its bench group. Sign-off's configurations add
to the seven runs below a run of ``idle_start`` from an all-zero start
(``+verilator+rand+reset+0``), since the others start from one random state
and a register without a reset then never starts at 0 (section "Surviving
mutants"). ``make bench-wake`` builds the bench as sign-off builds its
benches and runs the seven. ``make ci`` runs its planted faults
(``make test-bench-wake``), and the function step of ``make ci`` runs the
bench itself in sign-off's coverage and mutant checks.

.. list-table::
   :header-rows: 1

   * - Run
     - Case
   * - ``idle_start``
     - clusters from idle on each stream
   * - ``reset_first_beat``
     - first beats valid in the first cycle after power-on, after a reset in
       mid-pass and after a reset in idle
   * - ``vertex_pause``
     - vertex-source pauses in the direction pass, long enough for the intake
       to drain
   * - ``triangle_pause``
     - triangle-source pauses in the triangle pass
   * - ``error_pauses``
     - triangle pauses before triangles dropped for an index error and before
       the last dropped triangle, and stray beats from idle, with ``ERRORS``
       read after each
   * - ``apb_idle``
     - register reads and write-one-to-clear in the idle stretch, each within
       8 wait states
   * - ``apb_reset_idle``
     - ``presetn`` alone in idle, then an access in its first cycle, with no
       stale acknowledge

``make test-bench-wake`` plants each fault in a copy of the RTL and passes only
when the runs listed for it fail. On the release 1.1 RTL (commit 3bc7447) all
seven runs pass (0.6 s together) and every fault fails its runs:

.. list-table::
   :header-rows: 1

   * - Fault
     - Runs that must fail
     - Runs that fail
   * - ``intake_wake_late_unmasked``: the intake's enable register without
       the port's transfer, and its beat offered without the enable
     - ``idle_start``, ``reset_first_beat``, ``vertex_pause``
     - all seven
   * - ``tri_intake_wake_late_unmasked``: the same in the triangle intake
     - ``error_pauses``
     - ``error_pauses``
   * - ``intake_enable_late``: the intake's framing gate opened one edge after
       the beat is handed over
     - ``idle_start``, ``reset_first_beat``, ``vertex_pause``
     - all seven
   * - ``intake_enable_late_in_cluster``: the same, only inside a cluster
     - ``vertex_pause``
     - ``idle_start``, ``vertex_pause``
   * - ``tri_intake_enable_late``: the triangle intake's framing gate opened
       one edge late
     - ``error_pauses``
     - ``error_pauses``
   * - ``ready_in_reset``: ``vtx_ready`` set by the reset
     - ``reset_first_beat``
     - ``reset_first_beat``
   * - ``core_end_gated``: the crossing's core end clocked only in a reset or
       a cluster pass
     - ``apb_idle``
     - ``idle_start``, ``reset_first_beat``, ``error_pauses``, ``apb_idle``,
       ``apb_reset_idle``
   * - ``acknowledge_kept``: the APB end's acknowledge kept over an APB reset
     - ``apb_reset_idle``
     - ``apb_reset_idle``

In release 1.0 ``tri_intake_enable_late`` also failed ``triangle_pause``. Since
release 1.1 a clean triangle waits one cycle for the face-normal unit to wake,
which hides the late framing enable, so only triangles dropped for an index
error show it.

No run catches either half of the wake-up fix alone. Each was planted by hand
in a copy of the release 1.1 RTL (the enable register without the port's
transfer, or the beat offered without the enable, in each intake), and all
seven runs passed on each of the four copies. The enable register alone makes
the unit take the beat one edge later, and the mask alone lets the beat meet a
unit that the port's transfer has already woken. Neither changes the port
waveform or a record.

Stop-on-error bench
-------------------

``tests/bench/dmm_stop_tb.sv`` drives the block at its ports with
``CONTROL.stop_on_error`` set or clear and checks every record, the stop and
the registers read at it against the model (interface specification, section
"Stop on error"). It covers rows E1 to E4 of the design review's release 1.2
table. Its case sets are ``tests/cases/stop_edge``, ``stop_full``,
``stop_kinds``, ``stop_off``, ``stop_resume`` and ``stop_stray``, written from
the model by ``python3 tests/bench/gen_stop_cases.py``. Each set holds the top
bench's files (``vtx``, ``tri``, ``exp``, ``idx``) and ``stop.hex``, the
model's stops with the ``CLUSTERS`` and ``ERRORS`` values read at each.

Since release 2.0 the bench also checks release 1.4's stop record
(interface specification, section "Stop record"), as release 1.4's patch
stated it for the patched copy: ``ERRORS`` reads bit 9 set at each stop, the
resume clears it with 0x3FF, and a clear with 0x1FF, as a driver of releases
1.2 and 1.3 writes it, leaves 0x200 (rows M4 and M7 of the design review's
release 1.4 table). With the gate monitor bound (``STOP_MONITOR`` set to
``tb/dmm_gate_monitor.sv`` and ``STOP_PLUSARGS`` to ``+watch_gates``) the
run ``resets_stopped`` also fails on any unit gate that clocks while
``stopped`` is cleared in idle.

Like the wake-up bench it is an extra bench of both configurations, so
sign-off runs it in its coverage and mutant checks and not in its bench
group. ``make bench-stop`` builds it with Verilator as sign-off builds its
benches (``STOP_THREADS`` build threads, 4 by default) and runs each run with
``+seed=1`` and the ``clk`` period of the design file (1.000 ns unless
``DESIGN_FILE`` names the 900 MHz one), each within 120 s. A run passes when it
exits 0, prints no ``BENCH FAIL`` and ends with ``BENCH PASS``.

.. list-table::
   :header-rows: 1

   * - Run
     - Case
     - Review row
   * - ``back_to_back``
     - back-to-back full clusters with the flagged cluster's successor loaded
       and waiting: no triangle of the successor taken after the stop,
       ``CLUSTERS`` at the flagged cluster once ``busy`` is 0
     - E1
   * - ``late_vertices``
     - the same with the successor's vertices late, in the shell pass and
       after the stop
     - E1
   * - ``resume``
     - the resume sequence, then a second flagged cluster: two stops, each
       with ``CLUSTERS`` at its own cluster
     - E2
   * - ``stray_and_drop``
     - a stray triangle beat and a dropped cluster do not stop the block; the
       flagged cluster after them does
     - E3
   * - ``write_at_stop``
     - ``CONTROL`` writes swept across the stop edge: the stop wins for
       ``enable``, a flush written at the stop edge is ignored, and the stop
       takes ``stop_on_error`` from before the edge
     - E4
   * - ``no_stop``
     - ``stop_on_error`` at 0: flagged clusters do not stop the block, and
       the bit is taken at the edge that loads the end record
     - 
   * - ``resets_stopped``
     - each reset alone while stopped, then an access in the first cycle
       after it
     - 
   * - ``every_flag``
     - one flagged cluster of each end-record flag, each followed by a clean
       one that waits: every flag stops the block
     - 

``make test-bench-stop`` copies the RTL once for each fault of
``tests/cases/stop_faults/``, applies the fault's patch and checks that the
copy differs, then builds and runs ``make bench-stop`` on the four copies at
once (two build threads each). Each patch's header names the run that must
fail and a message that the run's log must hold. The test passes only when
every bench fails, its named run fails and that run's log holds the message.

.. list-table::
   :header-rows: 1

   * - Fault
     - Run that must fail
     - Message in its log
   * - ``stop_at_end_sent``: the stop clears ``enable`` at the edge that sends
       the flagged cluster's end record, not at the edge that loads it
     - ``back_to_back``
     - ``triangle beats of cluster 2 taken after the stop at cluster 1``
   * - ``write_wins``: a ``CONTROL`` write at the stop edge wins over the
       stop for ``enable``
     - ``write_at_stop``
     - ``a write at the stop edge won over the stop``
   * - ``stop_on_stray``: a stray beat between clusters also stops the block
     - ``stray_and_drop``
     - ``the flagged cluster after the stray triangle beat and the dropped
       cluster: not seen within``
   * - ``flush_at_stop``: a flush written at the stop edge flushes
     - ``write_at_stop``
     - ``with CONTROL at 0x5 before it: cluster``, the cluster after the
       flagged one never running

On the RTL of commit 6c93698, ``make bench-stop STOP_THREADS=1`` built the
bench in 4 minutes 24 seconds and passed all eight runs (1.2 s together). The
steps of ``make test-bench-stop`` were then run on one fault at a time with
one build thread (about 4 minutes a fault), to keep to one thread, and every
fault failed its run with its message. The runs that failed on each copy:

.. list-table::
   :header-rows: 1

   * - Fault
     - Runs that failed
   * - ``stop_at_end_sent``
     - all but ``late_vertices``
   * - ``write_wins``
     - ``write_at_stop``
   * - ``stop_on_stray``
     - ``stray_and_drop``
   * - ``flush_at_stop``
     - ``write_at_stop``

``make test-bench-stop`` itself, with its four builds at once, was not run at
that commit.

Release 1.2 ran the same bench and faults from ``eco/`` on the patched copy
of release 1.1's RTL (``make eco-bench`` and ``make test-eco-bench-faults``
in a checkout of commit de92b41). Since release 1.3 the change is in the RTL.
The bench runs on it as it was, but that it reads its case sets from
``tests/cases/``.

Flush bench
-----------

``tests/bench/dmm_flush_tb.sv`` drives the block at its ports around a flush.
Its case sets are written from the model by ``python3
tests/bench/gen_flush_cases.py``, which also checks that keeping the stale
beats would change the model's records. ``pclk`` is a whole number of ``clk``
periods (10 at 1.000 ns, 9 at 1.111 ns), so the write is applied at the same
edge in every trial. It is an extra bench of the three sign-off
configurations, so its runs count in sign-off's coverage and mutants and run
in ``make ci``.

.. list-table::
   :header-rows: 1

   * - Run
     - Case
     - Passes when
   * - ``start_sweep``
     - A loaded four-vertex cluster, ``CONTROL`` = 0x2, and its one triangle
       offered 12 to 32 ``clk`` edges after the write, one trial a step
     - each trial ends with the cluster run to its end record, discarded by
       the flush or dropped by matching, in that order over the sweep, with at
       least one discarded by the flush; the next cluster then runs with its
       records and ``ERRORS`` as due
   * - ``triangle_skid``
     - Defect input A: three beats of a triangle cluster offered, two taken, a
       flush, then a new cluster 4 on both streams
     - only the new cluster's 71 records, ``STATUS`` idle after the flush and
       ``ERRORS`` 0
   * - ``vertex_skid``
     - Defect input B: a vertex cluster's header and first vertex taken with
       ``CONTROL`` at 0x0, a flush, then a new cluster 3
     - only the new cluster's 70 records and ``ERRORS`` 0

On the RTL of commit d4feb25 every run fails at one and two lanes and at
1.000 and 1.111 ns: the sweep hangs with ``STATUS`` 0x11 and ``ERRORS``
0x100 at offset 21 (1.000 ns) and 19 (1.111 ns), and the skid runs see the
stale beats' records. On the mended RTL (commit 04f54ab) every run passes,
with the triangle discarded by the flush in 2 of 21 trials. Each half of the
mend alone still fails the sweep. Only the triangle's arrival is swept, at one
``pclk`` phase.

Crossing reset bench
--------------------

``tests/bench/dmm_cdc_reset_tb.sv`` is a unit bench of ``dmm_cdc`` and
``dmm_apb`` with the top's reset synchronizers. It holds the first stage of
the end-reset or the request synchronizer at its old value for one or two
``clk`` edges, which gives five orders of the two crossings. In each order it
resets one domain in idle, with the request toggle at either value and the last
access a write-one-to-clear of ``ERRORS``, and in steps of about 3 ns through a
``CONTROL`` write. Every trial ends with an access in the first ``pclk``
cycle after the release. A trial fails on any core-register access that the
reset alone makes, and on a request applied twice or lost.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit d4feb25, 1.111 and 1.000 ns
     - Commit bb79461
   * - ``apb_reset`` (180 trials)
     - FAIL (46 trials at 1.111 ns), in the orders with the end reset behind
     - PASS
   * - ``core_reset`` (180 trials)
     - PASS, since the core reset masks the ``clk`` end
     - PASS

``core_reset`` does fail on commit d4feb25 with that mask removed. The bench
is an extra bench of the three sign-off configurations. The force reaches
inside the unit, which sign-off's coverage and mutant runs accept.

Shared-vertex bench
-------------------

``tests/bench/dmm_fan_tb.sv`` drives the block at its ports with full clusters
whose triangles name one vertex, or one pair of vertices, in long runs. It
measures how fast the triangle stream is taken and the cluster period, and
checks every record, ``CLUSTERS`` and ``ERRORS`` against the model. Its case
sets are written from the model by ``python3 tests/bench/gen_fan_cases.py``.
Every cluster holds 128 vertices and 256 triangles, each of non-zero area,
with the first-beat bit on its first triangle beat and the last-beat bit on
its last.

.. list-table::
   :header-rows: 1

   * - Set
     - Clusters
     - Triangles
   * - ``fan_run``
     - 1
     - (0, a, a + 1) round the rim of the model's fan geometry, twice round
       its 127 rim vertices and two more, so vertex 0 is in every triangle
   * - ``fan_banks``
     - 4
     - the ``fan_steps`` order of step 1 with the centre numbered 0, 1, 2
       and 3, one cluster each: a centre in each of the four banks. The
       centre and the vertex whose number it takes trade places, so the
       geometry is that of ``fan_steps``
   * - ``pair_run``
     - 2
     - (5, 6, r) with r random, then (10, 11, 12 + j mod 100)
   * - ``fan_eight``
     - 10
     - eight fans of 32 triangles in turn, each round its own centre. The
       centres stand above a ring of 120 vertices and each is fanned over 33
       ring vertices. Vertices are numbered in the order in which the
       triangles first name them, as a vertex-cache order numbers them. Each
       cluster places the same mesh with its own rotation, grid and shells.
   * - ``fan_steps``
     - 126
     - (0, r(j), r(j + 1)) for j = 0 to 255 round the rim of the model's fan
       geometry, with r(j) = 1 + (m x j mod 127). Cluster k has the rim step
       m = k + 1, so every step from 1 to 126 is taken once. Step 1 is the
       order of ``fan_run``.
   * - ``fan_steps_b3``
     - 126
     - as ``fan_steps``, with the centre numbered 3 (bank 3) as in
       ``fan_banks``
   * - ``bipyramid``
     - 36
     - two fans taken in turn round one rim of 126 vertices, (0, s(j), s(j +
       1)) and then (1, s(j + 1), s(j)) for j = 0 to 127, with s(j) = 2 + (m
       x j mod 126), for every step m from 1 to 125 that is coprime to 126.
       Vertex 0 stands above the rim and vertex 1 below it, in banks 0 and
       1.
   * - ``same_bank``
     - 1
     - as ``bipyramid`` with m = 17, but with vertex 5 as the lower pole,
       so that both poles are in bank 0. Vertex 1 takes the place of vertex
       5 on the rim.
   * - ``fan_five``
     - 10
     - the ``fan_steps`` order of step 5, in every cluster
   * - ``fan_step122``
     - 10
     - the ``fan_steps`` order of step 122, in every cluster
   * - ``fan_step10_b3``
     - 10
     - the ``fan_steps_b3`` order of step 10, in every cluster
   * - ``bipyramid_step5``
     - 10
     - the ``bipyramid`` order of step 5, in every cluster

The torus runs measure the same figures on strip-ordered clusters, from the
top bench's ``torus`` and ``full`` sets. The sets with a rim step also hold
``step.hex``, the step of each cluster in order.

.. list-table::
   :header-rows: 1

   * - Run
     - Case
     - Passes when
   * - ``fan_intake``
     - ``fan_run`` into an idle block. The vertices are sent and loaded, then
       the triangles are offered in every cycle, and the sink is always ready.
     - the cycles from the first triangle beat taken to the last, both
       counted, are at most 256 + 12 (the fill of the triangle pass)
   * - ``fan_banks_intake``
     - each cluster of ``fan_banks`` as in ``fan_intake``
     - as ``fan_intake``
   * - ``pair_intake``
     - each cluster of ``pair_run`` as in ``fan_intake``
     - as ``fan_intake``
   * - ``torus_intake``
     - each cluster of ``torus`` as in ``fan_intake``
     - as ``fan_intake``
   * - ``fan_period``
     - ``fan_eight`` back to back, with the source and sink always ready
     - the median period over the clusters after the first two (``FIGURE
       cluster_cycles``) is at most 1,207 cycles at one lane and 840 at two,
       with the lane count read from ``STATUS``
   * - ``torus_period``
     - ``full`` once, back to back, as in ``fan_period``
     - as ``fan_period``
   * - ``fan_steps_intake``
     - ``torus`` as in ``torus_intake``, which gives the strips' intake (the
       most cycles of its clusters). Then a reset of both domains, and each
       cluster of ``fan_steps`` as in ``fan_intake``.
     - ``torus_intake`` passes, and every cluster of ``fan_steps`` takes at
       most the strips' intake
   * - ``fan_steps_b3_intake``
     - as ``fan_steps_intake``, with ``fan_steps_b3``
     - as ``fan_steps_intake``
   * - ``bipyramid_intake``
     - as ``fan_steps_intake``, with ``bipyramid``
     - as ``fan_steps_intake``
   * - ``same_bank_intake``
     - ``same_bank`` as in ``fan_intake``
     - the records match. The intake is printed and not judged. It shows
       the rate limit of one bank, because both poles are in bank 0 and
       only one of them can be its hot vertex.
   * - ``fan_five_period``
     - ``fan_five`` back to back, as in ``fan_period``
     - as ``fan_period``
   * - ``fan_step122_period``
     - ``fan_step122`` back to back, as in ``fan_period``
     - as ``fan_period``
   * - ``fan_step10_b3_period``
     - ``fan_step10_b3`` back to back, as in ``fan_period``
     - as ``fan_period``
   * - ``bipyramid_step5_period``
     - ``bipyramid_step5`` back to back, as in ``fan_period``
     - as ``fan_period``

The specification takes every triangle order of a full cluster at one
triangle a cycle after the fill, as strips are, and holds every order to the
cluster-period bound (sections "Pipeline and hazards" and "Cluster period").
The rim-step runs (``fan_steps_intake``, ``fan_steps_b3_intake``,
``bipyramid_intake``, ``same_bank_intake``) and the last four period runs
test that claim for fans and bipyramids whose rim is visited out of index
order. Steps 122 and 5 are the fan around vertex 0 and the bipyramid that
the present accumulator takes most slowly, and step 10 the slowest fan
around vertex 3. ``fan_banks_intake`` takes a fan around a vertex of each
bank, since each bank has its own queue and hot path. The intake is judged
against the strips' intake measured in the same run, so that the bound
follows the strips if the fill changes.

Every run also needs each record equal to the model's. The intake runs print
``FIGURE intake_cycles SET CLUSTER N`` and ``FIGURE tri_ready_low SET CLUSTER
N``, the cycles of that stretch in which a beat was offered and ``tri_ready``
was low. The rim-step runs print ``FIGURE strip_intake torus N`` and, for
each cluster, ``FIGURE step_intake SET STEP N LOW`` with the same two counts.
The judged ones close with ``FIGURE steps_over_strips SET OVER CLUSTERS``
(the clusters taken in more cycles than the strips) and ``FIGURE
worst_step_intake SET N STEP``, and every cluster over the strips' intake is
an error line that names its step.

``make bench-fan`` builds and runs the bench as ``make bench-stop`` does, with
the design file's period and defines, and ``FAN_SOURCES`` runs it on other RTL.
It runs every run but ``fan_steps_intake``, ``fan_steps_b3_intake`` and
``bipyramid_intake``. ``make ci`` runs it at one and two lanes, and the three
sign-off configurations run the same runs among their extra benches. The
three runs over every rim order fail on the present accumulator and run
apart, by ``make bench-fan-orders``, as a listed miss: a failing extra bench would fail sign-off's ``mutants``
check, whose runs must all pass with no mutant on.

On the single-path accumulator of commit 3917e0a ``fan_intake``,
``pair_intake`` and ``fan_period`` fail (374, 314 and 1,268 cycles at one
lane, 885 at two). On the accumulator of commit b0d4b6c, which gave up the
hot vertex to any vertex that met the main path's sum, 89 of the 126 rim
steps (261 to 288 cycles) and 25 of the 36 bipyramids (up to 289) took
longer than the strips, and ``fan_five_period``, ``fan_step122_period``,
``fan_step10_b3_period`` and ``bipyramid_step5_period`` took 1,223, 1,225,
1,233 and 1,223 cycles at one lane and 840, 842, 850 and 840 at two
(``FAN_SOURCES`` set to that commit's RTL). On the present accumulator (commit 0d47822) every record equals the
model's, and the runs give:

.. list-table::
   :header-rows: 1

   * - Run
     - One lane, 1.000 ns
     - Two lanes, 1.000 ns
   * - ``fan_intake``
     - 260 cycles, ``tri_ready`` low in 4
     - 260 cycles, low in 4
   * - ``fan_banks_intake``
     - 260 cycles for each cluster, low in 4
     - 260 cycles for each cluster, low in 4
   * - ``pair_intake``
     - 260 cycles for each cluster, low in 4
     - 260 cycles for each cluster, low in 4
   * - ``torus_intake``
     - 260 cycles for each cluster, low in 4
     - 260 cycles for each cluster, low in 4
   * - ``fan_period``
     - 1,195 cycles
     - 812 cycles
   * - ``torus_period``
     - 1,194 cycles
     - 811 cycles
   * - ``same_bank_intake``
     - 290 cycles (not judged)
     - 290 cycles
   * - ``fan_five_period``
     - 1,195 cycles
     - 812 cycles
   * - ``fan_step122_period``
     - 1,202 cycles
     - 819 cycles
   * - ``fan_step10_b3_period``
     - 1,203 cycles
     - 820 cycles
   * - ``bipyramid_step5_period``
     - 1,205 cycles
     - 822 cycles
   * - ``fan_steps_intake`` (listed miss)
     - 6 of 126 steps over the strips' 260: steps 5, 10, 110, 112, 117 and
       122, 261 to 265 cycles
     - the same
   * - ``fan_steps_b3_intake`` (listed miss)
     - 4 of 126 steps over 260: steps 5, 10, 117 and 122, 262 to 267 cycles
     - the same
   * - ``bipyramid_intake`` (listed miss)
     - 10 of 36 steps over 260: 5, 17, 29, 43, 53, 73, 83, 97, 109 and 121,
       262 to 271 cycles
     - the same

A bank takes one update a cycle of its hot vertex and one of its other
vertices together (specification, section "Pipeline and hazards"). The steps
that still stall send runs of rim vertices through one bank at two updates a
cycle besides its hot vertex, for longer than the bank's queue and the slot
buffer absorb. Full clusters in the three slowest orders still keep the
cluster-period bound, with 5, 4 and 2 cycles to spare at one lane and 21, 20
and 18 at two.

Accumulator benches
-------------------

Two unit benches check ``dmm_accum`` cycle by cycle: ``tb/unit/dmm_accum_tb.sv``
and ``tests/bench/dmm_accum_paths_tb.sv``. Each sends a seeded stream of
triangles, adds every update into a sequential reference in triangle order and
port order, and reads every word and the touched flags back from the macros
after each pass. Both keep the same cycle model of each bank, built from the
bank's issue rules as the RTL applies them:

* The queue holds 11 entries in arrival order and closes up as entries leave.
  An entry is marked while it updates the hot vertex.
* A triangle is taken while a slot is free and each target bank holds at most
  10 entries (named twice) or 9 (named three times) at the start of the
  cycle.
* The main path issues the oldest unmarked entry and the hot path the oldest
  marked one.
* The hot path takes the main path's entry instead when the queue holds 4 or
  more entries, the entry's word is in the main path's operand or sum stage,
  and the hot vertex's run is over (no hot vertex, or two taken triangles in a
  row that did not name it). Every queued entry of the new vertex is then
  marked and every other entry cleared.
* A dirty hot sum is given back through the main path on such a take and in
  any cycle with neither a main candidate nor a marked entry. The vertex is
  released once it is clean, the slot buffer is empty and the queue is empty.

Every cycle the model checks ``update_ready``, ``empty``, each bank's read
enable and address, and each write. A write is checked by address and by the
whole word, which must equal the reference's word of that vertex after the
last add that the model has put in the sum stage. A give-back carries the hot
vertex's last add.

The unit bench runs random, strip, fan, carry and exponent passes and a reset
in mid-traffic. The paths bench runs the same passes and adds passes that
drive the corners of the two paths, and fails a pass that does not reach its
corners. A pattern pass names its vertices by role (V and W heavy, x one of
four others of the bank, z a vertex of another bank), so its queues and paths
are the same for every seed.

.. list-table::
   :header-rows: 1

   * - Pass of the paths bench
     - Triangles
     - Must reach
   * - ``acquire fresh``, ``acquire held``
     - a heavy vertex between others of its bank (x V V x, x V x V)
     - a take from the operand stage, a take from the sum stage behind
       another word, and both paths issuing in one cycle
   * - ``acquire idle``
     - a backlog of V, then W in two triangles with one between that has no
       entry in the bank (VVV VVV WVz zzz WWz)
     - a take from the sum stage behind an idle main cycle, the old vertex's
       next update two cycles after its give-back, and its marked entries
       cleared by the take
   * - ``thrash``
     - two heavy vertices named by every triangle, then in turn up to three
       times in a triangle
     - give-backs on takes, one while a hot add is in flight, the old
       vertex's next update forwarded from the give-back, two marked entries,
       a take held back by the run, a run restarted after one quiet
       triangle, and a hot issue past an older unmarked entry
   * - ``give-back``
     - two heavy vertices and others of one bank in a fixed pattern
     - the old vertex's next update one and two cycles after its give-back,
       and a give-back while a hot add is in flight
   * - ``clean swap``
     - a heavy vertex, a stretch with no triangle in its bank, then another
     - an idle give-back, one in the cycle after a hot add, and a take with
       no give-back
   * - ``release gap``, ``release pass``, ``next pass``
     - a heavy vertex, a source gap of 1 to 39 cycles and the vertex again,
       then a pass that ends with the vertex hot and the next pass from the
       first cycle after the drain
     - a release, the vertex read in the cycle after its release, and read
       at most 3 cycles after its release in the next pass
   * - ``hot fan``, ``hot carry``
     - the fan and carry streams of the unit bench, placed so that the hot
       path takes the vertex
     - the count saturated on the hot path, a carry taken into the next hot
       add at once and a cycle later with an addend far above the sum, and a
       take from the operand stage whose sum carries
   * - ``fan rate``, ``pair rate``
     - (0, a, a + 1) round 127 vertices, and (5, 6, r) with r random, 256 each
     - at most 256 + 8 cycles, and no stall more than 8 cycles after the
       first triangle
   * - ``hot mix``
     - two passes of 600 random triangles over five vertices of one bank and
       three of another, with random gaps
     - a give-back on a take, an idle give-back, a hot add in the cycle after
       a give-back, a release, a take held back by the run, a restarted run
       and a queue of more than 8 entries
   * - ``hot reset``
     - a reset while a hot add is in flight, then a pass from the first cycle
       after it
     - the first triangle taken in that cycle

``make bench-accum`` runs seeds 1 to 8 of the unit bench and ``make
bench-accum-paths`` seeds 1 to 3 of the paths bench, at the design file's
period. Both are built without loop unrolling, which changes no output.
``make ci`` runs both targets and their planted faults in one chain of
release 2.0's design. The three sign-off configurations run seed 1 of each
bench among their extra benches, which sign-off builds and runs under its
coverage and mutant checks and not in its bench check.

The test targets plant each fault in a copy of one RTL file by a sed script
and run seed 1 of the bench on it. The script holds a comment for each bench,
named by its top module, with a line that the bench's log must hold.

.. list-table::
   :header-rows: 1

   * - Fault
     - First failures printed
   * - ``replace_without_give_back``: no give-back on a take
     - a missing write of the old hot vertex
   * - ``idle_give_back_with_hot_add``: an idle give-back while a marked
       entry waits
     - a write where none is due
   * - ``acquire_without_backlog``
     - writes and read addresses, since the sums stay exact
   * - ``hot_take_sum_inverted``: the first hot add takes the other sum
     - written words
   * - ``carry_plan_late``: the hot operand stage picks the plan of a take
       with the main path's carry of the current cycle
     - written words, one unit in the last place of a mantissa apart
   * - ``release_before_drain``
     - read enables
   * - ``clean_kept``: the clean flag not cleared by a hot add
     - missing give-backs and written words
   * - ``backlog_three``: a take from three entries instead of four
     - writes and read addresses
   * - ``run_ignored``: a take while the hot vertex's run goes on
     - read addresses
   * - ``quiet_kept_on_naming``: a triangle that names the hot vertex does
       not restart its run
     - ``update_ready`` and read addresses
   * - ``hot_newest_marked``: the hot path takes the newest marked entry
     - written words
   * - ``queue_depth_eight``: 8 queue entries
     - ``update_ready`` low where the model has room
   * - ``marks_neighbour_word``: an entry is marked when its word meets the
       hot word but for the lowest bit
     - read addresses
   * - ``marks_after_release``: entries stay marked against the hot word
       after the hot vertex is given up
     - read enables

Benches of the two-lane derivative
----------------------------------

With ``DESIGN_FILE=designs/foulard_dmm_2l.json`` the checks work in
``build/foulard_dmm_2l/checks`` and simulate the RTL at two lanes. The design
file's ``defines`` (``DMM_SHELL_LANES=2``) reach every simulation of the RTL.
The wake-up and stop-on-error benches get them as ``+define+`` on the
simulator's command line, and the gate watch and the RTL half of the reset
check carry the same line at the head of their file lists. Each of these
targets prints ``define DMM_SHELL_LANES=2`` beside the files that it reads.
The netlist simulations take no define. For release 2.0 the design file has
no ``defines``, and the file lists and command lines are as before.

The lane count is seen in the runs. The gate watch's workload prints
``FIGURE shell_lanes 2``, read from ``STATUS``, and watches 135 clock gates
(125 at one lane). The wake-up and stop benches' builds hold the second
lane's signals, which release 2.0's builds lack. A wrong value
(``RTL_DEFINES=DMM_SHELL_LANES=bogus`` on the make command line) stops both
simulators at ``rtl/dmm_pkg.sv`` line 6.

The derivative's figures below come from ``signoff run
signoff/foulard_dmm_2l.toml -j 4 --only lock,design,bench,coverage,mutants``
at commit 97714d7 (``build/function_2l``), repeated with the same figures at
commit e1bd086 (``build/function_2l_after``), and from the make targets with
the derivative's design file at commit e1bd086. Release 2.0's sign-off
figures are those of its release run of ``signoff/foulard_dmm_1ghz.toml``
(``build/signoff_1ghz``), which the same groups at commit e1bd086 repeated
(``build/function_1ghz_after``). Its make figures come from the same targets
without a design file, with the Makefile of commit bd44ee8, which later
commits leave as it is.

.. list-table::
   :header-rows: 1

   * - Check
     - Release 2.0, one lane
     - Derivative, two lanes
   * - Sign-off ``lock``, ``design``, ``bench``
     - 13 of 13 bench items; ``shell_lanes`` 1
     - 3 of 3, 14 of 14 and 13 of 13 items; ``shell_lanes`` 2
   * - ``cluster_cycles`` (workload median)
     - 1,194 (goal 1,207.5)
     - 811, periods 810 to 812 (goal 840)
   * - Coverage, lines and branches
     - 100% and 99.37% (315 of 317); top bench alone 97.3% and 94.0%
     - 100% (1,137 lines) and 99.37% (315 of 317), the same two ``else``
       arms; top bench alone 98.9% and 96.8%
   * - Mutants, all and control
     - 29 of 30 (96.7%), 17 of 20 (85.0%); survivors 13, 103, 104, 109
     - 29 of 30 (96.7%), 18 of 20 (90.0%); survivors 13, 103, 108
   * - ``make bench-wake``, ``make bench-stop``
     - PASS, PASS
     - 7 of 7 runs, 8 of 8 runs. PASS, PASS
   * - ``make check-gate-watch``
     - 125 gates. PASS
     - 135 gates, none clocked in either stretch. PASS
   * - ``make test-gate-watch-mutants``
     - 13, 104, 109 caught; 103 listed. PASS
     - 13, 103, 108 caught; 105 listed, its runs fail on their records. PASS
   * - ``make check-reset-x``, RTL half
     - PASS
     - no unknown control output in 400 samples. PASS
   * - ``make test-check-gate-watch``, ``test-bench-wake``,
       ``test-bench-stop``
     - PASS in ``make ci`` at commit 593600c
     - PASS, PASS, PASS; every planted fault fails the runs that must catch
       it
   * - ``make ci-bench-stop`` (gate monitor bound)
     - PASS in ``make ci`` at commit 593600c
     - 8 of 8 runs; 135 gates, none clocked while ``stopped`` is cleared in
       idle. PASS

The locked bench checks every cluster of two sets against the formula ``T +
max(D(N), V(N+1)) + S`` within 16 cycles, with S taken at the lane count that
``STATUS`` gives, and every torus cluster against the goal (1.05 x 800
cycles at two lanes). Every check passed:

.. list-table::
   :header-rows: 1

   * - Run and set
     - Release 2.0 (formula)
     - Derivative (formula)
   * - ``throughput``, alternating 32-vertex and full clusters
     - 1,194 (1,188) and 400 (409)
     - 811 (804) and 305 (313)
   * - ``throughput``, torus and grid strides
     - 1,193 to 1,194 (1,188)
     - 810 to 811 (804), goal 840

The release run
---------------

``make signoff`` builds release 2.0 and then the two-lane derivative from the
checkout. Release 2.0's one layout is signed off in both bins, and the
derivative's in its own. The nine parts run one after the other, each to its
end even where a part before it failed, and each part's exit status goes to
``build/signoff_parts/PART.status``:

.. list-table::
   :header-rows: 1

   * - Part
     - What it runs
   * - ``layout``
     - ``make -k gds views layout-picture``: the flow from the RTL to the
       final database at the period of ``DESIGN_FILE`` (1.000 ns, with
       synthesis at 1.111 ns), the GDS with its dates cleared, the hand-off
       views and ``runs/layout.png``
   * - ``checks``
     - ``make -k check-views check-celllist-final check-gds-repeat
       test-check-pins hold-classes checks``: the timing models against the
       flat layout, the restricted cell list on the final netlist, two
       streams of the final DEF, the planted fault of the pin comparison, the
       hold cells by class, and ``make checks`` (floorplan and scan, pins
       against release 1.4, spare cells, SLVT share, gate share, clocks,
       power, idle clocks, gate watch, scan flush, reset X and the placed
       netlist's proof), all at 1.000 ns
   * - ``signoff-1ghz``
     - ``signoff run signoff/foulard_dmm_1ghz.toml -j 4 --out
       build/signoff_1ghz``, with the ``[[rebuilt]]`` items that hold the
       committed views, log ``build/flow/signoff_1ghz.log``
   * - ``signoff-900``
     - ``signoff run signoff/foulard_dmm.toml -j 4 --out build/signoff_900``
       on the same layout at 1.111 ns, log ``build/flow/signoff_900.log``
   * - ``equivalence``
     - ``make equivalence-final``: the final netlist's proof against the RTL
       with ``test_mode`` held at 0
   * - ``layout-2l``
     - the same as ``layout`` with ``DESIGN_FILE=designs/foulard_dmm_2l.json``:
       the derivative's flow at 1.000 ns (synthesis at 1.000 ns too) into
       ``build/foulard_dmm_2l/flow``, its GDS, views and
       ``runs/layout_2l.png``
   * - ``checks-2l``
     - ``make -k check-views check-celllist-final check-gds-repeat
       test-check-pin-sides hold-classes checks`` with the derivative's
       design file, into ``build/foulard_dmm_2l/checks``: ``make checks``
       runs ``check-pin-sides`` in place of ``check-pins``, judges 55 spare
       groups, holds the gate share to 98% and the flops clocked in idle to
       119, scans 16 chains, and simulates the RTL and proves the placed
       netlist with ``DMM_SHELL_LANES=2``
   * - ``signoff-2l``
     - ``signoff run signoff/foulard_dmm_2l.toml -j 4 --out
       build/foulard_dmm_2l/signoff``, with the ``[[rebuilt]]`` items that
       hold ``views/foulard_dmm_2l/``, log
       ``build/foulard_dmm_2l/flow/signoff.log``
   * - ``equivalence-2l``
     - ``make equivalence-final`` with the derivative's design file: its
       final netlist proved against the RTL with the define

Each sign-off part prints the result lines of its run, and the derivative's
prints the tail of its log where no result line was written. The run ends
with one line a part (``make signoff: summary: PART exit N``) and ``make
signoff: N of 9 parts failed``, and fails if any part failed. A whole
sign-off run takes up to 36 GB, so the three run one after the other and
``make signoff`` is run alone on the machine. The stop-on-error and wake-up
benches run there as extra benches in sign-off's coverage and mutant checks.
The ``test-*`` targets that ``make signoff`` runs are ``make test-check-pins``
and ``make test-check-pin-sides``. The derivative's parts name its design
file, and release 2.0's take the default, so ``make signoff`` is run without
``DESIGN_FILE``.

Release 1.4's ``make signoff`` (commit e16ff05) ran eight parts: release
1.3's layout, checks, sign-off and proof, then the ECO layout with the
patched copy, ``make eco-checks``, the sign-off run of
``signoff/foulard_dmm_eco.toml`` and ``make eco-drc-windows``. Release 2.0
retires the ECO parts with release 1.4's patch.

Planted faults of the ECO stage
-------------------------------

The ECO stage, all-layer and metal-only, stays the block's means of change
after release, and ``make eco-faults`` (``eco/faults.mk``) shows that it
refuses a bad change. It runs outside CI and outside ``make signoff``, on the
final database of the release (``ECO_BASE``, ``build/flow/final`` unless it
is set), in ``build/eco_faults``. It first lays the test change
``tests/cases/eco_change/end_sent.patch`` in the metal-only mode, which must
pass the stage's own comparison of the layouts (``layout_diff: PASS``). It
then runs three tests, each of which plants its faults in copies of that
change's files and must see every one fail its check:

.. list-table::
   :header-rows: 1

   * - Test
     - Planted faults
     - Failing line
   * - ``make test-eco-patch``
     - a wrong gate and a dropped gate in the patch
       (``tests/cases/eco_patch/``)
     - ``eco_patch check: FAIL``, with ``u_result.end_sent`` differing or
       reading an undriven net
   * - ``make test-eco-no-spare``
     - a NAND3, a function that no spare group holds
       (``tests/cases/eco_layout/no_spare.sed``)
     - ``eco: no spare group holds the function NAND3``
   * - ``make test-eco-layout-diff``
     - a filler taken out, a wire moved and a register taken off its clock
       net, each in a copy of the ECO DEF (``tests/cases/eco_layout/``)
     - ``layout_diff: FAIL``, with the rule that each breaks

The run ends with ``eco-faults: PASS, every planted fault failed its check``
and fails if the change cannot be laid or any fault passes. On release 2.0's
final layout it passed, and two runs wrote the same ECO DEF (run record
"Release 2.0: the ECO stage's planted faults").

Checks on an ECO layout
-----------------------

An ECO layout is checked with the recipes of ``make checks``, given its
files by the variables of the table below. Release 1.4's metal-only ECO was
such a layout, and ``make eco-checks`` ran the checks on it. Release 2.0
holds that change in its RTL. This section, with its subsections, describes
release 1.4 as ``make signoff`` builds it in a checkout of commit e16ff05,
and the release 1.4 targets and configuration that it names (``make
eco-checks``, the patched copy and its benches, ``make eco-drc-windows`` and
``signoff/foulard_dmm_eco.toml``) no longer exist on this commit. The
checks' variables, their rules for used spares and the planted faults of the
metal-only stage (section `Planted faults of the ECO stage`_) stay for the
next change.

Release 1.4 is a metal-only ECO on release 1.3's final layout (specification,
section "Stop record (release 1.4)"). ``make eco-checks`` runs the project
checks on the ECO layout with the recipes of ``make checks``, given the ECO's
files by their variables. It reads these files:

* the ECO stage's routed database, DEF and netlist (``build/eco/final``),
* the parasitics and timing models of the ECO layout's views
  (``build/eco/views``),
* the patched copy's RTL, benches and macro models (``build/eco/src``),
* the change's list of used spares (``build/eco/final/patch/spares_used.tsv``:
  patch cell, spare, master and box),
* release 1.3's final DEF, which the spare check holds the free spares to,
  and the log of release 1.3's power check (``build/checks/power/power.log``).

The logs go to ``build/eco/checks``, so that release 1.3's logs in
``build/checks`` stay. Release 1.3's cell lists, final database and DEF and
the ECO's views are taken as they are (``make -o``), so no view and no stage
of release 1.3 is built here, and a missing file fails the check that reads
it. The patched copy is made first, and the proof may make the copy's
synthesis, whose stages it reads as hints.

.. list-table::
   :header-rows: 1

   * - Variable
     - Value in ``make eco-checks``
     - Read by
   * - ``SPARES_USED``
     - ``build/eco/final/patch/spares_used.tsv``
     - the floorplan, spare, gating, idle-clock and scan checks
   * - ``FLOORPLAN_CHECK_DB``
     - ``build/eco/final/foulard_dmm.odb``
     - the floorplan check
   * - ``SPARE_DEF``
     - ``build/eco/final/foulard_dmm.def``
     - the spare check
   * - ``CHECK_NETLIST``, ``SCAN_NETLIST``, ``RESET_X_NETLIST``,
       ``POWER_NETLIST``
     - ``build/eco/final/foulard_dmm.v``
     - the SLVT, gating, scan, reset X, power and idle-clock checks
   * - ``CLOCK_DB``
     - ``build/eco/final/foulard_dmm.odb``
     - the clock check
   * - ``CLOCK_SPEF``, ``POWER_SPEF``
     - ``build/eco/views/foulard_dmm.spef``
     - the clock and power checks
   * - ``VIEWS``
     - ``build/eco/views``
     - the timing models against the flat layout
   * - ``TB_DIR``, ``RTL_MODELS``
     - ``build/eco/src/tb``, ``build/eco/src/rtl/models``
     - every simulation: the bench's cell models, power dump, scan flush,
       reset X bench and gate monitor, and the macro models
   * - ``RTL_SOURCES``, ``BENCH_SOURCES``
     - the patched copy's RTL and top bench
     - the gate watch and reset X on the RTL, and the power runs (bench)
   * - ``GATING_TARGET``
     - 98
     - the gating check
   * - ``IDLE_MAX_CLOCKED``
     - 119
     - the idle-clock check

``make eco-checks`` first runs, with ``make -k``, the floorplan and scan
check, the spare check, the timing models against the flat layout, the SLVT
share, the gate share, the clocks at SS and FF, the power, the idle clocks,
the gate watch on the patched RTL, the scan flush through every chain of the
ECO netlist and reset X on the patched RTL and the ECO netlist. It then runs
the restricted cell list on the ECO netlist (``make check-celllist-eco``,
spares counted), the power against release 1.3 and the proof of the ECO
netlist against the patched RTL. It fails if any of them fails.

These checks differ on the ECO layout:

* The floorplan check reports utilization and does not judge it, since the
  routed layout holds the tree, hold and port buffers that the placed
  target leaves out (section "Floorplan and scan"). Outline, keep-outs, pin
  sides, macros, chains and layers are judged.
* The spare check gives the spares used and kept (section "Spares of an ECO
  layout"): each used spare named with its place, every other spare on its
  nets of release 1.3, and the used flop on the ungated trunk net that clocks
  ``u_seq.control_enable`` and ``u_seq.errors``.
* The gating check names the used flop, counts it as ungated, from ``clk``,
  and holds the share to 98% beside the specification's 90%.
* The idle-clock check allows the used flop by name, requires it to clock in
  the idle window, and fails above 119 clocked flops.
* The scan check requires the used flop in a hop between two ungated
  sequencer flops of the chain that holds ``control_enable`` (section "Scan
  rule for spares").
* ``make check-power-against`` (``scripts/power_against.py``) reads the
  window lines of release 1.3's own power log and of the ECO's. Full-load
  power must be within 0.5% and idle power within 1% of release 1.3's, and
  idle power at most 10.5% of full load on the ECO layout. The logs give mW to
  three decimals, so each figure is rounded to 1 uW and an idle change of
  one step reads as about 0.13%. Release 1.3's log must come from ``make
  checks`` on release 1.3's layout, which ``make signoff`` runs first.

The proof reads a copy of the ECO netlist (``build/eco/checks/proof/``,
written by ``make eco-proof-netlist`` with ``scripts/proof_names.py``) in
which each used spare flop takes the name of the register that the patch
maps to it (``spare_b0_c2_sdfh_1`` becomes ``u_seq.stopped$_SDFF_PP0_``).
The equivalence checker pairs registers by name, and with the spare's own
name it found no partner for the flop and ended with no answer at its 600 s
budget. No pin or net changes in the copy, and the script fails when a used
flop is not declared exactly once or the register's name is already taken.
The proof then runs as ``make equivalence-final`` does, in two jobs, with
``test_mode`` held at 0 and the stages of the patched copy's synthesis as
hints (``make eco-equivalence``).

Release 1.4's other comparisons with release 1.3 (setup and hold, IR drop
within 0.05 points a rail, the cell and net counts of the frozen check) are
read from the two sign-off runs, and no project check compares them. The DRC
markers of the two runs are compared by ``make eco-drc-windows`` (section
"DRC windows of the ECO (release 1.4)").

DRC windows of the ECO (release 1.4)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off's DRC runs the flow's KLayout deck on sampled windows of about
10 um, the same 56 on both layouts of this die, and writes each window's GDS
and the markers' places (``drc/window*.gds``, ``drc/violations.txt``) into its
output folder. ``make eco-drc-windows`` (``scripts/drc_windows.py``) reads
the two sign-off runs of ``make signoff`` (``build/signoff_full`` and
``build/signoff_eco``) and the two final DEFs. It prints:

* the wires and vias that the ECO added, as the pieces of each net's wiring
  in the ECO DEF that release 1.3's DEF lacks,
* each window that holds any of them, with its box and the nets, and how
  many pieces lie in no window,
* the markers of the ECO run against release 1.3's, as the sets of rule and
  box.

A window's box is read as the extent of its vias on V1 to V3, which the clip
keeps whole. The check fails where the ECO run has a marker that release
1.3's lacks, or where the two runs sampled other windows; it reads
KLayout's Python module (``PYTHON_EXE``). Wires outside every window are
judged only by sign-off's ``routing`` check. ``make test-eco-drc-windows``
plants a marker in a copy of the ECO run's ``violations.txt`` and leaves
``window0.gds`` out of a second copy; each had to fail. It ran in ``make
eco-tests`` and needed the two sign-off runs.

Planted faults
~~~~~~~~~~~~~~

In release 1.4, ``make eco-check-tests`` ran the planted faults that bear on
the change, on the files that ``make eco-checks`` read:

* ``make test-eco-check-spares``: a listed flop on the trunk that must pass,
  and five faults (section "Spares of an ECO layout").
* ``make test-check-power-against``: release 1.3's two window lines against
  themselves, which must pass, and against copies with the full-load figure
  0.59% higher and the idle figure 5.8% higher (10.6% of full load)
  (``tests/cases/power_against/``).
* ``make test-eco-equivalence``: release 1.3's final netlist, which has no
  ``stopped`` flop and reads ``ID`` 0x444D4D02, against the patched RTL.
* ``make test-eco-proof``: the first AND2x2 of the APB slave, a gate that the
  change leaves in place, made an OR2x2 in the proof's copy
  (``tests/cases/eco_proof_fault.sed``, which matches every threshold
  flavour).

Each had to end with a difference found by the proof or with the failure
named in its recipe. Release 2.0 runs the planted faults of the metal-only
stage with ``make eco-faults`` (section `Planted faults of the ECO stage`_).
Release 1.4 ran the same faults on its own change,
with ``make test-eco-equivalence`` and ``make test-eco-drc-windows`` besides
(run record "Release 1.4: the stop record as a metal-only ECO"). The other ``test-*`` targets do not depend on
the layout they judge and are not repeated on the ECO layout. The used-flop
cases of ``make test-check-scan``, ``test-check-idle-clocks`` and
``test-check-gating`` run on stand-ins (sections "Scan rule for spares" and
"Idle clocks").

Benches of the patched copy (release 1.4)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 2.0's stop bench holds these runs on the RTL (section
"Stop-on-error bench"). In release 1.4, ``make eco-bench-stop`` and ``make
eco-bench-wake`` built and ran the patched copy's stop and wake benches as
``make bench-stop`` and ``make bench-wake`` ran the released ones, from the
copy's RTL, macro models, package and benches (``eco/bench.mk``), with logs
in ``build/eco/checks/bench_stop`` and ``bench_wake``. The stop bench held
the runs of the stop record (interface specification, section "Stop
record"), and it was built at ``-O1`` in split functions, which halved its
build time for its short runs. It bound the gate monitor (``+watch_gates``),
so its clear of ``ERRORS.stopped`` in idle, in the run ``resets_stopped``,
also failed on any unit gate that clocked there. ``make
test-eco-gate-watch`` held the lane's unit gate open by its test enable in a
copy of the patched top (``tests/cases/gates_open/foulard_dmm.sed``) and ran
``resets_stopped``, which had to fail and report ``u_unit_gate_spass.u_cell``
both in the idle stretch and during the register accesses in idle. The
``eco-function`` step of ``make ci`` ran ``make eco-bench-stop``.

``signoff/foulard_dmm_eco.toml`` listed three faults of ``stopped``
(``[[fault]]``): the set term, the clear term and the read term, each stuck
at 0 by a ``sed`` on the copy's ``dmm_seq.sv``. Each then ran ``make
eco-bench-stop`` with one build thread and had to fail with the message that
its entry gave. These were the project's own tests, run by sign-off's
``faults`` check. Sign-off's own bench runs cannot catch them, because the
top bench never sets ``stop_on_error``, and sign-off's coverage check ends
in error, with no failed item, when a run of an extra bench fails. In
``signoff run signoff/foulard_dmm_eco.toml --only faults`` at commit
b8d7d00 all three were caught: the set and read faults with ``ERRORS at the
stop: register 0x00c reads 0x00000004, expected 0x00000204``, and the clear
fault with ``ERRORS after the clear with 0x3FF: register 0x00c reads
0x00000200, expected 0x00000000``.

Results of release 2.0
----------------------

The figures below come from the commands of the ``checks`` part of ``make
signoff`` (``make -k check-views check-celllist-final check-gds-repeat
test-check-pins checks``, and ``make hold-classes``) on the final layout of
run ``route_2_0_d`` (flow inputs of commit 355fb86), at 1.000 ns. Every check
passed. The
limits in parentheses are release 2.0's own targets. The final netlist's
proof and the clean-checkout ``make signoff`` are recorded in the release
record (section "Release 2.0").

.. list-table::
   :header-rows: 1

   * - Check
     - Limit
     - Release 2.0
   * - Floorplan and scan
     - 54% within 1 point without the spare cells; 3:2 within 1%; every
       flop on a chain but the free spare flops
     - 54.6% without the spare cells (55.0% with them); 7,668 of 7,716
       flops on 16 chains, 48 free spare flops off them. PASS
   * - Pins against release 1.4
     - every signal pin equal, the same size
     - 445 of 445 signal pins equal in name, order, layer, shape, direction
       and use; ``VDD`` and ``VSS`` left out. PASS
   * - Spare cells
     - as in section "Spare cells"
     - PASS
   * - Timing models against the flat layout
     - within 5 ps or 2%, not optimistic
     - PASS at slow and fast
   * - Repeated GDS stream
     - the same sha256
     - two streams of the final DEF the same. PASS
   * - SLVT share
     - at most 28% (20%)
     - 11.1% of 54,011 (21,044 LVT, 26,946 RVT, 6,021 SLVT). PASS
   * - Flops behind clock gates
     - at least 90% (98%)
     - 98.5% of 7,716. PASS
   * - Clocks, SS and FF
     - 100 ps skew, 400 ps insertion, 30 ps port registers
     - at SS skew 23.8 ps, insertion 208.5 to 285.8 ps, macro clock pins
       35.9 to 64.8 ps ahead of the registers' mean, 497 port registers
       within 10.8 ps of their mean. PASS
   * - Power
     - at most 15% (11%)
     - 9.9% (0.876 of 8.846 mW at TT); the macros' 58.790 mW at full load
       left out. PASS
   * - Idle clocks
     - at least 90%; no flop outside the list; no macro (at most 119 flops)
     - 119 flops clocked, none outside the list; 0 of 14 macros. PASS
   * - Gate watch, reset X
     - no gate open in a watched stretch; no unknown control output
     - PASS, PASS
   * - Scan shift
     - every chain
     - 16 of 16 chains over 567 shifts. PASS
   * - Restricted cell list
     - no off-list instance
     - PASS on the final netlist
   * - Equivalence
     - a proof
     - the placed netlist equal to the RTL (``make equivalence``). PASS
   * - Hold cells by class (a record)
     - none
     - 1,025 cells: port path 646, other register 203, scan input 102,
       macro input 74. PASS

``make eco-faults`` passed on the same layout (section `Planted faults of the
ECO stage`_), and the ``test-*`` targets of ``make ci`` passed in its run at
commit 593600c (section "Continuous integration"). No run of the other
``test-*`` targets on this layout is recorded here.

Results of release 1.4
----------------------

The figures below are the check runs of commit e8834e0: ``make eco-checks``
on the ECO layout (``build/eco/final``, DEF sha256 50b93e75f8f7) and ``make
checks`` on release 1.3's layout as make rebuilds it (``build/flow/final``,
DEF sha256 4cb76060190b) in the same checkout. ``make signoff`` in fresh
clones of commits e7e36d9 and e16ff05 (the release record, section "Release
1.4") printed the same figures in both columns, and in its run the timing models and the
cell list of release 1.3 passed too. The limits in parentheses are release
1.4's own targets.

.. list-table::
   :header-rows: 1

   * - Check
     - Limit
     - Release 1.3 (``make checks``)
     - Release 1.4 ECO layout (``make eco-checks``)
   * - Floorplan and scan
     - 54% within 1 point without the spare cells (not judged on the ECO
       layout); 3:2 within 1%; every flop on a chain but the free spare
       flops
     - 54.8% without the spare cells (55.2% with them); 7,667 flops on 16
       chains, 48 free spare flops off them. PASS
     - utilization not judged (56.2% with the spare cells, on the routed
       layout); 7,668 flops on 16 chains (chain 9 has 504), 47 free spare
       flops off them. PASS
   * - Spare cells
     - as in section "Spare cells"; on the ECO layout, the used spares as
       listed and every other spare kept
     - 768 free, none changed since the floorplan; 48 of 48 spare flops
       below a unit gate. PASS
     - 9 used: 7 in group ``b0_c2`` (``sdfh_1``, ``or2_1``, ``nor2_2``,
       ``inv2_1``, ``inv2_2``, ``and2_1``, ``oai21_1``),
       ``spare_b0_c1_and2_1`` and ``spare_b0_c3_or2_1``; 759 free, none
       changed from release 1.3; the used flop on ``clknet_leaf_32_clk``, 47
       free flops below a unit gate. PASS
   * - Timing models against the flat layout
     - within 5 ps or 2%, not optimistic
     - not run
     - PASS at slow and fast
   * - SLVT share
     - at most 28%
     - 6.5% of 51,781. PASS
     - 6.5% of 51,781. PASS
   * - Flops behind clock gates
     - at least 90% (98%)
     - 98.5% of 7,715 (ungated: 101 on ``clk``, 17 on ``pclk``). PASS
     - 98.5% of 7,715 (ungated: 102 on ``clk`` with the used flop, 17 on
       ``pclk``). PASS
   * - Clocks, SS and FF
     - 111 ps skew, 444 ps insertion, 30 ps port registers
     - skew 38.6 ps at SS and 25.8 ps at FF; port registers within 22.7 ps
       at SS. PASS
     - the same. PASS
   * - Power
     - at most 15%
     - 10.0% (0.780 of 7.804 mW). PASS
     - 10.0% (0.781 of 7.805 mW). PASS
   * - Power against release 1.3
     - full load within 0.5%, idle within 1%, idle at most 10.5% of full
       load
     - the base of the comparison
     - full load +0.01%, idle +0.13%, idle 10.01% of full load. PASS
   * - Idle clocks
     - at least 90%; no flop outside the list; no macro (at most 119 flops)
     - 118 flops clocked, none outside the list; 0 of 14 macros. PASS
     - 119 flops clocked (limit 119), none outside the list, the used flop
       clocked (4,000 edges); 0 of 14 macros. PASS
   * - Gate watch, reset X
     - no gate open in a watched stretch; no unknown control output
     - PASS, PASS
     - PASS, PASS (patched RTL, and the ECO netlist for reset X)
   * - Scan shift
     - every chain
     - 16 of 16 chains over 567 shifts. PASS
     - 16 of 16 chains over 568 shifts; the used flop on chain 9 between
       ``u_seq.errors[5]`` and ``u_seq.errors[7]``, ungated. PASS
   * - Restricted cell list
     - no off-list instance, spares counted
     - not run
     - none of 51,781. PASS
   * - Equivalence
     - a proof
     - the placed netlist equal. PASS
     - the ECO netlist's proof copy equal in both jobs. PASS

The power logs round to 1 uW, so the idle change of +0.13% is one step
(0.780 to 0.781 mW), and the power check prints the idle share to one decimal
(10.0%) where the comparison gives two (10.01%). At the same commit ``make
eco-check-tests`` passed in 5 minutes 16 seconds, each of its four targets
seeing every planted fault fail, and on release 1.3's layout the
``test-*`` targets of the floorplan, spare, SLVT, gating, clock, power,
idle-clock, gate-watch, scan, reset X and equivalence checks passed. The
timing models and the cell list of release 1.3 were not checked in this
rerun, since ``make checks`` does not run them (``make signoff`` does). The
benches of the patched copy are not part of ``make eco-checks`` and are not
in the table.

Results of release 1.3
----------------------

From ``make checks`` (with ``check-views`` and ``check-celllist-final``)
within ``make signoff`` in a fresh clone of commit 16abcc4 with an empty build
folder, on the final layout (``build/flow/final``, DEF sha256 4cb76060190b).
The lines of that run are in the release record (``runs/release.rst``,
section "Release 1.3"). The limits in parentheses are release 1.3's own
targets (specification, section "Spare cells (release 1.3)"). They are read
from the figures, and no check fails on them.

.. list-table::
   :header-rows: 1

   * - Check
     - Limit
     - Result
   * - Floorplan and scan
     - 54% within 1 point without the spare cells; 3:2 within 1%; every flop
       on a chain but the unused spare flops
     - 54.8% without the spare cells (55.2% with them); core and die 3:2; 7,667 flops on 16 chains, 48 unused spare flops off them. PASS
   * - Spare cells
     - 48 groups of 16 cells, unchanged since the floorplan; every standard
       cell and row site within 20 um of a group centre; every spare flop
       below a unit gate
     - 48 groups of 16 cells, 0 changed from the floorplan; farthest standard cell 18.23 um, farthest site 18.34 um; 0 in a keep-out; 48 of 48 spare flops below a unit gate. PASS
   * - Timing models against the flat layout
     - within 5 ps or 2%, not optimistic
     - no port optimistic beyond the bounds at SS and FF. PASS
   * - SLVT share
     - at most 28% (release 1.3: at most 13%)
     - 6.5% of 51,781 (L 19,375, R 29,033, SL 3,373). PASS
   * - Flops behind clock gates
     - at least 90% (release 1.3: at least 98%)
     - 98.5% of 7,715 (ungated: 101 from ``clk``, 17 from ``pclk``). PASS
   * - Clocks, SS and FF
     - 111 ps skew, 444 ps insertion, 30 ps port registers
     - skew 38.6 ps at SS and 25.8 ps at FF; insertion 191.3 to 279.6 ps at SS; port registers within 22.7 ps. PASS
   * - Power
     - at most 15%; release 1.1's 9% objective printed (release 1.3: idle at
       most 10.5% of full load)
     - 10.0% (0.780 of 7.804 mW); release 1.1's 9% objective printed as missed. PASS
   * - Idle clocks
     - at least 90%; no macro clocked
     - 98.5% of 7,715 flops without a clock edge (118 clocked, all on the list); 0 of 14 macros. PASS
   * - Gate watch, reset-x
     - no gate open in a watched stretch; no unknown control output
     - no gate open in either stretch; 0 unknown values in 400 samples. PASS
   * - Scan shift
     - every chain
     - 16 of 16 chains (7,667 flops) over 567 shifts; 48 unused spare flops left out. PASS
   * - Restricted cell list
     - no off-list instance, spares counted
     - none of 51,781 standard cells. PASS
   * - Equivalence of the final netlist
     - a proof against the RTL in each job
     - equal in both jobs. PASS

Release 1.3's comparisons with release 1.2 (standard-cell power within 2%,
standard-cell area within 1% plus the spare cells, IR drop within 0.1 points a
rail) have no check target. Release 1.2's ``make check-against-release`` was
retired with its ECO configuration, and ``make check-power-against``
compared release 1.4's ECO layout with release 1.3 (section "Checks on an
ECO layout").

The frozen check on the ECO (release 1.2)
-----------------------------------------

This section describes release 1.2, built by ``make signoff`` in a checkout
of commit de92b41, and the release 1.2 make targets and configuration that it
names no longer exist on this commit.

Release 1.2 is an ECO on release 1.1's final layout, and its sign-off
configuration (``signoff/foulard_dmm_eco.toml``) holds the ECO layout to that
start with sign-off's ``[frozen]`` table: ports, pins, pin order, outline,
placement and clock tree kept. What the check counts was found by probing it
on copies of release 1.1's final DEF (route 9, sha256 ab49ef42fbd7), each
edited by ``tests/cases/frozen_probe.py`` in a few known ways and compared with
the unedited DEF as the start:

.. code-block:: text

   python3 tests/cases/frozen_probe.py build/flow/final/foulard_dmm.def build/probe
   signoff run build/probe/probe.toml -D variant=NAME --only frozen --out build/probe_frozen/NAME -v
   signoff run build/probe/probe_except.toml -D variant=logic --only frozen --out build/probe_frozen/logic_except -v
   signoff run build/probe/probe_patterns.toml -D variant=names --only frozen --out build/probe_frozen/names_patterns -v

Each run took 130 to 160 s. The items and figures were these:

.. list-table::
   :header-rows: 1

   * - Edit (variant)
     - ``placement``
     - ``clock_tree``
     - Figure
   * - A logic cell moved one site (``logic``)
     - changed, with both places
     - no change
     - ``cells_moved`` 1
   * - A logic cell resized in place (``logic``)
     - no change
     - no change
     - ``cells_resized`` 1
   * - A logic cell removed, its pins taken off their nets (``logic``)
     - changed (removed)
     - no change
     - ``cells_removed`` 1
   * - A flop removed from a leaf clock net (``names``)
     - changed (removed)
     - changed (removed)
     - ``cells_removed`` 1
   * - A flop added on a leaf clock net (``logic``)
     - no change
     - changed (added)
     - ``cells_added`` 1
   * - A buffer added with its input on a net (``added``)
     - no change
     - no change
     - ``cells_added`` 1
   * - A buffer added with no pin on any net (``added``, ``logic``)
     - no change
     - no change
     - not counted
   * - A filler removed and another moved one site (``filler``)
     - no change
     - no change
     - none
   * - A tap removed (``tap``)
     - no change
     - no change
     - none

Ports, pins, pin order and outline passed in every variant, and
``nets_rerouted`` read 0 in every variant, since the edits left the wiring as
it was. Fill and taps are therefore never counted, and a tap that an ECO
removes is not seen by this check (sign-off's placement check judges taps on
its own). Added cells count only with a pin on a net, and are a change of the
kept items only when they join the clock tree.

Names in ``except`` are written as the failure prints them: instance names as
the database holds them, with bus bits unescaped
(``u_seq.errors[7]$_SDFF_PP0_``); the escaped spelling matched as well. One name
clears its cell in every kept item (the removed flop above in both placement
and clock tree), and the run notes how many changes the list allows in each.
A name that matches no change of a kept item fails the item ``listed``, so a
resized cell or an added cell off the clock tree cannot be listed, and the
list must follow the patch exactly. A pattern with ``*`` passes when it
matches at least one change and then also allows every other change that it
matches (``u_seq._05*`` would allow any move or removal in that range), so the
release 1.2 list names each cell in full.

The list is written from the patch by ``eco/signoff_inputs.py frozen`` (make
``eco-signoff-inputs``): every cell that the patch removes, because it drives
nothing once its loads have moved, and the new flop, which joins the clock net
of ``u_seq.control_enable``. It is committed as ``eco/frozen_except.toml``, so
that the configuration can be read where no layout has been built (CI), and
sign-off's rebuilt items hold it to the list written from the patch of the
same run. Moved cells are not listed, since the configuration's goal allows
none (``cells_moved`` at most 0), and ``cells_added`` is held to 50.

Results of release 1.2
----------------------

This section describes release 1.2, built by ``make signoff`` in a checkout
of commit de92b41, and the release 1.2 make targets and configuration that it
names no longer exist on this commit.

Release 1.2's ``make checks-eco`` ran the checks of ``make checks`` on its
ECO layout and the patched copy of release 1.1's RTL, with the ECO netlist's
proof, the restricted cell list and the power against release 1.1 within 1%
(``make check-power-against`` of that commit). The floorplan check was not
run again. The figures are from ``make checks-eco`` within ``make signoff`` in
a fresh clone of commit de92b41 with an empty build folder, on the ECO layout
(``build/eco/final``, DEF sha256 bc7cd2732eba). Every check passed; the lines
are in the release record (``runs/release.rst``, section "Release 1.2").

.. list-table::
   :header-rows: 1

   * - Check
     - Limit
     - Result
   * - Timing models against the flat layout
     - within 5 ps or 2%, not optimistic
     - no port optimistic by more than 0.01 ps at SS and FF. PASS
   * - SLVT share
     - at most 28%
     - 12.3% of 51,118 (L 13,612, R 31,225, SL 6,281). PASS
   * - Flops behind clock gates
     - at least 90%
     - 98.5% of 7,667 (101 on ``clk`` and 17 on ``pclk`` ungated). PASS
   * - Clocks, SS and FF
     - 111 ps skew, 444 ps insertion, 30 ps port registers
     - as release 1.1: skew 46.3 ps at SS, insertion 192.3 to 274.7 ps. PASS
   * - Power
     - at most 15%; release 1.1's 9% objective printed
     - 10.1% (objective missed, listed). PASS
   * - Power against release 1.1
     - within 1%
     - load 7.679 to 7.681 mW (+0.03%), idle 0.776 to 0.777 mW (+0.13%). PASS
   * - Idle clocks
     - at least 90%; no macro clocked
     - 98.5% of 7,667; 118 clocked (the new flop among them), none outside
       the list; 0 of 14 macros. PASS
   * - Gate watch, reset-x
     - no gate open in a watched stretch; no unknown control output
     - PASS, PASS
   * - Scan shift
     - every chain
     - 16 of 16 chains (7,667 flops). PASS
   * - Restricted cell list
     - no off-list instance
     - none of 51,118. PASS
   * - Against release 1.1
     - timing within 2 ps, IR within 0.05 points, no new DRC marker
     - every figure within 0.3 ps; IR unchanged; 0 new markers, 3 gone. PASS
   * - Equivalence of the ECO netlist
     - equal to the patched RTL
     - both jobs equal. PASS

Results of release 1.1
----------------------

The figures are those of route 9, the release 1.1 layout. They come from
``make checks`` within ``make signoff`` in a clean checkout of commit 53006b0
(``runs/release.rst``), which built the flow from an empty build folder; the
layout is byte for byte the one of the working checkout (final DEF sha256
ab49ef42fbd7). Every check passed but the power check, whose limit is release
1.1's idle target of 9%.

.. list-table::
   :header-rows: 1

   * - Check
     - File read
     - Limit
     - Result
   * - Floorplan and scan
     - ``build/flow/place/foulard_dmm.odb``
     - 54% +- 1; 3:2 within 1%
     - utilization 54.7%; core 192.78 x 128.52 um (1.5000), die 1.4917; 14 of
       14 macros kept 2 um away; 445 of 445 ports on their edge. PASS
   * - SLVT share
     - ``build/flow/final/foulard_dmm.v``
     - at most 28%
     - 12.3% of 51,109 (L 13,599, R 31,229, SL 6,281). PASS
   * - Flops behind clock gates
     - ``build/flow/final/foulard_dmm.v``
     - at least 90%
     - 98.5% of 7,666 (100 flops on ``clk`` and 17 on ``pclk`` ungated). PASS
   * - Clocks, SS
     - ``build/flow/final/foulard_dmm.odb``,
       ``build/flow/views/foulard_dmm.spef``
     - 111 ps skew, 444 ps insertion, 30 ps port registers
     - ``clk``: 575 tree cells, skew 46.3 ps over 7,541 registers, insertion
       192.3 to 274.7 ps, 24 macro clock pins 44.4 to 64.9 ps ahead of the
       registers' mean, 497 port registers within 25.0 ps; ``pclk``: skew 2.0
       ps, port registers within 0.9 ps. PASS
   * - Clocks, FF
     - as at SS
     - as at SS
     - ``clk``: skew 23.3 ps, insertion 110.7 to 159.8 ps, macro clock pins
       20.2 to 38.1 ps ahead, port registers within 15.1 ps; ``pclk``: skew
       1.7 ps, port registers within 0.8 ps. PASS
   * - Power
     - ``build/flow/final/foulard_dmm.v``,
       ``build/flow/views/foulard_dmm.spef``, the two dumps
     - at most 9% (release 1.1)
     - 0.776 mW idle over 7.679 mW at full load: 10.1% (typical corner);
       clock group in idle 0.534 mW. FAIL, listed in ``signoff/pending``
   * - Idle clocks
     - ``build/flow/final/foulard_dmm.v``, ``build/checks/power/idle.vcd``
     - at least 90%; no macro clocked
     - 98.5% of 7,666 flops get no clock edge in 4,000 ``clk`` and 444
       ``pclk`` cycles; 117 clocked, none outside the specification's list;
       0 of 14 macros clocked. PASS
   * - Scan shift
     - ``build/flow/final/foulard_dmm.v``
     - every chain
     - 16 of 16 chains (7,666 flops) return a random pattern after their
       length, over 567 shifts. PASS
   * - Reset X
     - RTL; ``build/flow/final/foulard_dmm.v``
     - none unknown
     - no unknown value of the five control outputs in 400 samples from 60 to
       460 ns, on both. PASS
   * - Equivalence
     - ``build/flow/place/foulard_dmm.v`` and the RTL
     - a proof
     - equivalent, with the synthesis stages as hints. PASS
   * - Clock gates in watched stretches
     - the RTL
     - no gate clocks where it must not
     - 125 gates watched, none clocked in the idle stretch or in the triangle
       pass that waits for triangles. PASS
   * - Timing models against the flat layout (``make check-views``)
     - ``build/flow/views``
     - 5 ps or the stated fraction, not optimistic
     - no port optimistic by more than 0.01 ps at SS and FF. PASS

The ``test-*`` targets that were CI steps in release 1.1
(``test-bench-wake``, ``test-check-gate-watch``, ``test-gate-watch-mutants``,
``test-check-floorplan``, ``test-check-celllist``, ``test-equivalence``) ran
in ``make ci``; the others were not run again on route 9.

Results of release 1.0
----------------------

The figures are those of route 6, the layout of the ECO stage's hold margin
of 8 ps. They come from ``make checks`` (about 90 s) within ``make signoff`` in
a clean checkout of commit 59bbece, which
built the flow from an empty build folder. Its logs are in that checkout's
``build/checks/``. Its final DEF is the one in ``build/flow/final`` of the
working checkout (sha256 b44fc624ffc3). The whole ``make signoff`` passed:
the checks, ``SIGNOFF PASS foulard_dmm: 29 passed`` and the final netlist's
proof.

.. list-table::
   :header-rows: 1

   * - Check
     - File read
     - Limit
     - Result
   * - Floorplan and scan
     - ``build/flow/place/foulard_dmm.odb``
     - 54% +- 1; 3:2 within 1%
     - utilization 54.8%; core 192.78 x 128.52 um (1.5000), die 1.4917; 14 of
       14 macros kept 2 um away and facing their logic; 445 of 445 ports on
       their edge; 7,658 of 7,658 flops on 16 chains; signals M2 to M7. PASS
   * - SLVT share
     - ``build/flow/final/foulard_dmm.v``
     - at most 28%
     - 9.3% of 54,440 (L 49,385, R 0, SL 5,055). PASS
   * - Flops behind clock gates
     - ``build/flow/final/foulard_dmm.v``
     - at least 90%
     - 98.5% of 7,658 (95 flops on ``clk`` and 17 on ``pclk`` ungated). PASS
   * - Clocks, SS
     - ``build/flow/final/foulard_dmm.odb``,
       ``build/flow/views/foulard_dmm.spef``
     - 111 ps skew, 444 ps insertion, 30 ps port registers
     - ``clk``: 543 tree cells, skew 48.3 ps over 7,533 registers, insertion
       172.0 to 274.8 ps, 24 macro clock pins 35.9 to 72.7 ps ahead of the
       registers' mean, 495 port registers within 25.5 ps; ``pclk``: skew 3.3
       ps, 79 port registers within 0.8 ps. PASS
   * - Clocks, FF
     - as at SS
     - as at SS
     - ``clk``: skew 39.8 ps, insertion 94.1 to 166.0 ps, macro clock pins
       11.4 to 46.8 ps ahead, port registers within 20.9 ps; ``pclk``: skew
       3.1 ps, port registers within 1.1 ps. PASS
   * - Power
     - ``build/flow/final/foulard_dmm.v``,
       ``build/flow/views/foulard_dmm.spef``, the two dumps
     - at most 15%
     - 1.055 mW idle over 8.021 mW at full load: 13.2% (typical corner).
       Clock group in idle 0.792 mW (75.1% of the idle standard-cell power),
       85.7% with the flops' internal power. PASS
   * - Idle clocks
     - ``build/flow/final/foulard_dmm.v``, ``build/checks/power/idle.vcd``
     - at least 90%
     - 98.5% of 7,658 flops get no clock edge in 4,000 ``clk`` and 444
       ``pclk`` cycles; 112 clocked, 11 of them outside the specification's
       list (below). PASS
   * - Scan shift
     - ``build/flow/final/foulard_dmm.v``
     - every chain
     - 16 of 16 chains (7,658 flops, 502 or 503 on ``clk``, 125 on ``pclk``)
       return a random pattern after their length, over 567 shifts. PASS
   * - Reset X
     - RTL; ``build/flow/final/foulard_dmm.v``
     - none unknown
     - no unknown value of the five control outputs in 400 samples from 60 to
       460 ns, on both. PASS
   * - Equivalence
     - ``build/flow/place/foulard_dmm.v`` and the RTL
     - a proof
     - equivalent, with the synthesis stages as hints (23 s). PASS
   * - Final equivalence (``make signoff``)
     - ``build/flow/final/foulard_dmm.v`` and the RTL
     - a proof in each of two jobs
     - eight clock-gate copies folded; the RTL equivalent to the folded copy
       and the netlist to the folded copy (37 s in all). PASS
   * - Clock gates in watched stretches (``make check-gate-watch``, section
       "Surviving mutants")
     - the RTL
     - no gate clocks where it must not
     - 111 gates watched, none clocked in the idle stretch of the workload
       run or in the triangle pass that waits for triangles. PASS

The idle clocks by unit:

.. list-table::
   :header-rows: 1

   * - Unit
     - Clocked in idle
     - Outside the specification's list
   * - reset copies (top level)
     - 10 of 10
     - none
   * - ``u_seq``
     - 72 of 165
     - none
   * - ``u_apb``
     - 7 of 39
     - none
   * - ``u_rst_sync_core``, ``u_rst_sync_apb``
     - 2 of 2 each
     - none
   * - ``u_cdc``
     - 16 of 168
     - 8: ``request_toggle``, ``request_seen``, ``acknowledge_toggle``,
       ``acknowledge_seen``, ``creg_valid``, ``response_valid``,
       ``core_running``, ``pclk_end_reset_held``
   * - ``u_vstore_a``, ``u_vstore_b``, ``u_vstore_c``
     - 1 of 129 each
     - 1 each: ``read_pending``

The clocked flops are exactly the 112 flops that no gate drives, so every
gate that drives flops is closed in idle. The ends of the register crossing and the
vertex-store wrappers' ``read_pending`` flops have no gate, so they clock in
idle although the specification does not name them.

Against route 5 (``make checks`` at commit 5c40ce0) the ECO's 816 hold cells
changed only the SLVT share (9.4% of 53,624) and the power figures (1.054 mW
over 7.994 mW, clock group 75.2%). The other figures of the rows that route
5's table held are unchanged.

``make signoff`` runs no ``test-*`` target, and they were not run again on
route 6. On route 5 every ``test-*`` target of these checks passed: each
check failed on its planted fault and reported it (the equivalence fault as
a difference in 42 s). The idle-clock test also requires the check to pass
on its case before the fault is planted (96.0% of 25 flops quiet, against
32.0% with the fault). On route 6 the planted fault of the final netlist's
proof failed as it must (section "Equivalence").
The power figures rest on the kit's typical Liberty and on the parasitics
extracted for the views; the macros carry no power model that the check
counts.

Equivalence
-----------

``make equivalence`` writes the RTL as a reference with synthesis and proves
the placed netlist against it, guided by the stages that synthesis writes. Both
clocks are listed, the resets are named, ``scan_en`` is held at 0, and the scan
outputs are taken off the reference and off a copy of the netlist. Glitches on
clocks and resets are not looked for, since the two clocks are asynchronous. An
x of the reference is a value like any other, which the netlist must match.
Only a proof passes; an answer of no proof within the time budget fails.

``make equivalence-final`` runs the same proof on the final netlist, with
``test_mode`` held at 0 as well, into ``build/checks/equivalence_final/``.
``make signoff`` runs it; CI keeps the proof of the placed netlist.

The final netlist keeps the names of synthesis for every flop and clock gate
that synthesis wrote. The tree, repair, hold, port-buffer and ECO steps change
combinational cells only (tree and hold buffers, remapped and resized gates),
which the proof follows. The scan restitch changes only the scan path, which
``scan_en`` at 0 leaves unread. The step that hangs the macros on the tree
(``flow/macro_clock_hang.tcl``) adds clock gates. A gated macro group keeps its
own gate for its first macro, and every other macro of the group gets a copy
of that gate, named ``macro_clock_<macro>``, with the same enable and test
inputs. Route 6's final netlist holds eight copies: seven of
``u_accmem_gate.u_cell`` and one of ``u_leafmem_gate.u_cell``. The checker
takes the latch of each copy to power up apart from its gate, so the macros of
one group could take different first edges at their clock pins, which it
compares. With two clocks it counts no clock tick in the reset, so it cannot
relate the copies to the RTL. With one job, the proof of route 5's final
netlist ended with no answer at its 600 s budget.

The job script therefore looks for copies: a clock gate that synthesis did not
write, whose clock, enable and test pins are driven, through buffers, from the
same nets as those of a gate that synthesis wrote. It writes a second copy of
the netlist, ``in/folded.v``, in which each copy is removed and its output net
is driven by an assign from the output of its gate. No name is changed in
either copy. The RTL is then proved against ``folded.v`` by the same job as
the placed netlist, and a second job (``job_copies.yaml``) proves the
netlist's copy equal to ``folded.v``. The second job starts from a reset held
for one tick of ``clk`` and then one of ``pclk``. The interface specification
(section "Resets") requires both clocks to run during a reset of at least
60 ns, so every legal reset gives these ticks. A clock
gate's latch is open while its clock is low, so a copy takes its gate's enable
before the first rising edge, and the ticks stand for that low phase. Without
them the checker reports that the two netlists differ in the first frame.
Both jobs must pass. On the placed netlist no copy is found, and the proof is
the one job as before.

In the clean-checkout ``make signoff`` of commit 59bbece, the final netlist's
proof found the eight copies and passed both jobs (16 s and 18 s, 37 s with
the reference). At commit 9f77470, the final netlist of route 6 passed in
45 s with ``make equivalence``, ``EQUIVALENCE_NETLIST`` set to it and
``test_mode`` held at 0. The proof of the RTL against ``folded.v`` took 18 s and that of the
netlist against ``folded.v`` 23 s. The same two jobs pass on the final netlist
of route 5 (23 s and 27 s). The placed netlist passes in 21 s. The planted
fault of ``make test-equivalence`` was then the netlist's first AND2x2 gate
(``_3891_``), which route 6's final netlist also held, and the proof of that
netlist failed on it as it must (34 s).

Since commit 3c778e8 ``tests/cases/equivalence_fault.sed`` turns the first
LVT AND2x2 of the APB slave into an OR2x2 (``u_apb._140_`` in release 1.3's
placed netlist). The sed matches ``_L`` cells alone. In release 1.3's final
netlist the leakage recovery has made every AND2x2 of the slave an RVT cell
(``_R``), so the sed finds nothing there, and ``make test-equivalence`` with
``EQUIVALENCE_NETLIST`` set to the final netlist stops at its check that the
copy differs. The test plants its fault in the placed netlist only, and the
final netlist's proof has no planted fault of its own on this commit.
In release 1.4, ``tests/cases/eco_proof_fault.sed`` matched the same gate in
any threshold flavour, and ``make test-eco-proof`` planted it in the proof's
copy of the ECO netlist (section "Checks on an ECO layout").

Continuous integration
----------------------

``make ci`` (called by ``.ci/run``) runs 29 steps: release 2.0's 20 under
``designs/foulard_dmm_1ghz.json`` and ``signoff/foulard_dmm_1ghz.toml``, and
the derivative's 9 under ``designs/foulard_dmm_2l.json`` and
``signoff/foulard_dmm_2l.toml``. Each step has its log in its design's
folder, ``build/ci/STEP.log`` and ``build/foulard_dmm_2l/ci/STEP.log``.
``scripts/ci_steps.py`` runs them. The steps of a design are grouped in
chains, and a chain runs its steps one after the other. The chains of both
designs run side by side while the threads of their running steps fit in 15
cores (``CI_CORES``). Each step's thread count is pinned in ``CI_THREADS`` as
its recipe and the block's setup pin it, and a step that is not listed takes
one. Whenever a step ends, the waiting steps are started in the order of the
chains, the first chain of each design before the second, so that the two
function runs start at once and the placements next. A step that does not
fit waits, and a later one that fits may start before it.

.. list-table::
   :header-rows: 1

   * - Chain
     - Steps in order
     - Threads
   * - release 2.0, function; derivative, function
     - ``signoff run signoff/NAME.toml -j 4 --only
       lock,design,bench,coverage,mutants --out FOLDER/function``:
       sign-off's function groups on the RTL, with the unit, wake-up and
       stop-on-error benches as extra benches in coverage and mutants
     - 4 each
   * - release 2.0, layout
     - ``test-check-celllist`` (the restricted cell list's planted failure),
       ``place`` (the flow through global placement at 1.000 ns with the
       spare cells), ``check-floorplan``, ``test-check-floorplan``,
       ``check-spares-place``, ``test-check-spares``, ``check-celllist`` (on
       the synthesized and placed netlists), ``equivalence`` (the placed
       netlist's proof), ``test-equivalence``
     - 4 for ``place``, 2 for the proofs, 1 for the others
   * - derivative, layout
     - ``place``, ``check-floorplan``, ``check-pin-sides`` and
       ``test-check-pin-sides`` on the placed DEF, ``lane-paths`` (each
       lane's read paths at placement), ``check-celllist``, ``equivalence``
     - as above
   * - release 2.0, early; derivative, early
     - ``signoff run signoff/NAME.toml -j 2 --early`` on the placed DEF,
       into ``FOLDER/early``, once ``place`` has passed
     - 2 each
   * - release 2.0, RTL
     - ``tools`` (``make tool-versions``, failing on a missing tool),
       ``lock`` (``signoff lock``), ``test-bench-stop`` (the four
       stop-on-error faults, their benches built at once with one thread
       each), ``test-bench-wake`` (the wake-up bench's eight faults),
       ``check-gate-watch``, ``test-check-gate-watch``,
       ``test-gate-watch-mutants`` (the gate watch, its planted gates and
       the clock-only surviving mutants)
     - 4 for the two fault steps, 1 for the others
   * - release 2.0, ``bench-stop``; release 2.0, ``bench-wake``
     - the stop-on-error bench on the RTL with the gate monitor bound
       (``+watch_gates``); the wake-up bench on the RTL
     - 4 each

The test of the cell list's planted failure leads release 2.0's layout chain,
so that only one make at a time builds the cell list. Release 2.0's
stop-on-error faults build with one thread each in CI (``STOP_FAULT_THREADS
1``) and with two by hand, because each build spends most of its time
compiling one file: a build with its first run took 258 s with one thread
and 228 s with two, the two side by side on the sources of commit 9603aaf. Four builds at once then take four threads
instead of eight, which fit beside the two function runs.

Each step prints one line with its design, its result, its time and when it
started, and the tail of its log, as it ends. The run ends with a line
``N passed, N failed`` and fails when any step fails. A step after ``place``
in its chain, and the early run, wait for the design's placement. When it
fails they are not run, print ``FAIL, not run because place failed`` and
count as failed, while the other design's steps go on. In a clone without the
locked files beside it, sign-off's ``lock`` check is not applicable. The
derivative's steps are those that the design review names (row D4) with the
pin-side check, the lane read paths and the cell list added. Its spare cells
are judged by the spare-cell check of the final DEF in ``make signoff``, not
in CI. That check, the pin comparison, the repeated GDS
stream, the scan, reset, clock and power checks and the other planted faults
run with ``make checks``, ``make signoff`` and the ``test-*`` targets,
outside CI, and so do the planted faults of the metal-only stage (``make
eco-faults``). The RTL gained no registered bank read, so no directed bench
for it joins the steps (design review, row G3).

From a fresh clone of commit ae70521 with an empty build folder and an empty
``HOME``, ``bash .ci/run`` passed 29 steps and failed none in 988 s. An
earlier run at commit b71874c passed 29 steps in 1,060 s only with the
derivative's spare-site row of ``tb/pending`` rekeyed in the clone: sign-off
takes a key with colons as one of its own checks, and with the key
``foulard_dmm_2l:check-spares:sites`` every run of
``signoff/foulard_dmm_2l.toml`` ended in ``SIGNOFF ERROR``. The row now has a
key of the project's own, ``make-check-spares-2l``, and it left
``tb/pending`` with the release layout, whose spare check passes. At the
release commit f66f47c the same run passed 29 steps in 1,076 s, beside the
release run's first part. The two function runs
set the time of the run at ae70521:

.. list-table::
   :header-rows: 1

   * - Step
     - Started at
     - Time
   * - both designs' ``function``
     - 0 s
     - 753 s (release 2.0), 797 s (derivative)
   * - derivative's ``place``, then release 2.0's
     - 0 s, 101 s
     - 101 s, 69 s
   * - both ``early`` runs
     - 101 s (derivative), 171 s
     - 285 s, 233 s
   * - both proofs of the placed netlist
     - 171 s (derivative), 230 s
     - 57 s, 48 s
   * - ``test-bench-stop``, ``test-bench-wake``
     - 386 s, 707 s
     - 321 s, 266 s
   * - ``bench-stop``, ``bench-wake``
     - 753 s, 797 s
     - 218 s, 35 s

The stop-on-error bench waited for the first function run to end and closed
the run at 971 s. At six cores (``make ci CI_CORES=6`` on the worktree of
commit 9603aaf, with both placements already built) the same 29 steps passed
in 2,669 s.

Release 2.0's ``make ci`` ran the 20 steps of release 2.0 alone: the function
step and the two benches at the ports in the background from the start, the
early run from the end of placement, and the other sixteen one after the
other.

From a fresh clone of commit 593600c with an empty build folder, ``make
ci`` passed 20 steps and failed none.

Release 1.4's ``make ci`` ran 17 steps, with an ``eco-function`` step in the
background that ran sign-off's design and bench groups of
``signoff/foulard_dmm_eco.toml`` and the stop bench on the patched copy.
Clean runs at commits 44c72b9 and ca861db each passed 17 steps and failed
none, the first in 1,060 s. ``make ci-eco-function`` alone took 247 s on
four threads at commit eec3f57, with the patched copy already made.

Release 1.3's ``make ci`` ran 16 steps, without ``eco-function``. From a
fresh clone of commit c7a421e with an empty build folder
and an empty ``HOME``, ``bash .ci/run`` passed 16 steps and failed none in
994 seconds (16 minutes 34 seconds). The function step took 994 s in the
background (SIGNOFF PARTIAL, 5 passed; survivors 13, 103, 104 and 109, as in
release 1.2); the stop-on-error faults 249 s, the wake-up bench's planted
faults 297 s, the spare-cell check of the placed layout 10 s and its planted
faults 44 s, the placed netlist's proof 48 s and the early run 196 s.

Release 1.2's ``make ci`` ran 15 steps: its function step on the ECO
configuration and the patched copy, the stop-on-error faults from ``eco/``,
the planted fault of the comparison with release 1.1, and release 1.1's frozen
flow in place of the flow with spare cells, with the other steps as above but
for the spare-cell steps. From a fresh clone of commit 72afc58 with an empty
build folder and an empty ``HOME``, it (``bash .ci/run``) passed 15 steps and
failed none in 17 minutes 27 seconds. The function step took 1,046 s in the
background (SIGNOFF PARTIAL, 5 passed; survivors 13, 103, 104 and 109, as in
release 1.1); the stop-on-error faults 253 s, the wake-up bench's planted
faults 319 s, the early run 264 s, the flow through global placement 74 s and
the placed netlist's proof 44 s.

Surviving mutants
-----------------

On the release 1.1 RTL, sign-off's mutant check passes with 29 of 30 mutants
over all modules (96.7%) and 17 of 20 in control logic (85%) caught, in
``signoff run signoff/foulard_dmm.toml -j 4 --only lock,design,bench,coverage,mutants``
with its output in ``build/signoff_function`` at commit 8cdf4bd (6 minutes).
Two further mutants were replaced as proved to change no output (18, the
result unit's status gate enable stuck at 1, and 96, a bank reset stuck at 0
in another bank's gate enable). The same run's coverage, with every bench,
reaches 1,130 of 1,130 lines (100%) and 312 of 314 branches (99.4%); the top
bench alone reaches 97.4% and 94.3%. The two branches not reached are the
``else`` arms at ``rtl/dmm_accum.sv`` line 150 and ``rtl/dmm_accum_bank.sv``
line 231. The wake-up bench counts in both checks, and the four survivors are
those of the RTL without it. None is removed by a change of the design.

Every survivor changes only which edges a clock gate passes, and no port shows
it in any cycle. Sign-off's bench may watch only the ports: with the clock-gate
monitor (``tb/dmm_gate_monitor.sv``) among the bench files, sign-off's design
check failed on its ``bind`` lines as reaching inside the design (release 1.0,
``build/mutants_dev/so_bound`` at commit 58a285e). The monitor therefore runs
in ``make check-gate-watch``, which binds it to every clock gate of the kit and
runs the top bench's workload and directed runs on the RTL in the simulator.
Only the sequencer and the APB register file may clock in the idle stretch. In
the triangle pass that waits for triangles (the directed run stops the
triangle stream halfway through a full cluster for 400 cycles), the
triangle-store and accumulator memory groups may clock too, since their gates
follow the sequencer's owner flags. On the release 1.1 RTL it watches 125
gates and passes.

``make test-gate-watch-mutants`` (in ``make ci``) plants each survivor as a
``sed`` patch (``tests/cases/gate_watch_mutants/``) in a copy of the RTL, runs
the gate watch on the copy, and passes only when the gate watch fails on every
one and names the gate that the mutant opens, but for the listed misses
(``GATE_WATCH_MUTANTS_MISSED``, now 103): a listed miss is still planted and
run, and the test fails if it is caught or if any other mutant is missed, so
the list stays true. At commit 3c778e8 it catches 13, 104 and 109 and misses
103, and passes with that miss listed (3.6 s). Release 2.3's RTL adds
expressions to sign-off's draw, which numbers the same four changes 14, 103,
104 and 110 (the derivative's 14, 105, 103 and 109):

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Gate watch
     - Why sign-off does not count it
   * - 13
     - The lane's unit-gate enable stuck at 1 at the gate's enable pin
     - ``u_unit_gate_spass.u_cell`` clocks in the idle stretch and in the
       triangle-starved pass. Caught.
     - Every bank gate below the unit gate keeps its own enable, so only the
       clocking changes. The proof of equality did not finish in its time.
   * - 103
     - The enable of the lane's first triangle-buffer entry gate stuck at 1
     - Not caught. The entry gate sits below the lane's unit gate, which is
       closed in both watched stretches, so the entry gate passes no edge
       there. It passes extra edges only in the shell pass, which the gate
       watch does not watch.
     - The entry's register loads the value it already holds, so only power
       changes.
   * - 104
     - ``vs_read`` of the triangle intake stuck at 1
     - The three vertex-store replicas' macro, pending and read gates clock in
       the triangle-starved pass. The idle stretch does not show it, because
       the replicas take the triangle intake's reads only while the sequencer
       gives the vertex store to the triangle pass. Caught.
     - Extra vertex-store reads in the triangle pass. The read-data register
       changes only in cycles in which no position is captured from it, so
       only power changes.
   * - 109
     - The result unit's enable register set at every edge
     - ``u_result.u_unit_gate.u_cell`` clocks in the idle stretch and in the
       triangle-starved pass. Caught.
     - Every bank gate below the unit gate keeps its own enable, so only the
       clocking changes. The proof of equality did not finish in its time.

Mutant 103 needs a watched stretch inside the shell pass in which the lane
takes no triangle, such as a result stall long enough to fill the lane's
buffer. The locked top bench has none, and no such test exists yet.

Release 1.0's survivors were 20 (the test enable of a lane's setup gate stuck
at 1), 102 (the same entry-gate enable as 103), 103 (the same ``vs_read`` as
104) and 110 (the lane's idle term with ``box_valid`` in place of its inverse,
caught by the lane and leaf unit bench at two and three lanes), at commit
befedf1. ``make test-check-gate-watch`` planted the first and the third. On
the release 1.1 RTL the setup gate sits below the lane's unit gate, so the held
test enable passes no edge in the idle stretch and the planted fault was no
longer seen (run at commit 5f021bb). Since commit 3c778e8 the test holds the
lane's unit gate open by its test enable (``tests/cases/gates_open/foulard_dmm.sed``)
and keeps the ``vs_read`` fault; the gate watch fails on both and the test
passes.

Two-lane derivative
~~~~~~~~~~~~~~~~~~~

Sign-off's draw for the derivative (``build/function_2l``, commit 97714d7)
holds the same four clock-only changes as release 2.0's, numbered by the
derivative's draw, since the second lane adds expressions to it. Three
survive, and the gate watch with the derivative's design file catches each of
them and names its gate (``make test-gate-watch-mutants``):

.. list-table::
   :header-rows: 1

   * - Mutant (release 2.0's number)
     - Change
     - Outcome at two lanes
   * - 13 (13)
     - The lane's unit-gate enable stuck at 1
     - Survives sign-off. The gate watch sees ``u_unit_gate_spass.u_cell``
       clock in the idle stretch.
   * - 103 (104)
     - ``vs_read`` of the triangle intake stuck at 1
     - Survives sign-off. The gate watch sees ``u_vstore_a.u_macro_gate.u_cell``
       clock in the triangle-starved pass.
   * - 108 (109)
     - The result unit's enable register set at every edge
     - Survives sign-off. The gate watch sees ``u_result.u_unit_gate.u_cell``
       clock in the idle stretch.
   * - 105 (103)
     - The enable of the lane's first triangle-buffer entry gate stuck at 1
     - Caught by sign-off's top bench (run ``errors``) and by every run of
       the gate watch, on the leaf records. Lane 1 reads the triangle store
       in the cycles between lane 0's reads, so lane 0's entry register,
       clocked at every edge, loads lane 1's triangles. At one lane the store
       holds its read data between the lane's own reads and only power
       changes.

The three survivors change only which edges a clock gate passes, and no port
shows them, for the reasons given above for release 2.0. A bench that sign-off
counts may watch only the ports, so no better test exists for them there.
The unit benches cannot catch a mutant either: sign-off plants each mutant
in its flattened copy of ``foulard_dmm``, and a unit bench instantiates its
units from ``rtl/`` (``build/function_2l/mutants/bench4/build.log.cmd``).
They count for coverage only. Only the top bench, the wake-up bench and the
stop-on-error bench can catch a mutant.

A second draw (``--seed 2``, ``build/function_2l_seed2``) was run to look
for survivors in the second lane and the leaf arbitration. It found none
there. It left five survivors elsewhere, caught 27 of 30 and 18 of 20, and
proved two others equal. At two lanes each lane offers its boxes in its own
cycle of three, so the leaf's round-robin order never decides a grant (the
lane and leaf unit bench's waiting-box cluster counts no waiting box at one
or two lanes and 14 at three), and only a mutant that keeps a lane from
being served can show at the ports.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Outcome
   * - 23, 108
     - The enable of replica A's pending gate stuck at 0, and inverted
     - Caught since commit e1bd086. ``read_pending`` has no reset. From the
       random start of every run it started at 1, so the stuck gate held it
       at 1 and the read-data register loaded at every edge, which the ports
       cannot tell from loading after each read. The wake-up bench's run
       ``idle_start`` from an all-zero start (``+verilator+rand+reset+0``)
       fails on both at two lanes, and passes without them at one and at two
       lanes. With it the draw catches 28 of 30 and 19 of 20
       (``build/function_2l_seed2_after``).
   * - 3
     - The direction unit's read enable of bank 1 stuck at 1
     - Survives. Bank 1 is read in every cycle of the direction pass, and the
       unit takes read data only from the bank that it asked, so only power
       changes.
   * - 26
     - The clear of a slot's loaded bit at the start of its triangle pass
       stuck at 0
     - Survives. The loaded bit is read only for the head slot, and the
       start moves the head to the other slot. Before the head comes back,
       the end of the slot's shell pass or its next header has cleared the
       bit, so the clear is redundant.
   * - 97
     - ``presetn`` taken out of the reset of the crossing's ``pclk`` end
     - Survives. The APB slave makes no request while it is in reset, and a
       request made before the reset reaches the core within a few ``clk``
       cycles, long before the synchronized reset reaches the crossing, so
       the core has applied it either way. Its acknowledge returns while the
       slave is still in reset and is dropped. With both clocks running, as
       the interface specification requires during a reset, no port shows
       the change.

Release 2.4
~~~~~~~~~~~

Release 2.4's RTL changes sign-off's draw. In release 2.0's configuration
the clock-only changes are 14 (the lane's unit-gate enable stuck at 1), 101
(the enable of the lane's first triangle-buffer entry gate stuck at 1) and
102 (``vs_read`` of the triangle intake stuck at 1); the result unit's change
is no longer drawn, and ``make test-gate-watch-mutants`` still plants it,
under the label ``undrawn``. In the derivative's they are 14, 103 (the entry
gate, caught by sign-off's run ``throughput``), 101 (``vs_read``) and 109
(the result unit's enable). The gate watch catches each of them but the
entry gate, as before.

Mutant 9 of both draws inverts ``enqueue[p] & hot_valid`` in bank 3's
``port_named``. A triangle that names the hot vertex then does not restart
the run counter, so the run ends while the centre is still named and a
backlog lets another vertex take the hot path. It survived the first
sign-off runs of release 2.4, at commit 8c1e13b, since every fan of the
shared-vertex bench had its centre in bank 0. Planted by hand in bank 3 of a
copy of the RTL, it makes a fan around vertex 3 take 286 cycles for 256
triangles, against 260 without it, and ``fan_banks_intake`` (since 54da856)
fails on it. In the record runs ``signoff_2_4_1ghz`` and ``signoff_2_4_2l``
that run catches it, and each configuration catches 29 of 30 mutants
(96.7%) and 18 of 20 in control logic (90.0%). The survivors are 14, 101 and
102 in release 2.0's configuration and 14, 101 and 109 in the derivative's.
