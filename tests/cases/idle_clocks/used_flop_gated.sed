# a flop of the second unit made the used spare flop of a change after
# release, left below its unit gate, which is closed in idle
s/\\u_keep\.state_reg\[0\]  (\.CLK(u_keep_clock)/spare_r0_c0_sdfh_1 (.CLK(u_keep_clock)/
