Release 1.4: the stop record as a metal-only ECO
=================================================

Release 1.4 adds ``ERRORS`` bit 9 ``stopped`` and raises ``ID`` to
0x444D4D03 on release 1.3's routed database (commit 16abcc4, final DEF
sha256 4cb76060190b) in the metal-only mode of the ECO stage. The RTL change
is ``eco/release_1_4.patch``, which make applies to a copy under
``build/eco/src``. Every figure below comes from ``make eco-patch``, ``make
eco-layout``, ``make eco-gds`` and ``make eco-tests`` in a checkout whose
``build/flow`` held that database unchanged (``make final`` did nothing), with
4 threads for layout work and 6 for routing. The ECO DEF has sha256
50b93e75f8f7; two runs of ``make eco-layout`` with the same inputs wrote the
same DEF, and so did ``make signoff`` in fresh clones of commits e7e36d9
and e16ff05 (release record, section "Release 1.4").

Patch
-----

The patched copy was synthesized twice, with the release settings and with
only the spare groups' functions. The generator
(``build/eco/patch/generate.log``) found three endpoints: ``ID`` read data
bit 0 and the crossing's held read data bit 9 changed, and one new register,
``u_seq.stopped``. The netlist already has both terms that the new logic
needs, as separate nets: ``stop`` is ``u_seq._0426_`` (an AND3 whose one load
is ``control_enable``'s next state) and the ``ERRORS`` write term is
``u_seq._0238_`` (an AND3 with the 9 loads of the ``errors`` bits)::

  eco_patch: new register u_seq.stopped$_SDFF_PP0_: data reads the routed nets
    _0002_ (SDFHx1_ASAP7_75t_L reset_seq$_DFF_P_/QN, 2 loads);
    u_cdc._0074_ (SDFHx1_ASAP7_75t_L u_cdc.creg_write_data[9]$_DFF_P_/QN, 1 loads);
    u_seq._0238_ (AND3x1_ASAP7_75t_R u_seq._0726_/Y, 9 loads);
    u_seq._0426_ (AND3x1_ASAP7_75t_R u_seq._0914_/Y, 1 loads)
  eco_patch: difference at u_cdc.held_read_data[9]$_DFF_P_/D: ... OR2 of the old net
    _0145_ and [('NOR2', 'eco_net_1', 'u_seq._0213_')]
  eco_patch: cells added: 9 (8 gates, 1 flops); cells removed: 0; pins moved: 2; new nets: 9

A new register has no changed register of its own unit in this change, so
the generator places it beside the registers of its unit on its own clock in
the synthesized netlist whose data cones share its cut points, most first
(``control_enable`` 30 of 31, ``control_stop_on_error`` 14, ``flush`` 14, each
``errors`` bit 13). A changed endpoint may also read the new register's output,
which gives the read term as one NOR2 of ``stopped``'s QN and the complement of
the ``ERRORS`` address decode.

.. list-table:: Cells of the patch (``build/eco/patch/report.txt``)
   :header-rows: 1

   * - Cell
     - Function
     - Inputs
     - Drives
   * - ``eco_1``
     - OR2
     - old bit 0 read data ``u_apb._064_``, ``ID`` read term ``u_apb._066_``
     - ``u_apb.apb_prdata[0]`` D
   * - ``eco_2``
     - NOR2
     - ``stopped`` QN, ``u_seq._0213_`` (not ``ERRORS`` addressed)
     - ``eco_3``
   * - ``eco_3``
     - OR2
     - old bit 9 read data ``_0145_``, ``eco_2``
     - ``u_cdc.held_read_data[9]`` D
   * - ``eco_4``, ``eco_5``
     - INV, AND2
     - write data bit 9 (from its QN), ``ERRORS`` write term
     - the clear of bit 9
   * - ``eco_6``, ``eco_7``
     - INV, OAI21
     - ``stop``; ``stopped`` QN, the clear, not ``stop``
     - next state of ``stopped``
   * - ``eco_8``
     - AND2
     - ``_0002_`` (not core reset, from ``reset_seq``), next state
     - ``stopped`` D
   * - ``u_seq.stopped``
     - SDFH
     - D as above
     - QN (not ``stopped``) to ``eco_2``, ``eco_7`` and the scan hop

The core reset enters D as a synchronous clear. The spare flop stores D and
drives QN only, so the register holds ``stopped`` and its QN carries the
inverted value, which the NOR2 and the OAI21 read directly, as the spare
synthesis maps them. The patch check found every endpoint equal to the spare
synthesis in 65,536 vectors, and each of the three changed endpoints equal
over every value of its cut points (17, 12 and 32).

Spares and clock
----------------

The stage takes the new register first. The clock net that clocks the most
shared cut points of the registers beside it is ``clknet_leaf_32_clk``, with
``control_enable``, ``control_stop_on_error`` and ``errors[1]`` to
``errors[7]`` (``errors[0]`` and ``errors[8]`` hang on leaves 30 and 31 of the
same trunk). The stage traced it to the clock port through buffers only
(``build/eco/final/patch/eco.log``)::

  eco: ... goes on clock net clknet_leaf_32_clk with 9 registers beside it (...);
    from the clock port clk: clkbuf_0_clk > clknet_0_clk > clkbuf_leaf_2_clk >
    clknet_leaf_2_clk > clkbuf_1_1_0_clk > clknet_1_1_0_clk > clkbuf_3_8_0_clk >
    clknet_3_8_0_clk > clkbuf_4_2__f_clk > clknet_4_2__f_clk > clkbuf_leaf_32_clk >
    clknet_leaf_32_clk, no clock gate
  eco: u_seq.stopped$_SDFF_PP0_ (SDFHx1_ASAP7_75t_L) takes spare_b0_c2_sdfh_1
    (SDFHx1_ASAP7_75t_L) at 119.178 13.500, its clock pin 0.16 um from the wiring
    of clknet_leaf_32_clk
  eco: spare_b0_c2_sdfh_1/CLK moves from clknet_leaf_2_u_dir__00833_ to clknet_leaf_32_clk

The gates then take the nearest free spare of their function, and two OR2
cells traded spares, which shortened their nets by 29.5 um. All nine spares
come from the south band.

.. list-table:: Spares used (``build/eco/final/patch/spares_used.tsv``, ``eco.log``)
   :header-rows: 1

   * - Cell
     - Spare
     - Place (um)
     - Distance (um)
   * - ``u_seq.stopped``
     - ``spare_b0_c2_sdfh_1``
     - 119.178, 13.500
     - 0.16 from the clock net's wiring
   * - ``eco_1`` (OR2)
     - ``spare_b0_c2_or2_1``
     - 116.856, 13.500
     - 24.79
   * - ``eco_2`` (NOR2)
     - ``spare_b0_c2_nor2_2``
     - 116.208, 13.500
     - 11.53
   * - ``eco_3`` (OR2)
     - ``spare_b0_c3_or2_1``
     - 143.856, 13.500
     - 24.23
   * - ``eco_4`` (INV)
     - ``spare_b0_c2_inv2_1``
     - 114.426, 13.500
     - 16.02
   * - ``eco_5`` (AND2)
     - ``spare_b0_c2_and2_1``
     - 116.532, 13.500
     - 8.35
   * - ``eco_6`` (INV)
     - ``spare_b0_c2_inv2_2``
     - 114.642, 13.500
     - 8.00
   * - ``eco_7`` (OAI21)
     - ``spare_b0_c2_oai21_1``
     - 118.260, 13.500
     - 7.62
   * - ``eco_8`` (AND2)
     - ``spare_b0_c1_and2_1``
     - 88.722, 6.480
     - 18.37

A gate's distance is taken from the centroid of the other pins on its nets,
a limit of 40 um. ``eco_8`` lies in group ``b0_c1`` because ``b0_c2`` holds one
AND2 and ``eco_5`` took it; its two nets carry 77 um of the change's wire.

The unit net keeps its wires less the branch to the spare's clock pin (3 of
95 wires, vias and patches cut, ``build/eco/final/patch/prune.log``), and the
trunk net gains a branch of 0.186 um on M4 with vias down to the pin. Both
clock nets keep the default rule that every leaf net has (63 clock nets use
``CTS_NDR_0``, 680 the default; leaf wires lie on M2 to M5) and are routed on
the flow's clock layers, M4 to M7, apart from the way into the pin
(``build/eco/final/route/route.log``).

.. list-table:: Clock of the used flop (``build/eco/final/check.log``, ps)
   :header-rows: 1

   * - Corner
     - ``spare_b0_c2_sdfh_1/CLK``, early and late
     - 9 other sinks of ``clknet_leaf_32_clk``, early
     - late
   * - SS
     - 224.5, 257.0
     - 224.3 to 224.8
     - 256.8 to 257.5
   * - FF
     - 129.8, 148.1
     - 129.6 to 130.2
     - 147.8 to 148.6

.. list-table:: Clock wires (``build/eco/final/layout_diff.txt``, centre lines)
   :header-rows: 1

   * - Net
     - Before (um)
     - After (um)
     - Wires, vias and patches
   * - ``clknet_leaf_32_clk``
     - 22.959
     - 23.145
     - 65 of 66 kept (one M5 wire split at the branch), 9 new
   * - ``clknet_leaf_2_u_dir__00833_``
     - 24.930
     - 24.903
     - 92 of 95 kept, 0 new

The slew on the trunk net is 22.4 to 22.6 ps at its 10 sinks, worst of both
corners (``check.log``).

Scan
----

The flop is stitched by wiring into chain 9 (``scan_out[9]``), the chain of
``control_enable``, at the hop from ``u_seq.errors[5]`` to ``u_seq.errors[7]``,
both on ``clknet_leaf_32_clk``. Of the eight hops between registers of that
net in the chain, this one adds the least wire (0.76 um), since the spare lies
between the two flops. The flop's SI takes ``errors[5]``'s QN
(``u_seq._0071_``), its QN drives ``errors[7]``'s SI, and its SE joins
``net1732``, the scan enable of ``errors[5]`` and the nearer of the hop's two
enable nets (``errors[7]`` is on ``net1736``)::

  eco: scan: spare_b0_c2_sdfh_1 stitched into the chain of scan_out[9] between
    u_seq.errors\[5\]$_SDFF_PP0_ and u_seq.errors\[7\]$_SDFF_PP0_ (SI of
    u_seq.errors\[7\]$_SDFF_PP0_ moved from u_seq._0071_ to eco_net_1), scan
    enable net1732, 0.76 um of hop added

The chain inverts at each SDFH, and the scan flush bench takes each chain's
length and inversion as ``scripts/scan_chains.py`` traces them, so no inverter
is needed. Traced on the ECO netlist, chain 9 grows from 503 flops, inverting,
to 504, not inverting; the 16 chains hold 7,668 flops and 47 free spare flops
stay out. Chain 15 (``pclk``) is unchanged at 125 flops. The scan flush itself
was not run here. It ran in ``make eco-checks`` within the clean-checkout
``make signoff`` of commits e7e36d9 and e16ff05 (release record, section
"Release 1.4"), and every chain of the ECO netlist returned its pattern (16
of 16 chains over 568 shifts).

Routing and layout
------------------

24 nets are routed: 9 new and 15 that gain or lose pins (``_0002_``,
``_0145_``, the two clock nets, ``net1732``, the tie nets of groups ``b0_c1``,
``b0_c2`` and ``b0_c3``, ``u_apb._064_``, ``u_apb._066_``, ``u_cdc._0074_``,
``u_seq._0071_``, ``u_seq._0213_``, ``u_seq._0238_``, ``u_seq._0426_``). Every
other net was held as special wiring in the routing session (55,398 nets).
A net that loses pins keeps the wires that its other pins use. The new signal
wires lie on M2 and M3; on M4 and M5 the signal nets only split existing
wires at a new junction, apart from a 0.015 um M4 stub with its via where the
branch of ``u_seq._0426_`` leaves its M5 wire. The router reported no
violation, and the layout check found no wiring fault, router violation or
antenna violation.

.. code-block:: text

   layout_diff: cells added 0
   layout_diff: cells removed 0
   layout_diff: cells resized 0
   layout_diff: cells moved 0
   layout_diff: fillers added 0, removed 0
   layout_diff: nets routed again 24
   layout_diff: clock nets changed 2 (clknet_leaf_2_u_dir__00833_, clknet_leaf_32_clk);
     clock pins moved 1 (spare_b0_c2_sdfh_1/CLK from clknet_leaf_2_u_dir__00833_ to clknet_leaf_32_clk)
   layout_diff: PASS, every cell, filler and supply wire and every net outside the change is unchanged
   check-celllist: PASS, no off-list instance

Sign-off's DRC samples 56 windows of about 10 um, the same on both layouts.
``make eco-drc-windows`` in the clean-checkout ``make signoff`` of commit
e16ff05 (release record, section "Release 1.4") names the windows that hold
the ECO's new wires and vias, 411 pieces on 21 nets:

.. code-block:: text

   drc_windows: window0 x 96.86 to 107.82, y 8.74 to 19.27 um: 7 new pieces of 1 nets (u_cdc._0074_)
   drc_windows: window24 x 116.35 to 125.55, y 8.74 to 19.27 um: 164 new pieces of 17 nets (...)
   drc_windows: window26 x 135.86 to 146.81, y 0.05 to 9.92 um: 60 new pieces of 4 nets (_0145_, eco_net_3, eco_net_4, u_apb._066_)
   drc_windows: window33 x 77.36 to 88.33, y 18.08 to 28.58 um: 1 new pieces of 1 nets (_0002_)
   drc_windows: 232 of 411 new pieces lie in a window, 179 in none
   drc_windows: markers 64772 against 64772: 0 new, 0 gone

Window 24 holds the east part of group ``b0_c2``, with the used flop at x
119.178, and pieces of 17 of the 21 nets. The 179 pieces outside every
window, among them the wires at ``spare_b0_c1_and2_1`` (x 88.722),
``spare_b0_c3_or2_1`` (x 143.856, y 13.5) and the two inverters of
``b0_c2`` (x 114.4 to 114.7), are judged only by sign-off's ``routing``
check, which passed.

Timing
------

The flow's extraction, one session a mode, for the start and the ECO
(``build/eco/final/timing_modes.tsv``, ps). The touched paths are those
through the changed nets and those of the registers on the two changed clock
nets, 561 endpoints (``touched_modes.tsv``).

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup, start
     - Setup, ECO
     - Hold, start
     - Hold, ECO
     - Touched setup, start / ECO
     - Touched hold, start / ECO
   * - func, SS
     - 45.0
     - 45.0
     - 22.0
     - 22.0
     - 45.3 / 45.5
     - 36.0 / 36.1
   * - func, FF
     - 375.8
     - 375.8
     - 8.0
     - 8.0
     - 428.7 / 428.7
     - 11.6 / 12.1
   * - shift, SS
     - 827.5
     - 827.5
     - 22.0
     - 22.0
     - 5,476.5 / 5,476.5
     - 36.0 / 36.1
   * - shift, FF
     - 913.5
     - 913.5
     - 8.0
     - 8.0
     - 5,717.7 / 5,717.7
     - 11.6 / 12.1

The worst touched setup path (45.5 ps) and hold path (12.1 ps) belong to
``u_dir`` registers on the unit net that lost the spare. The new logic has
room: ``stopped``'s D has 199.3 ps of setup at SS, and the two new scan hops
26.7 ps (into the spare's SI) and 23.7 ps (into ``errors[7]``'s SI) of hold at
FF. No hold repair round was needed at the stage's 8 ps target, so no spare
buffer was used.

Planted faults
--------------

``make eco-tests`` ran each and saw it fail, on the final code of the stage
(``build/eco/logs/eco_tests_2.log``):

.. list-table::
   :header-rows: 1

   * - Target
     - Planted fault (``tests/cases/``)
     - Result
   * - ``make test-eco-patch``
     - the OAI21 of the next state made an AOI21; the OR2 into held read data
       bit 9 left out (``eco_patch/*.sed``)
     - ``endpoint u_seq.stopped$_SDFF_PP0_ differs``; ``endpoint
       u_cdc.held_read_data[9]$_DFF_P_ reads the undriven net eco_net_4``
   * - ``make test-eco-no-spare``
     - the read term's NOR2 made a NAND3 (``eco_layout/no_spare.sed``)
     - ``eco: no spare group holds the function NAND3 (eco_2, NAND3x1_ASAP7_75t_L)``
   * - ``make test-eco-layout-diff``
     - a filler taken out and a wire moved by one unit
       (``eco_layout/filler_and_wire.sed``); one more register taken off the
       trunk net (``eco_layout/clock_pin.sed``)
     - ``1 fillers added or removed; 1 nets outside the change with other
       pins or wiring``, also as a clock net change, since the moved wire is
       on a clock net; ``clock net clknet_leaf_32_clk has other pin changes
       than the moved clock pins``
   * - ``make test-eco-equivalence``
     - release 1.3's netlist against the patched RTL
     - the checker found a difference (exit 1)

Open items
----------

- Sign-off of ``foulard_dmm_eco`` (``frozen`` with its figures, what the
  ``clock_tree`` item prints for the moved pin, DRC, ``routing``), the scan
  flush and the project's checks were not run in this record. The
  clean-checkout ``make signoff`` of commits e7e36d9 and e16ff05 ran them
  (release record, section "Release 1.4"; rows ``clean_1_4`` and
  ``clean_1_4b`` of ``runs/runs.csv``). It ended ``SIGNOFF PASS
  foulard_dmm_eco: 32 passed``, with ``frozen`` 8 of 8 and ``except`` naming
  only ``spare_b0_c2_sdfh_1``, DRC 0 violations on the same 64,772 stock
  markers as release 1.3, and ``routing`` PASS. ``make eco-checks`` passed
  every check there, the flush of 16 of 16 chains among them.
- ``make eco-equivalence`` on the ECO netlist ended without a proof
  (exit 2) at its 600 s budget (``no relation between the registers was
  found``), so the proof fails as it stands. The used flop keeps its spare
  name, ``spare_b0_c2_sdfh_1``, where the patched RTL has ``u_seq.stopped``.
  The same two jobs with that one instance renamed
  ``u_seq.stopped$_SDFF_PP0_`` in the proof's folded copy of the netlist
  each proved the netlists equal (exit 0) (the second against the netlist
  as written, ``build/eco/checks/equivalence_renamed``), so the proof needs
  that name mapped in its copy of the netlist. The proof was then made to
  read such a copy (``make eco-proof-netlist``, ``scripts/proof_names.py``),
  and in the clean-checkout ``make signoff`` of commits e7e36d9 and e16ff05
  ``make eco-checks`` proved the copy equal to the patched RTL in both
  jobs (release record, section "Release 1.4").
- ``eco_8`` sits 30 um west of the flop it feeds, in group ``b0_c1``; the
  trade of spares judges only cells of one function that are both in the
  change.
- The generator's choice of the registers beside a new one and the stage's
  choice of clock net and hop are checked on this change only.
- The pruning of a net's wires cuts whole wires and vias and shortens wires
  to the last junction; a dead stub left by overlapping wires of one net
  would stay. None was seen here.
- The GDS was streamed from the ECO DEF (``build/eco/final/foulard_dmm.gds``).
  Three streams of the same DEF gave three different sha256 values
  (0669109253b4, 0492c3d90d89, 394bdc1d3fbb), as the stream writes its dates.
