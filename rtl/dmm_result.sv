module dmm_result
  import dmm_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         test_mode,
  input  logic         rst_port,
  // the unit bench leaves the gate open
  input  logic         unit_enable = 1'b1,
  input  logic         dir_valid,
  output logic         dir_ready,
  input  logic [127:0] dir_data,
  input  logic         leaf_valid,
  output logic         leaf_ready,
  input  logic [127:0] leaf_data,
  input  logic         end_valid,
  output logic         end_ready,
  input  logic [127:0] end_data,
  output logic         res_valid,
  input  logic         res_ready,
  output logic [127:0] res_data,
  output logic         end_sent,
  output logic         empty
);

  logic reset_any;

  assign reset_any = rst | rst_port;

  // unit gate: the spare entry and the end flag are clocked through it, the
  // port registers are not
  logic unit_clk;

  dmm_icg u_unit_gate (
    .clk(clk),
    .enable(unit_enable),
    .test_enable(test_mode),
    .gated_clk(unit_clk)
  );

  // record selection
  logic spare_valid;
  logic [127:0] spare_data;
  logic offered;
  logic [127:0] offered_data;
  logic push;

  assign dir_ready = ~spare_valid & unit_enable;
  assign leaf_ready = ~spare_valid & ~dir_valid & unit_enable;
  assign end_ready = ~spare_valid & ~dir_valid & ~leaf_valid & unit_enable;
  assign offered = (dir_valid | leaf_valid | end_valid) & unit_enable;
  assign offered_data = dir_valid ? dir_data : (leaf_valid ? leaf_data : end_data);
  assign push = offered & ~spare_valid;

  // skid buffer: the head drives the port, the spare takes a record while the head waits
  logic pop;
  logic head_load;

  assign pop = res_valid & res_ready;
  assign head_load = (~res_valid | pop) & (spare_valid | push);

  logic port_clk;

  dmm_icg u_port_gate (
    .clk(clk),
    .enable(reset_any | head_load | pop),
    .test_enable(test_mode),
    .gated_clk(port_clk)
  );

  always_ff @(posedge port_clk) begin
    if (reset_any) begin
      res_valid <= 1'b0;
    end else begin
      res_valid <= head_load;
    end
    res_data <= spare_valid ? spare_data : offered_data;
  end

  logic spare_move;
  logic spare_clk;

  assign spare_move = spare_valid & (~res_valid | pop);

  dmm_icg u_spare_gate (
    .clk(unit_clk),
    .enable(reset_any | push | spare_move),
    .test_enable(test_mode),
    .gated_clk(spare_clk)
  );

  always_ff @(posedge spare_clk) begin
    if (reset_any) begin
      spare_valid <= 1'b0;
    end else begin
      spare_valid <= push & res_valid & ~pop;
    end
    spare_data <= offered_data;
  end

  // end record sent
  logic status_clk;

  dmm_icg u_status_gate (
    .clk(unit_clk),
    .enable(reset_any | pop | end_sent),
    .test_enable(test_mode),
    .gated_clk(status_clk)
  );

  always_ff @(posedge status_clk) begin
    if (reset_any) begin
      end_sent <= 1'b0;
    end else begin
      end_sent <= pop & (res_data[127:126] == REC_END);
    end
  end

  assign empty = ~res_valid & ~spare_valid;

endmodule
