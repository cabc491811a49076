module offlist_top (clk, a, b, c, y, z);
  input clk;
  input a;
  input b;
  input c;
  output y;
  output z;
  wire n1;
  wire n2;

  NAND2x1_ASAP7_75t_L u_nand (.A(a), .B(b), .Y(n1));
  AOI211xp5_ASAP7_75t_L u_aoi (.A1(a), .A2(b), .B(c), .C(n1), .Y(n2));
  DFFHQNx1_ASAP7_75t_SL u_flop (.CLK(clk), .D(n2), .QN(y));
  DFFHQNx1_ASAP7_75t_L u_flop_ok (.CLK(clk), .D(n1), .QN(z));
  TAPCELL_ASAP7_75t_L u_tap ();
endmodule
