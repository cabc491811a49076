Hand-off views of route 5 against the flat layout
=================================================

``make views`` wrote the hand-off views from the final database of route 5
(``build/flow/final/foulard_dmm.odb``, row ``route_5`` of ``runs/runs.csv``).
The flow run on the current RTL gave a synthesized netlist equal byte for byte
to route 5's and reran no layout stage, so the database is route 5's own. The
abstract LEF and the SS, TT and FF timing models in ``views/`` were committed
at d7dd692 and are unchanged since. The comparison below is ``make
check-views`` at commit b72bfd9.

Timing models without wires
---------------------------

The first timing models were written after the extraction but before the
timer had the extracted wires, which it takes only from a SPEF read back. Each
model therefore left out every wire delay, inside the clock tree too. On the
same layout, ``make check-views`` failed those models at both corners. The
largest optimism at a single port, by interface, in ps:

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
- model: ``views/foulard_dmm.lef`` and ``views/foulard_dmm_SS.lib`` (or
  ``_FF``) instantiated under a top with the ports of the netlist.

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
     - 225.21
     - 191.14
     - 132.18
     - 112.90
   * - ``pclk``
     - 92.82
     - 77.25
     - 53.99
     - 45.33

The model's delay arcs are nominal, and the 5% derates of the constraints
scale them as they scale any cell. At SS the table of ``res_data[0]`` gives
387.7 ps at the 5 fF load, 407.4 ps derated, against 407.2 ps flat. Its setup
and hold arcs carry the derates already: the setup arc of ``res_ready``, 60.8
ps, equals the flat layout's derated data delay and setup time less its early
clock arrival.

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
     - 264.86
     - 264.86
     - 453.70
     - 453.70
   * - vertex
     - hold slack
     - 74.00
     - 74.00
     - 26.97
     - 26.97
   * - vertex
     - clock to output, longest
     - 386.09
     - 386.30
     - 213.98
     - 214.19
   * - vertex
     - clock to output, shortest
     - 330.49
     - 330.47
     - 184.35
     - 184.35
   * - triangle
     - setup slack
     - 235.05
     - 235.04
     - 438.43
     - 438.43
   * - triangle
     - hold slack
     - 61.31
     - 61.30
     - 25.01
     - 25.01
   * - triangle
     - clock to output, longest
     - 396.50
     - 396.80
     - 218.15
     - 218.31
   * - triangle
     - clock to output, shortest
     - 341.91
     - 341.71
     - 188.78
     - 188.78
   * - result
     - setup slack
     - 245.00
     - 244.99
     - 388.81
     - 388.81
   * - result
     - hold slack
     - 65.25
     - 61.20
     - 29.46
     - 29.46
   * - result
     - clock to output, longest
     - 434.36
     - 434.81
     - 250.92
     - 251.24
   * - result
     - clock to output, shortest
     - 296.43
     - 296.41
     - 174.19
     - 174.10
   * - APB
     - setup slack
     - 5523.66
     - 5523.59
     - 5731.01
     - 5730.95
   * - APB
     - hold slack
     - 15.93
     - 15.93
     - 0.71
     - 0.71
   * - APB
     - clock to output, longest
     - 303.67
     - 303.90
     - 160.09
     - 160.16
   * - APB
     - clock to output, shortest
     - 177.97
     - 177.88
     - 97.62
     - 97.62
   * - scan
     - setup slack
     - 340.25
     - 335.99
     - 499.97
     - 497.32
   * - scan
     - hold slack
     - 27.41
     - 27.41
     - 8.65
     - 8.65
   * - scan
     - clock to output, longest
     - 535.92
     - 536.15
     - 296.22
     - 296.58
   * - scan
     - clock to output, shortest
     - 244.41
     - 244.32
     - 130.49
     - 130.39

No port's model figure is optimistic by more than 0.01 ps. The model is
pessimistic where the flat layout earns clock reconvergence credit between a
port register and the reference register, which the model cannot see: 4.05 ps
on the result hold slack and 4.26 ps on the scan setup slack at SS.

``make test-check-views`` plants an SS model whose result pins have their
delay tables scaled by 0.9 (``tests/cases/model_short_arcs.py``). The check
failed on it as it must:

.. code-block:: text

   model_against_flat: slow  result    setup_slack             245.00    244.99     -0.01     5.00  res_valid           39.00  FAIL
   model_against_flat: slow  result    clock_to_output_max     434.36    391.33     43.03     8.69  res_valid           43.03  FAIL
   model_against_flat: slow FAIL, result clock_to_output_max optimistic by 43.03 ps, at res_valid by 43.03 ps;
   result setup_slack optimistic by -0.01 ps, at res_valid by 39.00 ps

The interface's worst setup slack stays at ``res_ready``, an input, so only the
comparison by port shows the short arcs in the setup slack of ``res_valid``.

Rebuilt views
-------------

``make views VIEWS=FOLDER`` into two folders, from the same database at the
pinned four threads, gave the same bytes in all eight
views (GDS, LEF, SDC, SPEF, netlist, three Liberty models); only the run times
in the logs differ. Written at two threads, the LEF, SDC, SPEF and the three
models were again the same. ``signoff run signoff/foulard_dmm.toml
--only rebuilt`` passed the four ``[[rebuilt]]`` items.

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
- The models are of the functional mode of ``constraints/views.sdc``; the
  shift mode has no model. ``views/`` holds one SDC, written from the same
  file, not one for each mode.
- The model's clock-tree latency is not compared with the flat layout's, and
  the reset ports ``rst_n`` and ``presetn``, which have a bound and no clock,
  are left out.
- The GDS of the final stage keeps its dates; only the views' copy is cleared.
