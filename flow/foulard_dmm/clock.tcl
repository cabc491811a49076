# Clock wires are estimated on M5 (19 ohm/um), where the trunk will run; the
# platform's default assumes 51 ohm/um.
set_wire_rc -clock -layer M5

# tree cells: LVT buffers, the strongest for the root at the south pin
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_max_skew 30

# Every macro gets a buffer at its clock pins. The buffer of an ungated macro,
# or the gate of a macro group, then joins the register tree where its
# arrival matches the registers. A gate that clocks only macros drives a
# group spread over the core, so it takes a larger cell.
set macro_clock_root clk
set macro_clock_buffer BUFx8_ASAP7_75t_L
set macro_gate_cell ICGx8DC_ASAP7_75t_L
set macro_tap_buffer BUFx12_ASAP7_75t_L

# Macros are clocked ahead of the mean register arrival: their read data
# (218 ps from the clock) starts the accumulator loop, and their inputs need
# 50 ps of hold, which an early clock eases.
set macro_clock_advance 50

# A macro's cell joins a far tree net only for a gain of 0.03 ps a micron.
set macro_clock_distance_cost 0.03

# The gates of the registers that capture the stream inputs are clocked
# ahead of the mean register arrival, by as much as the port-register window
# allows with room for routing. Hold on those inputs then needs few cells,
# and the ready outputs that the same gates launch keep over 40 ps of hold at
# FF. At 15 ps the routed port gates came out 32 ps ahead at SS (route 7),
# which left the result port's registers 54 ps from the port registers' mean
# against the plan's 30 ps; 8 ps leaves room for that drift.
set port_clock_ports {vtx_* tri_*}
set port_clock_advance 8

# ports whose registers sign-off holds within 5% of the period or 30 ps of
# the mean register arrival; the plan budgets 30 ps
set port_register_ports {vtx_* tri_* res_* apb_* scan_in* scan_out*}
set port_register_window 30
