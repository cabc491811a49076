module dmm_accum_bank
  import dmm_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          test_mode,
  input  logic                          pass_start,
  input  logic                          head_valid,
  input  logic [4:0]                    head_word,
  input  logic [ACC_WORD-ACC_COUNT-1:0] head_addend,
  output logic                          read_enable,
  output logic [4:0]                    read_address,
  input  logic [ACC_WORD-1:0]           read_data,
  output logic                          write_enable,
  output logic [4:0]                    write_address,
  output logic [ACC_WORD-1:0]           write_data,
  output logic [31:0]                   touched,
  output logic                          saturated,
  output logic                          busy
);

  localparam int WIDE = ACC_MANT + 1;
  localparam int EXP_LSB = 3 * ACC_MANT;
  localparam int COUNT_LSB = EXP_LSB + ACC_EXP;

  // Alignment of an add: the base exponent of the sum and the shift of each operand. The sum
  // register keeps 27-bit mantissas and a carry bit, and the renormalization is left to the next
  // add and to the write, which keeps it out of the forwarding loop. A held carry adds one place
  // to the sum's shift, and a floor of a floor is one floor, so the result is exact.
  typedef struct packed {
    logic [ACC_EXP-1:0] base;
    logic [4:0]         shift_addend;
    logic [4:0]         shift_sum;
  } plan_t;

  function automatic logic [4:0] saturate(input logic [6:0] amount);
    saturate = (amount > 7'd31) ? 5'd31 : amount[4:0];
  endfunction

  function automatic plan_t alignment(
    input logic [ACC_EXP-1:0] addend_exponent,
    input logic [ACC_EXP-1:0] sum_base,
    input logic               sum_carry
  );
    logic [6:0] sum_exponent;
    sum_exponent = {1'b0, sum_base} + 7'(sum_carry);
    if ({1'b0, addend_exponent} >= sum_exponent) begin
      alignment.base = addend_exponent;
      alignment.shift_addend = 5'd0;
      alignment.shift_sum = saturate({1'b0, addend_exponent} - {1'b0, sum_base});
    end else begin
      alignment.base = sum_exponent[ACC_EXP-1:0];
      alignment.shift_addend = saturate(sum_exponent - {1'b0, addend_exponent});
      alignment.shift_sum = 5'(sum_carry);
    end
  endfunction

  logic                       valid_operand;
  logic                       valid_write;
  logic [4:0]                 operand_word;
  logic [4:0]                 sum_word;
  logic [2:0][WIDE-1:0]       sum_mantissa;
  logic [ACC_EXP-1:0]         sum_base;
  logic                       sum_carry;
  logic [ACC_COUNT-1:0]       sum_count;
  logic [2:0][WIDE-1:0]       previous_mantissa;
  logic [ACC_COUNT-1:0]       previous_count;
  plan_t                      plan_now;
  logic                       carry_now;

  assign busy = valid_operand | valid_write;

  // read
  assign read_enable = head_valid;
  assign read_address = head_word;

  // forwarding matches, a cycle early
  logic match_fresh;
  logic match_held;

  assign match_fresh = valid_operand & (operand_word == head_word);
  assign match_held = valid_write & (sum_word == head_word);

  // alignment against the sum in the loop, for either carry, and against the held sum
  logic [ACC_EXP-1:0] head_exponent;
  plan_t              plan_fresh;
  plan_t              plan_fresh_carry;
  plan_t              plan_held;

  assign head_exponent = head_addend[EXP_LSB +: ACC_EXP];
  assign plan_fresh = alignment(head_exponent, plan_now.base, 1'b0);
  assign plan_fresh_carry = alignment(head_exponent, plan_now.base, 1'b1);
  assign plan_held = alignment(head_exponent, sum_base, sum_carry);

  // operand stage
  logic                          stage_clk;
  logic [ACC_WORD-ACC_COUNT-1:0] addend;
  logic                          take_sum;
  logic                          take_previous;
  logic                          take_memory;
  logic                          forwarded;
  plan_t                         plan_forward;

  dmm_icg u_stage_icg (
    .clk(clk),
    .enable(rst | head_valid),
    .test_enable(test_mode),
    .gated_clk(stage_clk)
  );

  // With no update in the last cycle the sum register still holds the update two back, which
  // the previous-sum register does not.
  always_ff @(posedge stage_clk) begin
    addend <= head_addend;
    operand_word <= head_word;
    take_sum <= match_fresh | (match_held & ~valid_operand);
    take_previous <= match_held & valid_operand & ~match_fresh;
    take_memory <= ~match_fresh & ~match_held & touched[head_word];
    forwarded <= match_fresh | match_held;
    if (match_fresh) begin
      plan_forward <= carry_now ? plan_fresh_carry : plan_fresh;
    end else begin
      plan_forward <= plan_held;
    end
  end

  // alignment against the memory word
  logic [ACC_EXP-1:0] memory_exponent;
  plan_t              plan_memory;

  assign memory_exponent = take_memory ? read_data[EXP_LSB +: ACC_EXP] : '0;
  assign plan_memory = alignment(addend[EXP_LSB +: ACC_EXP], memory_exponent, 1'b0);
  assign plan_now = forwarded ? plan_forward : plan_memory;

  // select, align, add
  logic [2:0][WIDE-1:0] total;
  logic [2:0]           overflow;

  for (genvar c = 0; c < 3; c++) begin : g_component
    logic signed [WIDE-1:0] addend_wide;
    logic signed [WIDE-1:0] memory_wide;
    logic signed [WIDE-1:0] operand;

    assign addend_wide = WIDE'($signed(addend[c * ACC_MANT +: ACC_MANT]));
    assign memory_wide = WIDE'($signed(read_data[c * ACC_MANT +: ACC_MANT]));
    assign operand = (sum_mantissa[c] & {WIDE{take_sum}})
                   | (previous_mantissa[c] & {WIDE{take_previous}})
                   | (memory_wide & {WIDE{take_memory}});
    assign total[c] = (addend_wide >>> plan_now.shift_addend) + (operand >>> plan_now.shift_sum);
    assign overflow[c] = total[c][WIDE-1] ^ total[c][WIDE-2];
  end

  assign carry_now = |overflow;

  // count
  logic [ACC_COUNT-1:0] operand_count;
  logic                 count_full;
  logic                 count_open;

  assign operand_count = (sum_count & {ACC_COUNT{take_sum}})
                       | (previous_count & {ACC_COUNT{take_previous}})
                       | (read_data[COUNT_LSB +: ACC_COUNT] & {ACC_COUNT{take_memory}});
  assign count_full = &operand_count;
  assign count_open = ~count_full;
  assign saturated = valid_operand & count_full;

  // sum stage
  logic sum_clk;

  dmm_icg u_sum_icg (
    .clk(clk),
    .enable(rst | valid_operand),
    .test_enable(test_mode),
    .gated_clk(sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    sum_mantissa <= total;
    sum_base <= plan_now.base;
    sum_carry <= carry_now;
    sum_count <= operand_count + ACC_COUNT'(count_open);
    sum_word <= operand_word;
    previous_mantissa <= sum_mantissa;
    previous_count <= sum_count;
  end

  // write, renormalized
  assign write_enable = valid_write;
  assign write_address = sum_word;

  for (genvar c = 0; c < 3; c++) begin : g_write
    assign write_data[c * ACC_MANT +: ACC_MANT] = sum_carry ? sum_mantissa[c][WIDE-1:1] : sum_mantissa[c][ACC_MANT-1:0];
  end

  assign write_data[EXP_LSB +: ACC_EXP] = sum_base + ACC_EXP'(sum_carry);
  assign write_data[COUNT_LSB +: ACC_COUNT] = sum_count;

  // stage valid bits
  logic control_clk;

  dmm_icg u_control_icg (
    .clk(clk),
    .enable(rst | head_valid | valid_operand | valid_write),
    .test_enable(test_mode),
    .gated_clk(control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (rst) begin
      valid_operand <= 1'b0;
      valid_write <= 1'b0;
    end else begin
      valid_operand <= head_valid;
      valid_write <= valid_operand;
    end
  end

  // touched words
  logic touched_clk;

  dmm_icg u_touched_icg (
    .clk(clk),
    .enable(rst | pass_start | head_valid),
    .test_enable(test_mode),
    .gated_clk(touched_clk)
  );

  always_ff @(posedge touched_clk) begin
    if (rst || pass_start) begin
      touched <= '0;
    end else if (head_valid) begin
      touched[head_word] <= 1'b1;
    end
  end

endmodule
