// one of four flops is behind a working clock gate (25%): one gate has its
// enable tied high, and two flops take the port clock through a buffer
module gating_sparse (clk, enable, d, q);
  input clk;
  input enable;
  input [3:0] d;
  output [3:0] q;
  wire gated_clk;
  wire open_clk;
  wire buffered_clk;
  wire one;
  ICGx1_ASAP7_75t_L u_gate (.CLK(clk), .ENA(enable), .SE(1'b0), .GCLK(gated_clk));
  TIEHIx1_ASAP7_75t_L u_tie (.H(one));
  ICGx1_ASAP7_75t_L u_open_gate (.CLK(clk), .ENA(one), .SE(1'b0), .GCLK(open_clk));
  BUFx2_ASAP7_75t_L u_clock_buffer (.A(clk), .Y(buffered_clk));
  DFFHQNx1_ASAP7_75t_L u_flop_0 (.CLK(gated_clk), .D(d[0]), .QN(q[0]));
  DFFHQNx1_ASAP7_75t_L u_flop_1 (.CLK(open_clk), .D(d[1]), .QN(q[1]));
  SDFHx1_ASAP7_75t_L u_flop_2 (.CLK(buffered_clk), .D(d[2]), .SE(1'b0), .SI(1'b0), .QN(q[2]));
  DFFHQNx1_ASAP7_75t_L u_flop_3 (.CLK(clk), .D(d[3]), .QN(q[3]));
endmodule
