# one more register taken off the trunk net that the used spare flop joins
/^    - clknet_leaf_32_clk /,/;/ s/ ( u_seq\.control_stop_on_error\$_SDFFE_PP0P_ CLK )//
