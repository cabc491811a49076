// Two flops that toggle in every cycle, and one dump (busy.vcd) for both the
// full-load and the idle window: the power ratio check must fail on this case.
module power_case (clk, q);
  input clk;
  output [1:0] q;
  wire [1:0] state;
  DFFHQNx1_ASAP7_75t_L u_flop_0 (.CLK(clk), .D(state[0]), .QN(state[0]));
  DFFHQNx1_ASAP7_75t_L u_flop_1 (.CLK(clk), .D(state[1]), .QN(state[1]));
  BUFx2_ASAP7_75t_L u_out_0 (.A(state[0]), .Y(q[0]));
  BUFx2_ASAP7_75t_L u_out_1 (.A(state[1]), .Y(q[1]));
endmodule
