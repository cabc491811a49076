# the flop of group r2_c4 put to use (D on the test_mode net), listed, and
# clocked from the clk port's own net, which clocks no sequencer register
s/ ( spare_r2_c4_sdfh_1 CLK )//
s/^\( *- clk ( PIN clk )\)/\1 ( spare_r2_c4_sdfh_1 CLK )/
s/ ( spare_r2_c4_sdfh_1 D )//
s/^\( *- test_mode ( PIN test_mode )\)/\1 ( spare_r2_c4_sdfh_1 D )/
