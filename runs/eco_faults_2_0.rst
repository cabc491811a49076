Release 2.0: the ECO stage's planted faults
============================================

``make eco-faults`` lays the test change ``tests/cases/eco_change/end_sent.patch``
(``end_sent`` takes its old next state XOR ``res_valid``) on release 2.0's
final database (final DEF sha256 de5c7bf27151) in the metal-only mode, with
``ECO_BASE`` set to a copy of that database, and then runs the planted
faults. Every figure below is the flow's own timing of the touched paths, with
4 threads for layout work.

Hold at ``end_sent``
--------------------

The patch is three gates on spares (AND2 ``spare_r2_c8_and2_1``, OR2
``spare_r1_c8_or2_1`` and AOI21 ``spare_r1_c8_aoi21_1``). The AOI21 takes
``res_ready`` and drives ``u_result.end_sent`` directly, so the input reaches
the register through one gate. Its minimum input delay of 0 ns is taken at the
mean register clock arrival (134.4 ps at FF), while ``end_sent`` is clocked
behind ``u_result``'s unit gate and status gate at 161.5 ps. With 10 ps of
hold uncertainty and 3.6 ps of hold time the data path needs about 49 ps at
FF to keep the stage's 8 ps margin, and it had about 16 ps::

  metal_check: hold miss at u_result.end_sent$_SDFF_PP0_/D, -32.8 ps at slow
    against 8 ps (slow -32.8, fast -24.9), on net eco_net_3

The stage put one spare BUFx4 in front of the pin per repair round, for at most
two rounds. A BUFx4 adds 15 to 16 ps at FF (about 30 ps at SS), and its wire
adds the rest. The first buffer (``spare_r1_c8_buf4_1``, 8.6 um from its pins)
gained 12.9 ps at FF. Each group holds one BUFx4, so the second came from
``r2_c8``, 17.9 um away, and gained 18.1 ps. Two buffers left the endpoint at
+6.1 ps at FF and the stage failed. The buffer master was not the limit. At FF
with 10 ps slew and 2.9 fF the kit's Liberty gives about 17 ps for a BUFx4 and
about 12 ps for a pair of INVx2, so no other spare gives more delay per cell.
The limit was one buffer a round. The 8 ps target is the margin to which the
flow repairs hold on the routed layout, and release 2.0's final layout reads
+8.0 ps at FF, so it stays.

The fix sizes each round. The first repair round still adds one buffer, and
it measures what a buffer gains on that path at each corner. The next round
adds as many buffers as the remaining miss needs at that gain, at the corner
that needs most, and fails if the buffers gained nothing. The stage now allows
three repair rounds, so that a chain whose farther spares gain less than the
first can still be closed::

  hold_spares: u_result.end_sent$_SDFF_PP0_/D: 12.9 ps a buffer at fast, 20.0 ps to go
  hold_spares: eco_hold_2, eco_hold_3 (BUFx4_ASAP7_75t_L) in front of
    u_result.end_sent$_SDFF_PP0_/D, -12.0 ps at fast, reads eco_hold_net_1; buffers there: 3

.. list-table:: Touched paths at the last round (``build/eco_faults/eco_layout.log``)
   :header-rows: 1

   * - Figure
     - One buffer a round
     - Sized rounds
   * - Hold at ``end_sent``, SS and FF (ps)
     - +26.2, +6.1
     - +64.6, +27.7
   * - Worst touched hold, SS and FF (ps)
     - +26.2, +6.1 (``end_sent``)
     - +58.0, +20.9 (``spare_valid``)
   * - Worst touched setup, SS (ps)
     - +62.3
     - +64.7
   * - Spares used, repair rounds
     - 5, 2 (stage failed)
     - 6 (three BUFx4 from ``r1_c8``, ``r0_c8``, ``r2_c8``), 2
   * - Block hold at FF, setup at SS (ps)
     - not reached
     - +8.0 and +33.1, as the base

The hold figures at ``end_sent`` after the fix come from a timing of the ECO
DEF at that pin alone. The three buffers overshoot the margin by about 20 ps
at FF, since two buffers fell 1.9 ps short.

Planted faults
--------------

``make eco-faults`` ended ``eco-faults: PASS, every planted fault failed its
check``. The metal-only comparison passed on the ECO DEF, and each fault failed
its check with these lines.

.. list-table::
   :header-rows: 1

   * - Fault
     - Failing line
   * - Wrong gate
     - ``eco_patch check: FAIL, 1 endpoints differ, 2 faults``
   * - Dropped gate
     - ``eco_patch check: endpoint u_result.end_sent$_SDFF_PP0_ reads the
       undriven net eco_net_2``
   * - Function that no group holds
     - ``eco: no spare group holds the function NAND3 (eco_2,
       NAND3x1_ASAP7_75t_L)``
   * - Filler taken out
     - ``layout_diff: FAIL, 1 fillers added or removed``
   * - Moved wire
     - ``layout_diff: FAIL, 1 clock net changes other than the moved clock
       pins; 1 nets outside the change with other pins or wiring``
   * - Register off its clock net
     - same line, on ``clknet_leaf_25_clk``

On this layout the first M2 wire that ends on a multiple of ten belongs to the
clock net ``clknet_4_0__f_clk``, so the moved wire trips the clock-net rule as
well as the rule on other nets. Two runs of ``make eco-faults``, the second
from an empty ECO folder, wrote the same patch and the same ECO DEF (sha256
f3e700ab59f3).

Not run
-------

Sign-off was not run on the ECO layout, since the test change is no release.
The ECO GDS was not streamed. The repair's failure on buffers that gain
nothing, and a third repair round, were not exercised. When a miss needs more
BUFx4 than lie within 40 um, the stage fails and does not fall back to pairs
of spare inverters.
