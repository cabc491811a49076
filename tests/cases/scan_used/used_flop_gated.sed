# the used spare flop left on a unit gate's net
s/\(spare_b0_c0_sdfh_1 (\.CLK(\)clk)/\1unit_clock)/
