# every pin on the clk port's net moves to a net that nothing drives
s/(clk)/(clk_unconnected)/g
