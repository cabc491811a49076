# the free flop of group r2_c4 moved to the trunk net of the sequencer's
# control and error registers, though the change does not list it
s/ ( spare_r2_c4_sdfh_1 CLK )//
s/^\( *- clknet_leaf_32_clk ( clkbuf_leaf_32_clk Y )\)/\1 ( spare_r2_c4_sdfh_1 CLK )/
