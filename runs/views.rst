Hand-off views of route 6 against the flat layout
=================================================

``make views`` wrote the hand-off views from the final database of route 6
(``build/flow/final/foulard_dmm.odb``), the layout of the ECO stage's hold
margin of 8 ps, built from the flow inputs of commit 59bbece. ``make
update-views`` copied the abstract LEF and the SS, TT and FF timing models
into ``views/`` at commit c069608, and they equal those of
``build/flow/views`` byte for byte. The comparison below is ``make check-views
CHECKS=build/refresh/checks`` in the checkout of commit 5ddd5f4, whose views,
scripts and constraints are those of 59bbece. The check of the clean-checkout
``make signoff`` of commit 59bbece wrote the same comparison files byte for
byte.

Timing models without wires
---------------------------

The first timing models were written after the extraction but before the
timer had the extracted wires, which it takes only from a SPEF read back. Each
model therefore left out every wire delay, inside the clock tree too. On the
same layout (route 5), ``make check-views`` failed those models at both
corners. The largest optimism at a single port, by interface, in ps
(route 5):

.. list-table::
   :header-rows: 1

   * - Interface
     - Setup slack, SS
     - Clock to output, longest, SS
     - Setup slack, FF
     - Clock to output, longest, FF
   * - vertex
     - 116.6
     - 120.7
     - 62.0
     - 67.8
   * - triangle
     - 112.5
     - 116.5
     - 58.1
     - 63.9
   * - result
     - 146.8
     - 150.8
     - 87.1
     - 89.4
   * - APB
     - 104.4
     - 110.8
     - 50.7
     - 54.3
   * - scan
     - 207.8
     - 211.8
     - 114.5
     - 116.8

Hold slack came out optimistic too, at the inputs, by up to 72.8 ps at SS
(``scan_in[0]``, with ``vtx_data[22]`` at 72.7 ps) and 46.7 ps at FF. A top
timed on these models would have seen up to 212 ps more slack than the layout
has. ``flow/views.tcl`` now writes each session's
SPEF, reads it back and only then writes the model. The typical session's SPEF
is the one handed off, and the others are removed, because the last digits of
a SPEF follow the Liberty files that its session has read: between a slow and
a fast session 110 of its 2,124,092 lines differ, by at most 0.05% (0.416545
against 0.416334 ohm on one resistor).

Method
------

``scripts/model_against_flat.tcl`` runs twice at each corner, one session a
view:

- flat: the routed netlist ``build/flow/views/foulard_dmm.v`` on
  ``build/flow/views/foulard_dmm.spef``, with the cell Liberty files of the
  corner;
- model: ``build/flow/views/foulard_dmm.lef`` and
  ``build/flow/views/foulard_dmm_SS.lib`` (or ``_FF``), the models of the same
  ``make views`` run, instantiated under a top with the ports of the netlist.
  On route 6 they equal those of ``views/`` byte for byte. Until the change of
  section `Models of an older layout`_ the check read ``views/``.

Both read ``constraints/views.sdc`` and propagate the clocks. The port budgets
of that file count from the register nearest the mean clock arrival. The
model has no registers, so its budgets count from the clock port, and the
script moves the model's slacks by the clock arrival of the flat layout's
reference register (late and early, in ps):

.. list-table::
   :header-rows: 1

   * - Clock
     - SS late
     - SS early
     - FF late
     - FF early
   * - ``clk``
     - 225.33
     - 191.05
     - 132.06
     - 113.02
   * - ``pclk``
     - 92.85
     - 77.28
     - 54.00
     - 45.34

The model's delay arcs are nominal, and the 5% derates of the constraints
scale them as they scale any cell. At SS the table of ``res_data[0]`` gives
388.0 ps at the 5 fF load and an ideal clock, 407.65 ps derated, against
407.45 ps flat. Its setup and hold arcs carry the derates already: the setup
arc of ``res_ready``, 60.7 ps, equals the flat layout's derated data delay
and setup time less its early clock arrival.

For each interface of the interface specification, section Ports, the script
takes the worst setup and hold slack over its ports and the longest and
shortest clock-to-output delay over its outputs, in each view. It compares
these and each port's own figures. A figure is optimistic where the model
gives more slack, a shorter longest clock-to-output delay or a longer shortest
one. The check fails where the optimism exceeds 5 ps or 2% of the flat figure,
whichever is larger.

Result
------

``make check-views`` passed at both corners. Figures in ps:

.. list-table::
   :header-rows: 1

   * - Interface
     - Figure
     - SS flat
     - SS model
     - FF flat
     - FF model
   * - vertex
     - setup slack
     - 264.68
     - 264.68
     - 453.79
     - 453.79
   * - vertex
     - hold slack
     - 74.08
     - 74.08
     - 27.09
     - 27.09
   * - vertex
     - clock to output, longest
     - 386.10
     - 386.31
     - 213.99
     - 214.20
   * - vertex
     - clock to output, shortest
     - 330.51
     - 330.48
     - 184.36
     - 184.36
   * - triangle
     - setup slack
     - 234.92
     - 234.92
     - 438.55
     - 438.55
   * - triangle
     - hold slack
     - 62.63
     - 62.63
     - 26.34
     - 26.34
   * - triangle
     - clock to output, longest
     - 396.50
     - 396.79
     - 218.15
     - 218.31
   * - triangle
     - clock to output, shortest
     - 341.91
     - 341.71
     - 188.77
     - 188.78
   * - result
     - setup slack
     - 244.98
     - 244.97
     - 388.98
     - 388.98
   * - result
     - hold slack
     - 65.16
     - 61.11
     - 29.58
     - 29.58
   * - result
     - clock to output, longest
     - 434.39
     - 434.84
     - 250.94
     - 251.26
   * - result
     - clock to output, shortest
     - 296.46
     - 296.44
     - 174.21
     - 174.11
   * - APB
     - setup slack
     - 5523.36
     - 5523.29
     - 5730.85
     - 5730.80
   * - APB
     - hold slack
     - 25.68
     - 25.68
     - 6.06
     - 6.06
   * - APB
     - clock to output, longest
     - 303.67
     - 303.90
     - 160.09
     - 160.16
   * - APB
     - clock to output, shortest
     - 178.00
     - 177.91
     - 97.63
     - 97.63
   * - scan
     - setup slack
     - 340.29
     - 336.04
     - 500.19
     - 497.53
   * - scan
     - hold slack
     - 37.70
     - 37.70
     - 12.51
     - 12.52
   * - scan
     - clock to output, longest
     - 535.78
     - 536.01
     - 296.13
     - 296.49
   * - scan
     - clock to output, shortest
     - 244.52
     - 244.43
     - 130.55
     - 130.45

No port's model figure is optimistic by more than 0.01 ps. The model is
pessimistic where the flat layout earns clock reconvergence credit between a
port register and the reference register, which the model cannot see: 4.05 ps
on the result hold slack and 4.25 ps on the scan setup slack at SS.

Against route 5 (``make check-views`` at commit b72bfd9) the ECO's hold cells
moved the hold slack at the inputs: at FF from 0.71 to 6.06 ps at the APB
inputs and from 8.65 to 12.51 ps at the scan inputs, at SS from 15.93 to
25.68 ps and from 27.41 to 37.70 ps. The triangle inputs gained 1.3 ps of
hold slack at both corners. Every other figure moved by 0.3 ps or less.

``make test-check-views`` plants an SS model whose result pins have their
delay tables scaled by 0.9 (``tests/cases/model_short_arcs.py``). ``make
test-check-views CHECKS=build/refresh/checks`` on route 6 failed the check on
it as it must:

.. code-block:: text

   model_against_flat: slow  result    setup_slack             244.98    244.97     -0.01     5.00  res_valid           39.01  FAIL
   model_against_flat: slow  result    clock_to_output_max     434.39    391.36     43.03     8.69  res_valid           43.03  FAIL
   model_against_flat: slow FAIL, result clock_to_output_max optimistic by 43.03 ps, at res_valid by 43.03 ps;
   result setup_slack optimistic by -0.01 ps, at res_valid by 39.01 ps

The interface's worst setup slack stays at ``res_ready``, an input, so only the
comparison by port shows the short arcs in the setup slack of ``res_valid``.

Rebuilt views
-------------

On route 6, the clean-checkout ``make signoff`` of commit 59bbece built the
whole flow and the views anew from an empty build folder. It reached the same
final DEF (sha256 b44fc624ffc3), and all ten views that it wrote (GDS, LEF,
the three SDC files, SPEF, netlist and three Liberty models) are the same
bytes as those of ``build/flow/views``; only the run times in the logs differ.
Its ``[[rebuilt]]`` items passed: ``views/foulard_dmm.lef`` equals the LEF just
built, and no entry of the three committed models differs from the ones just
built.

On route 5, ``make views VIEWS=FOLDER`` into two folders, from the same
database at the pinned four threads, gave the same bytes in all eight views
(GDS, LEF, SDC, SPEF, netlist, three Liberty models). Written at two threads,
the LEF, SDC, SPEF and the three models were again the same. That comparison
was not repeated on route 6.

No view holds an absolute path of this machine. The SPEF's ``*DATE`` is empty
and the SDC has no time stamp. The GDS held the time of writing in its library
record and in each of its 156 cell records. ``flow/gds_dates.py`` clears them
in the views' copy, as the stream writer does without time stamps. The views
recipe now fails if a text view holds the path of the checkout or of the build
folder.

Not checked
-----------

- The TT model is not compared with flat timing. The specification times the
  block at SS and FF.
- The models are of the functional mode of ``constraints/views.sdc``
  (``foulard_dmm_models.sdc``); the shift mode has no model. The SDC of each
  mode (``foulard_dmm_func.sdc``, ``foulard_dmm_shift.sdc``) is handed off
  beside them and is not read by this check. ``views/`` holds no SDC.
- The model's clock-tree latency is not compared with the flat layout's, and
  the reset ports ``rst_n`` and ``presetn``, which have a bound and no clock,
  are left out.
- The GDS of the final stage keeps its dates; only the views' copy is cleared.

Models of an older layout
-------------------------

The first routed layout of release 1.1's RTL (commit 14e401d's flow with
working-copy changes to the clock stage, an ECO hold margin of 12 ps and the
leakage stage's rounds empty) failed ``make check-views`` on every interface
at both corners, by 55 to 81 ps at a port at SS. The check timed the flat side
on that layout's netlist and SPEF, but read the models from ``views/``, which
still held route 6's models of release 1.0 (equal byte for byte to those of
route 6's ``make views``). A model of one layout was judged against another.

The path to ``apb_prdata[1]`` shows it. The APB unit's RTL did not change,
but the layout did. In 1.0 its register is an ``SDFHx1`` below the read gate
on the root net of ``pclk``. In 1.1 it is an ``SDFHx4``, and a leaf buffer
stands between the root and the gate. Shortest clock to output at SS:

.. code-block:: text

   1.0 flat   77.98 ^ u_apb.apb_prdata[1]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_L)
             158.71 ^ u_apb.apb_prdata[1]$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_L)
             239.80 v apb_prdata[1] (out)
   1.0 model 239.71 v block/apb_prdata[1] (foulard_dmm)
   1.1 flat   90.87 ^ u_apb.apb_prdata[1]$_SDFF_PP0_/CLK (SDFHx4_ASAP7_75t_L)
             139.28 ^ u_apb.apb_prdata[1]$_SDFF_PP0_/QN (SDFHx4_ASAP7_75t_L)
             178.59 v apb_prdata[1] (out)
   1.1 model 178.46 v block/apb_prdata[1] (foulard_dmm)

The 1.0 model's 239.71 ps against the 1.1 layout's 178.59 ps is the 61.12 ps
that failed the port. ``tri_ready`` moved the other way: its clock to output
rose from 396.50 to 477.50 ps at SS, because the inverter after its register
drives 12.5 fF in 1.1 against 0.7 fF in 1.0. The reference register of the
port budgets changed too, from ``u_apb.u_busy_sync.stage_1`` at 92.85 ps to
``u_cdc.held_address[4]`` at 107.30 ps (``pclk``, SS, late).

``make check-views`` and ``make test-check-views`` now read the models of
``build/flow/views``, written by the same ``make views`` run as the netlist
and SPEF of the flat side. Sign-off's ``rebuilt`` items hold ``views/`` to
those models, so a stale ``views/`` still fails sign-off, under its own name.
The allowance is unchanged. Worst optimism at a single port, by interface, in
ps:

.. list-table::
   :header-rows: 1

   * - Interface
     - SS, ``views/`` (1.0)
     - SS, built (1.1)
     - FF, ``views/`` (1.0)
     - FF, built (1.1)
   * - vertex
     - 67.82 (``vtx_data[48]``, hold)
     - 0.01
     - 36.69
     - 0.01
   * - triangle
     - 80.71 (``tri_ready``, clock to output, longest)
     - 0.01
     - 40.46
     - 0.00
   * - result
     - 57.87 (``res_ready``, hold)
     - 0.00
     - 24.13
     - 0.00
   * - APB
     - 61.12 (``apb_prdata[1]``, clock to output, shortest)
     - 0.01
     - 25.28
     - 0.01
   * - scan
     - 66.88 (``scan_out[11]``, clock to output, longest)
     - 0.01
     - 34.57
     - 0.00

With the 1.0 models, ``make test-check-views`` passed for the wrong reason:
its unplanted model already failed the result clock to output at
``res_data[126]`` by 14.15 ps. It now plants the fault in the fresh model, and
the check fails on the plant alone (``result clock_to_output_max optimistic
by 43.29 ps, at res_valid by 43.29 ps``).

The macro clock taps, their nets and the moved flop clock pins were not the
cause. The taps' nets (such as ``macro_clock_u_accmem_b0_hi_u_rf_tap``) stand
in the SPEF and the netlist under the same names, and the flat session reads
the SPEF without a net not found. The SS and FF models of that layout agree
with it to 0.01 ps at every port. That layout is not a release layout, and its
models were not copied into ``views/``.
