// A stand-in for foulard_dmm whose vtx_ready comes from a register that no
// reset sets, so it stays unknown: the reset X check must fail on it.
module foulard_dmm (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pclk,
  input  logic         presetn,
  input  logic         vtx_valid,
  output logic         vtx_ready,
  input  logic [127:0] vtx_data,
  input  logic         tri_valid,
  output logic         tri_ready,
  input  logic [63:0]  tri_data,
  output logic         res_valid,
  input  logic         res_ready,
  output logic [127:0] res_data,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  logic ready_held;

  always_ff @(posedge clk) begin
    ready_held <= ready_held | vtx_valid;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tri_ready <= 1'b0;
      res_valid <= 1'b0;
    end else begin
      tri_ready <= 1'b1;
      res_valid <= 1'b0;
    end
  end

  always_ff @(posedge pclk) begin
    if (!presetn) begin
      apb_pready <= 1'b0;
    end else begin
      apb_pready <= apb_psel & apb_penable & ~apb_pready;
    end
  end

  assign vtx_ready = ready_held;
  assign res_data = '0;
  assign apb_prdata = '0;
  assign apb_pslverr = 1'b0;
  assign scan_out = '0;

endmodule
