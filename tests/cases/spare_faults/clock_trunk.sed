# the flop of group r2_c4 clocked from the clk port's own net, the trunk
s/ ( spare_r2_c4_sdfh_1 CLK )//
s/^\( *- clk ( PIN clk )\)/\1 ( spare_r2_c4_sdfh_1 CLK )/
