# clk and pclk are asynchronous. Every crossing is a toggle handshake with
# held data, so only the data path length is bounded, to one core period at most;
# hold has no meaning between unrelated edges.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# The resets assert asynchronously and are sampled only by the two-flop reset
# synchronizers and the port handshake gates, so their paths are bounded in
# length and have no hold relation to either clock.
set reset_inputs [get_ports {rst_n presetn}]
set_max_delay 1000 -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs
