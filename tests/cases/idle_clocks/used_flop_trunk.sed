# a flop of the second unit made the used spare flop of a change after
# release, taken off its unit gate onto the clock port, as the change hangs
# it on the trunk
s/\\u_keep\.state_reg\[0\]  (\.CLK(u_keep_clock)/spare_r0_c0_sdfh_1 (.CLK(clk)/
