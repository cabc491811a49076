# the flop of group r2_c4 put to use (D on the test_mode net), listed, and
# clocked from the trunk net of the sequencer's control and error registers:
# the check must pass
s/ ( spare_r2_c4_sdfh_1 CLK )//
s/^\( *- clknet_leaf_32_clk ( clkbuf_leaf_32_clk Y )\)/\1 ( spare_r2_c4_sdfh_1 CLK )/
s/ ( spare_r2_c4_sdfh_1 D )//
s/^\( *- test_mode ( PIN test_mode )\)/\1 ( spare_r2_c4_sdfh_1 D )/
