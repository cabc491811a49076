# an ordinary flop that no chain passes
/^endmodule/i\
  SDFHx1_ASAP7_75t_L u_unchained (.CLK(clk), .D(logic_n), .SE(scan_en), .SI(logic_n));
