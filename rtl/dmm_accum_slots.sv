module dmm_accum_slots
  import dmm_pkg::*;
(
  input  logic                                         clk,
  input  logic                                         rst,
  input  logic                                         test_mode,
  input  logic                                         write,
  input  logic [ACC_WORD-ACC_COUNT-1:0]                write_addend,
  output logic                                         available,
  output logic [2:0]                                   write_slot,
  output logic                                         empty,
  input  logic [2*ACC_BANKS-1:0][2:0]                  issue_slot,
  output logic [2*ACC_BANKS-1:0][ACC_EXP-1:0]          issue_exponent,
  input  logic [2*ACC_BANKS-1:0]                       release_valid,
  input  logic [2*ACC_BANKS-1:0][2:0]                  operand_slot,
  output logic [2*ACC_BANKS-1:0][3*ACC_MANT-1:0]       operand_mantissa
);

  logic [7:0][ACC_WORD-ACC_COUNT-1:0] addend;
  logic [7:0][1:0]                     pending;
  logic [7:0]                          free;

  for (genvar s = 0; s < 8; s++) begin : g_free
    assign free[s] = pending[s] == 2'd0;
  end

  assign available = |free;
  assign empty = &free;

  // lowest free slot
  always_comb begin
    write_slot = '0;
    for (int s = 7; s >= 0; s--) begin
      if (free[s]) begin
        write_slot = 3'(s);
      end
    end
  end

  // addend store, one gate a slot
  for (genvar s = 0; s < 8; s++) begin : g_slot
    logic                          gated_clk;
    logic [ACC_WORD-ACC_COUNT-1:0] stored;

    dmm_icg u_icg (
      .clk(clk),
      .enable(rst | (write & (write_slot == 3'(s)))),
      .test_enable(test_mode),
      .gated_clk(gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      stored <= write_addend;
    end

    assign addend[s] = stored;
  end

  // Two paths a bank. A path reads the exponent of the slot that it issues and releases, and
  // the mantissas a cycle later: a released slot is written again no sooner than that edge.
  for (genvar r = 0; r < 2 * ACC_BANKS; r++) begin : g_read
    assign issue_exponent[r] = addend[issue_slot[r]][3 * ACC_MANT +: ACC_EXP];
    assign operand_mantissa[r] = addend[operand_slot[r]][3 * ACC_MANT-1:0];
  end

  // updates still queued per slot
  logic [7:0][2:0] released;

  always_comb begin
    for (int s = 0; s < 8; s++) begin
      released[s] = '0;
      for (int r = 0; r < 2 * ACC_BANKS; r++) begin
        released[s] = released[s] + 3'(release_valid[r] && issue_slot[r] == 3'(s));
      end
    end
  end

  logic state_clk;

  dmm_icg u_state_icg (
    .clk(clk),
    .enable(rst | write | (|release_valid)),
    .test_enable(test_mode),
    .gated_clk(state_clk)
  );

  always_ff @(posedge state_clk) begin
    for (int s = 0; s < 8; s++) begin
      if (rst) begin
        pending[s] <= '0;
      end else if (write && write_slot == 3'(s)) begin
        pending[s] <= 2'd3;
      end else begin
        pending[s] <= pending[s] - released[s][1:0];
      end
    end
  end

endmodule
