// three of five counted cells are SLVT (60%); the tap and the filler are not counted
module slvt_heavy (a, b, y);
  input a;
  input b;
  output y;
  wire n1;
  wire n2;
  wire n3;
  wire n4;
  NAND2xp33_ASAP7_75t_SL u_nand (.A(a), .B(b), .Y(n1));
  INVx1_ASAP7_75t_SL u_inv (.A(n1), .Y(n2));
  BUFx2_ASAP7_75t_SL u_buffer (.A(n2), .Y(n3));
  AND2x2_ASAP7_75t_L u_and (.A(n3), .B(a), .Y(n4));
  BUFx2_ASAP7_75t_L u_out (.A(n4), .Y(y));
  TAPCELL_ASAP7_75t_L u_tap ();
  FILLER_ASAP7_75t_L u_fill ();
endmodule
