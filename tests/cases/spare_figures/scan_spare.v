// A stand-in for a stitched netlist with one spare group: one scan flop a
// chain, a logic flop on chain 0 fed by an inverter, and the group's flop,
// TIELO and a NAND2 with their inputs on the group's tie net. The scan check
// leaves the unused spare flop out of the chains and passes.
module foulard_dmm (clk, vtx_valid, res_valid, scan_en, scan_in, scan_out);
  input clk;
  input vtx_valid;
  output res_valid;
  input scan_en;
  input [15:0] scan_in;
  output [15:0] scan_out;
  wire logic_n;
  wire spare_r0_c0_tie_low;
  INVx1_ASAP7_75t_L u_logic_inv (.A(vtx_valid), .Y(logic_n));
  SDFHx1_ASAP7_75t_L u_logic_flop (.CLK(clk), .D(logic_n), .SE(scan_en), .SI(scan_in[0]), .QN(res_valid));
  BUFx2_ASAP7_75t_L u_scan_out_0 (.A(res_valid), .Y(scan_out[0]));
  SDFHx1_ASAP7_75t_L u_flop_1 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[1]), .QN(scan_out[1]));
  SDFHx1_ASAP7_75t_L u_flop_2 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[2]), .QN(scan_out[2]));
  SDFHx1_ASAP7_75t_L u_flop_3 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[3]), .QN(scan_out[3]));
  SDFHx1_ASAP7_75t_L u_flop_4 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[4]), .QN(scan_out[4]));
  SDFHx1_ASAP7_75t_L u_flop_5 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[5]), .QN(scan_out[5]));
  SDFHx1_ASAP7_75t_L u_flop_6 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[6]), .QN(scan_out[6]));
  SDFHx1_ASAP7_75t_L u_flop_7 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[7]), .QN(scan_out[7]));
  SDFHx1_ASAP7_75t_L u_flop_8 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[8]), .QN(scan_out[8]));
  SDFHx1_ASAP7_75t_L u_flop_9 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[9]), .QN(scan_out[9]));
  SDFHx1_ASAP7_75t_L u_flop_10 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[10]), .QN(scan_out[10]));
  SDFHx1_ASAP7_75t_L u_flop_11 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[11]), .QN(scan_out[11]));
  SDFHx1_ASAP7_75t_L u_flop_12 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[12]), .QN(scan_out[12]));
  SDFHx1_ASAP7_75t_L u_flop_13 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[13]), .QN(scan_out[13]));
  SDFHx1_ASAP7_75t_L u_flop_14 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[14]), .QN(scan_out[14]));
  SDFHx1_ASAP7_75t_L u_flop_15 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[15]), .QN(scan_out[15]));
  TIELOx1_ASAP7_75t_L spare_r0_c0_tielo_1 (.L(spare_r0_c0_tie_low));
  NAND2x1_ASAP7_75t_L spare_r0_c0_nand2_1 (.A(spare_r0_c0_tie_low), .B(spare_r0_c0_tie_low));
  SDFHx1_ASAP7_75t_L spare_r0_c0_sdfh_1 (.CLK(clk), .D(spare_r0_c0_tie_low), .SE(spare_r0_c0_tie_low), .SI(spare_r0_c0_tie_low));
endmodule
