module dmm_rst_sync (
  input  logic clk,
  input  logic reset_n,
  output logic reset
);

  // plain flops: the kit's scan flops have no asynchronous reset, so both edges of the reset are sampled
  logic stage_1;
  logic stage_2;

  always_ff @(posedge clk) begin
    stage_1 <= ~reset_n;
    stage_2 <= stage_1;
  end

  assign reset = stage_2;

endmodule
