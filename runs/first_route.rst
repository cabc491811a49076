First routes
============

Three layouts routed on the one-lane outline before the whole sign-off. Each
went through global routing, detailed routing, the ECO stage, fill and the GDS
(``make gds``), and each one's faults set the next.

Route 1: macros abutting
------------------------

Global routing used 14.3% of the tracks with no overflow (the tightest gcells,
at a pin edge of an accumulator macro, stood at 111% before the extra rounds).
The router left two violations after eight rounds:

.. code-block:: text

   violation type: Metal Spacing
       srcs: inst:u_vstore_b.u_ram inst:u_vstore_c.u_ram
       bbox = (52.5760, 45.6000) - (52.6080, 129.6000) on Layer M4
   violation type: Metal Spacing
       srcs: inst:u_leafmem_max.u_rf inst:u_leafmem_min.u_rf
       bbox = (185.5240, 101.5360) - (193.6840, 101.5680) on Layer M4

Replicas B and C stand back to back, and the two leaf-partial macros are
stacked. Their sizes are rounded up to the 48 nm grid, so their obstructions,
which cover the whole macro on M1 to M4, stood 32 nm apart. The technology
LEF asks 72 nm next to wide metal. ``flow/foulard_dmm/macros.tcl`` now keeps
two grid steps (96 nm) between macros that stand back to back, and the router
closed with no violation.

Route 2: ports without buffers
------------------------------

``signoff run --only slack,electrical,clocks,sdc,constrained,routing,placement``
passed everything but one item:

.. code-block:: text

   FAIL  electrical   12 of 13 items passed, 303 s
           fail port_buffers: 58 ports meet logic with no buffer or pad between: apb_paddr[10], ...
   PASS  slack        36 of 36 items passed, 303 s
   PASS  clocks       16 of 16 items passed, 545 s

Placement now puts a BUFx2 (LVT) on every switching port and keeps it through
the later repairs (``buffer_ports`` and ``set_opt_config -keep_port_buffers``
in ``flow/place.tcl``): 211 input and 181 output buffers.

Route 3: a cell and a net of one name
-------------------------------------

``signoff run --only layout,decks,equiv,structure,electrical`` passed
electrical, DRC, LVS, routing, macros and grid, and could not read the final
netlist for equivalence, structure, power and IR:

.. code-block:: text

   ERROR equiv        0 of 1 items passed, 22 s
           error run: yosys exited with 1: ...final.v:72691: ERROR: Cannot add cell
           `\macro_clock_u_accmem_b0_lo_u_rf' because a signal with the same name was already created

The cells that hang the macros on the clock tree gave their output nets their
own names. The nets now end in ``_out``, and the netlist reads.

.. list-table::
   :header-rows: 1

   * - Figure (flow, extracted)
     - Route 1
     - Route 2
     - Route 3
   * - Setup WNS at SS
     - +34.2 ps
     - +37.5 ps
     - +31.3 ps
   * - Hold WNS at FF
     - +5.0 ps
     - +4.9 ps
     - +5.0 ps
   * - Global route overflow
     - 0
     - 0
     - 0
   * - Router violations
     - 2
     - 0
     - 0
   * - Cell area with taps
     - 7,909.9 um2
     - 7,865.8 um2
     - 7,909.6 um2

Sign-off on route 2 read +46.6 ps of setup and +3.8 ps of hold, against +37.5
and +4.9 ps in the flow.
