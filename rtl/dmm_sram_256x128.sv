module dmm_sram_256x128 (
  input  logic         clk,
  input  logic         test_mode,
  input  logic         enable,
  input  logic         write,
  input  logic [7:0]   address,
  input  logic [127:0] write_data,
  output logic [127:0] read_data
);

  // macro clocked only at its own accesses
  logic macro_clk;

  dmm_icg u_macro_gate (
    .clk(clk),
    .enable(enable),
    .test_enable(test_mode),
    .gated_clk(macro_clk)
  );

  logic [127:0] macro_read_data;

  fakeram_256x128 u_ram (
    .clk(macro_clk),
    .ce_in(enable),
    .we_in(write),
    .addr_in(address),
    .wd_in(write_data),
    .rd_out(macro_read_data)
  );

  // read data register at the pins, gated by the delayed read
  logic read_pending;
  logic pending_clk;
  logic read_gated_clk;

  dmm_icg u_pending_gate (
    .clk(clk),
    .enable(enable | read_pending),
    .test_enable(test_mode),
    .gated_clk(pending_clk)
  );

  always_ff @(posedge pending_clk) begin
    read_pending <= enable & ~write;
  end

  dmm_icg u_read_gate (
    .clk(clk),
    .enable(read_pending),
    .test_enable(test_mode),
    .gated_clk(read_gated_clk)
  );

  always_ff @(posedge read_gated_clk) begin
    read_data <= macro_read_data;
  end

endmodule
