module dmm_rst_sync (
  input  logic clk,
  input  logic reset_n,
  input  logic test_mode,
  output logic reset
);

  // plain flops: the kit's scan flops have no asynchronous reset, so both edges of the reset are sampled
  logic stage_1;
  logic stage_2;

  always_ff @(posedge clk) begin
    stage_1 <= ~reset_n;
    stage_2 <= stage_1;
  end

  // scan drives the reset straight from the pin
  assign reset = test_mode ? ~reset_n : stage_2;

endmodule
