Trial metal-only change on release 1.3
======================================

The trial raises ``ID`` to 0x444D4D03 as a metal-only change on release
1.3's routed database, to show that the next functional change can be made
in the metal layers alone (plan section "Metal-only mode of the ECO stage",
review row S2). It is not a release. The RTL, model and bench change is
``tests/cases/trial_id03.patch``, which ``make trial`` applies to a copy
under ``build/trial/src``. The start is release 1.3's final database, the
layout whose views commit 224a9be holds, with its 48 spare groups (final DEF
sha256 4cb76060190b, 768 spare cells, ``checks: spares: 48 groups, 768 cells
unchanged, ties intact`` in its final log). The figures below come from
``make trial-layout``, then ``make trial-gds check-celllist-trial
trial-equivalence`` and ``make trial-signoff`` on that database, with 4
threads for every step, routing included. The trial's DEF has sha256
330335cca66e. A later release database needs the trial run again, and the
patch may then name other nets.

Method
------

The copy is synthesized twice with the release's script, block setup and
constraints. The first synthesis uses the flow's do-not-use list; sign-off
and the proof compare the trial with it. The second leaves only the masters
that a spare group holds (INVx2, BUFx4, NAND2x1, NOR2x1, AND2x2, OR2x2,
XOR2x1, AOI21x1, OAI21x1, AO22x1, SDFHx1, TIELOx1 and TIEHIx1, all LVT),
with DFFHQNx1 and ICGx1 for the registers and gate wrappers that synthesis
maps; it gave 64,976 cells. The patch generator (``eco/eco_patch.py`` with
``--spare-masters``) takes its new logic from that netlist. For each changed
endpoint it first looks for the new function as the old net combined with
one routed net by an OR2, AND2 or XOR2, over the signatures of every routed
net, then as the old net combined with an AND2 or OR2 of two nets of the
endpoint's cones. Only when neither exists is the changed cone copied, and
then with spare masters only. No start gate is removed.

The ECO stage (``flow/functional_eco.tcl`` with ``ECO_MODE = metal_only``)
lists the free spares (outputs open, every input but a clock on the group's
tie net). Each new cell takes the free spare of its function nearest to the
centroid of the pins that its nets reach, within 40 um (Manhattan). A cell
whose function no group holds, or that finds no free spare within the
limit, fails the stage with the function in the message. The spare keeps its
name, master and place; its inputs leave the tie net and its output joins
the new net. The stage writes the patched DEF with the changed nets
unrouted.

The changed nets are routed in a session of their own
(``eco/metal_route.tcl``), read from that DEF. Every other routed net is
held there as special wiring, each wire and via of the net made a special
shape, so the router can neither move nor rip it. A net that only gains pins
keeps its wires and gets a branch; the other changed nets are routed from
scratch. The changed signal nets are held to M2 and M3, as in release 1.2 (run report "Release 1.2 ECO on the
route 9 database", section "DRC markers against release 1.1"). The wiring of
the changed nets alone is then spliced into the patched DEF
(``eco/def_splice.py``), which fails if a net's pins differ between the two
files or the files define other vias. ``eco/layout_diff.py --metal-only``
compares the result with the start DEF and fails on any cell or filler
added, removed, moved or resized and on any net outside the change with
other pins or wiring. ``eco/metal_check.tcl`` then reads the spliced DEF,
checks wiring, router rules and antennas, writes the database and netlist,
and times the paths through the changed nets on extracted wires. Antennas
are mended by metal bridges in the routing session (``detailed_route
-bridge_antennas``), which adds no cell. An endpoint whose hold falls below
``ECO_HOLD_TARGET`` gets a spare BUFx4 in front of it (``eco/hold_spares.py``)
and the stage runs again, up to ``ECO_HOLD_ROUNDS`` times; a setup miss, a
hold miss after the last round and an antenna violation fail it.

Results
-------

The patch is one OR2 of the old read-data bit 0 net and the existing
ID-read term, as the plan foresaw. The generator log::

  eco_patch: difference at u_apb.apb_prdata[0]$_SDFF_PP0_/D: 50343 routed
  signatures tried alone, 35 in pairs; OR2 of the old net u_apb._064_ and
  ['u_apb._066_']
  eco_patch: exhaustive u_apb.apb_prdata[0]$_SDFF_PP0_: 17 cut points,
  equal over every value
  eco_patch: cells added: 1 (1 gates, 0 flops); cells removed: 0; pins
  moved: 1; new nets: 1

``u_apb._066_`` is the term that bit 1 of ``ID`` already uses (an APB read
of ``ID`` with no access waiting and the APB side out of reset). The patch
check found every register, output, clock-gate enable and macro input equal
to the spare synthesis in 65,536 vectors, with the 48 free spare flops left
out. A signature match is not a proof; the proofs follow below.

.. list-table:: Spares used and nets routed (``build/trial/final/patch/eco.log``)
   :header-rows: 1

   * - Item
     - Value
   * - Spare used
     - ``spare_b0_c3_or2_1`` (OR2x2, at 143.86, 13.50 um) for the OR2,
       24.24 um from the centroid of its pins (130.79, 2.62 um)
   * - Nets routed
     - 4: ``eco_net_1`` (new, OR2 to ``apb_prdata[0]`` D, 63 wire and via
       segments), ``u_apb._064_`` (old D net, now to the OR2; 5 segments
       gone, 75 new), ``spare_b0_c3_tie_low`` (loses the OR2's inputs; 30 of
       71 segments kept, 34 new), ``u_apb._066_`` (gains the OR2; all 82
       segments kept, 21 new)
   * - Nets held as special wiring
     - 55,410 (957,393 shapes), converted in 1 s; the routing session took
       8 s
   * - Wire of the changed nets (global route)
     - 133 um: 67 on M2, 41 on M3
   * - Dead nets removed
     - 0

.. list-table:: Layout against the start (``build/trial/final/layout_diff.txt``)
   :header-rows: 1

   * - Item
     - Count
   * - Cells added, removed, resized, moved
     - 0, 0, 0, 0
   * - Fillers added, removed
     - 0, 0
   * - Nets added
     - 1 (``eco_net_1``)
   * - Nets with other pins, with other wiring
     - 3, 3
   * - Other nets with other pins or wiring
     - 0
   * - Supply nets with other wiring
     - 0
   * - Wiring faults, router violations, nets with antenna violations
     - 0, 0, 0 (``build/trial/final/check.log``)
   * - Off-list instances (``make check-celllist-trial``)
     - 0 of 371,027 instances

Timing was measured in one session for each mode on the flow's extraction
(``eco/mode_timing.tcl``), for the start and for the trial, in ps
(``build/trial/final/timing_modes.tsv``). Every figure is unchanged:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup WNS, start
     - Setup WNS, trial
     - Hold WNS, start
     - Hold WNS, trial
   * - func, slow
     - 45.0
     - 45.0
     - 22.0
     - 22.0
   * - func, fast
     - 375.8
     - 375.8
     - 8.0
     - 8.0
   * - shift, slow
     - 827.5
     - 827.5
     - 22.0
     - 22.0
   * - shift, fast
     - 913.5
     - 913.5
     - 8.0
     - 8.0

The paths through the changed nets (12 endpoints,
``build/trial/final/touched_paths.txt``) have 5,465.1 ps of setup slack at
SS (``apb_prdata[0]`` on the 10 ns ``pclk``) and at least 30.1 ps of hold at
FF (``apb_prdata[1]``), so no hold or setup repair was needed.

Sign-off and proof
------------------

``make trial-equivalence`` proved the trial netlist equal to the trial's RTL
(both jobs proved equal with exit 0, the second with the macro clock
gate copies folded). ``make test-trial-equivalence`` runs the same proof on
the start's netlist, which still reads 0x444D4D02, and must see it fail.

``make trial-signoff`` ran ``signoff run signoff/foulard_dmm_trial.toml
--only frozen,goals,structure,equiv,routing,antenna,slack --out
build/trial/signoff``:

.. code-block:: text

   N/A   antenna      the kit has no antenna rules
   PASS  structure    7 of 7 items passed, 93 s
   PASS  frozen       7 of 7 items passed, 242 s
   PASS  equiv        6 of 6 items passed, 301 s
   PASS  slack        36 of 36 items passed, 454 s
   PASS  routing      6 of 6 items passed, 647 s
   PASS  drc          3 of 3 items passed, 1306 s
   SIGNOFF PARTIAL foulard_dmm_trial (not signed off): 6 passed; not applicable: antenna

The frozen figures are cells_added 0, cells_removed 0, cells_resized 0,
cells_moved 0 and nets_rerouted 4. The whole block's slack in that run is
+47.2 ps of setup at SS in ``func`` and +6.9 ps of hold at FF; the trial does
not move either, as the flow's timing by mode above shows. The DRC deck ran
on 56 of the die's 280 windows and left 64,772 markers of 13 rules that stock
blocks also break unjudged; no marker was compared with a DRC run of the
start, which was not made. An earlier run of the same configuration that
also listed ``goals`` failed that check only, on the three locked goals that
need the bench and placement figures (``bench_shell_lanes``,
``cluster_period_vs_plan``, ``die_area_um2``); its own four goals
(cells added, removed, resized and moved at most 0) passed, and ``goals`` is
no longer listed.

The ``[frozen]`` table starts from the release's final DEF and keeps ports,
pins, pin order, outline, placement, clock tree and base layers, with no
exception. Sign-off judges no antenna rule for this kit; the flow's
``check_antennas`` in ``eco/metal_check.tcl`` found none.

Earlier runs on two layouts of the release 1.3 flow during its work (final
DEF 6d33f0107fad, and cc00ec1bac43 at commit a010740) took the same spare and
gave the same local figures. On cc00ec1bac43 a second run of ``make
trial-layout`` with the same inputs wrote the same DEF (sha256
90fb2e3bbc6a), and its sign-off run with the same checks passed them all
(frozen, structure, equiv, slack, routing, drc).

Hold repair with spares
-----------------------

The trial needed no hold repair. To show the repair, the stage was run on
the earlier layout (DEF cc00ec1bac43, the same touched-path figures) into
another folder with ``ECO_HOLD_TARGET=30.3`` (``make trial-layout
ECO_LAYOUT=build/trial/hold_test ECO_HOLD_TARGET=30.3``), above the 30.1 ps
of ``apb_prdata[1]`` at FF. Round 1 put ``spare_b0_c2_buf4_1`` (16.35 um from
its pins) in front of ``apb_prdata[1]/D``. Its new wiring left
``apb_prdata[18]`` at 30.0 ps, so round 2 put ``spare_b0_c3_buf4_1`` in front
of that pin. The worst touched hold at FF was then 30.5 ps, 9 nets were
routed, and the metal-only comparison still passed. With
``ECO_HOLD_TARGET=35`` ten endpoints missed, and the fourth buffer found no
free BUFx4 within 40 um: the stage failed with ``eco: no free spare of the
function BUF within 40 um of eco_hold_4``. Each group holds one BUFx4, so a
repair of many endpoints in one place runs out of buffers.

Also within the distance limit: the trial's OR2 with ``ECO_SPARE_DISTANCE=20``
fails the stage with ``eco: no free spare of the function OR2 within 20 um of
eco_1 ... the nearest, spare_b0_c3_or2_1, is 24.24 um away``.

Planted faults
--------------

.. list-table::
   :header-rows: 1

   * - Target
     - Planted fault (``tests/cases/``)
     - Result
   * - ``make test-trial-no-spare``
     - the OR2 made a NAND3 (``eco_layout/no_spare.sed``)
     - the stage fails: ``eco: no spare group holds the function NAND3
       (eco_1, NAND3x1_ASAP7_75t_L)``
   * - ``make test-eco-patch``
     - the OR2 made an AND2; the OR2 left out (``eco_patch/*.sed``)
     - the check fails: ``endpoint u_apb.apb_prdata[0]$_SDFF_PP0_ differs``;
       ``... reads the undriven net eco_net_1``
   * - ``make test-trial-layout-diff``
     - one filler taken out and one M2 wire moved by one unit
       (``eco_layout/filler_and_wire.sed``)
     - the comparison fails: ``1 fillers added or removed; 1 nets outside
       the change with other pins or wiring``
   * - ``make test-trial-equivalence``
     - the start's netlist against the trial's RTL
     - the checker found a difference (exit 1)

Open items
----------

- The start is the final database in the build at the time (DEF
  4cb76060190b). A later rebuild that changes the layout needs ``make trial``
  again; the patch may then name other nets.
- Hold repair takes BUFx4 spares only; an inverter pair of a group is not
  used in place of a buffer. Antennas are mended by metal bridges of the
  router; no antenna violation arose, so that path was not seen working.
- The tie net of the used group and the old data net are routed from
  scratch, since they lost pins; the router may place their new wires
  anywhere on M2 and M3 within the held wiring.
- A new register would take a free spare flop on the clock net of the
  register beside it and be stitched after it; no patch has used that path,
  and the spare flop keeps its own name, which the proofs would have to map.
- The all-layer mode of the stage (``ECO_MODE = all_layer``) was kept but not
  run again after this change.
- Sign-off's DRC deck passed on its 56 windows; whether they hold any of
  the trial's new wires was not checked, and no DRC run of the start was
  made to compare markers.
- Sign-off's ``rtl``, ``lvs``, ``electrical``, ``clocks`` and the function
  groups were not run on the trial.

``make trial`` in the working checkout
--------------------------------------

After the release run of commit 16abcc4, ``make trial`` ran in the working
checkout on the same layout (final DEF sha256 4cb76060190b). The layout, GDS
and cell-list parts passed, the trial's sign-off run gave ``SIGNOFF PARTIAL
foulard_dmm_trial (not signed off): 6 passed`` with ``frozen`` 7 of 7, and the
planted-fault targets passed (``make trial: 1 of 6 parts failed``). The failed
part was the proof: the trial's synthesis with the release settings, whose
stages guide it, was not a prerequisite of ``trial-equivalence`` and had not
yet run (``trial-equivalence: FAIL, no file
build/trial/synth/stages/hints.lec``). ``eco/signoff.mk`` now names it, and
``make trial-equivalence`` then proved the netlists equal (exit 0) in both
jobs. The trial DEF is sha256 330335cca66e, the same as above.
