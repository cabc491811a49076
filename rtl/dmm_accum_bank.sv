module dmm_accum_bank
  import dmm_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          test_mode,
  input  logic                          pass_start,
  input  logic                          drain,
  input  logic                          taken,
  input  logic                          backlog,
  input  logic                          hot_named,
  input  logic                          main_offered,
  input  logic [4:0]                    main_word,
  input  logic [2:0]                    main_slot,
  input  logic                          hot_waiting,
  input  logic [2:0]                    waiting_slot,
  output logic                          acquire,
  output logic                          hot_valid,
  output logic [4:0]                    hot_word,
  output logic [2:0]                    hot_slot,
  output logic                          main_release,
  output logic                          hot_release,
  input  logic [ACC_EXP-1:0]            main_exponent,
  input  logic [ACC_EXP-1:0]            hot_exponent,
  output logic [2:0]                    main_operand_slot,
  output logic [2:0]                    hot_operand_slot,
  input  logic [3*ACC_MANT-1:0]         main_mantissa,
  input  logic [3*ACC_MANT-1:0]         hot_mantissa,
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

  // The hot path's plan names the operand with the larger exponent, which shifts by the held
  // carry at most, so the hot path has one full shifter, for the other operand.
  typedef struct packed {
    logic [ACC_EXP-1:0] base;
    logic               swap;
    logic               shift_larger;
    logic [4:0]         shift_smaller;
  } hot_plan_t;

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

  function automatic hot_plan_t hot_alignment(
    input logic [ACC_EXP-1:0] addend_exponent,
    input logic [ACC_EXP-1:0] sum_base,
    input logic               sum_carry
  );
    logic [6:0] sum_exponent;
    sum_exponent = {1'b0, sum_base} + 7'(sum_carry);
    if ({1'b0, addend_exponent} >= sum_exponent) begin
      hot_alignment.base = addend_exponent;
      hot_alignment.swap = 1'b0;
      hot_alignment.shift_larger = 1'b0;
      hot_alignment.shift_smaller = saturate({1'b0, addend_exponent} - {1'b0, sum_base});
    end else begin
      hot_alignment.base = sum_exponent[ACC_EXP-1:0];
      hot_alignment.swap = 1'b1;
      hot_alignment.shift_larger = sum_carry;
      hot_alignment.shift_smaller = saturate(sum_exponent - {1'b0, addend_exponent});
    end
  endfunction

  // Two add paths. The main path reads and writes the macros. The hot path holds one vertex in
  // its own sum register and takes every update of that vertex, wherever it stands in the
  // queue, so the main path is free for the rest of the bank. The hot path takes a vertex whose
  // update meets the main path's sum while the queue holds a backlog, and keeps it until two
  // triangles in a row have not named it. When it takes another vertex, the old one goes back
  // through the main path's add and write, as it does while both paths are idle, and the
  // vertex is given up once it is written back and no update is pending.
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

  logic                       hot_operand_valid;
  logic [2:0][WIDE-1:0]       hot_sum_mantissa;
  logic [ACC_EXP-1:0]         hot_sum_base;
  logic                       hot_sum_carry;
  logic [ACC_COUNT-1:0]       hot_sum_count;
  hot_plan_t                  hot_plan;
  hot_plan_t                  hot_plan_now;
  logic [ACC_EXP-1:0]         hot_base;
  logic                       hot_carry_now;

  logic                       hot_clean;

  assign busy = valid_operand | valid_write | hot_valid | hot_operand_valid;

  // read
  assign read_enable = main_offered;
  assign read_address = main_word;

  // forwarding matches, a cycle early
  logic match_fresh;
  logic match_held;

  assign match_fresh = valid_operand & (operand_word == main_word);
  assign match_held = valid_write & (sum_word == main_word);

  // the hot path takes the main path's update when it meets the main path's sum and the hot
  // vertex's run is over
  logic [1:0] quiet;
  logic       run_over;
  logic       give_back;
  logic       release_hot;
  logic       main_issue;
  logic       hot_issue;

  assign run_over = ~hot_valid | quiet[1];
  assign acquire = backlog & main_offered & run_over & (match_fresh | match_held);
  assign main_issue = main_offered & ~acquire;
  assign hot_issue = acquire | hot_waiting;
  assign hot_slot = acquire ? main_slot : waiting_slot;
  assign give_back = hot_valid & ~hot_clean & (acquire | (~main_offered & ~hot_waiting));
  assign release_hot = hot_valid & hot_clean & drain & ~main_offered & ~hot_waiting;
  assign main_release = main_issue;
  assign hot_release = hot_issue;

  // alignment against the sum in the loop, for either carry, and against the held sum
  plan_t              plan_fresh;
  plan_t              plan_fresh_carry;
  plan_t              plan_held;
  plan_t              plan_next;

  assign plan_fresh = alignment(main_exponent, plan_now.base, 1'b0);
  assign plan_fresh_carry = alignment(main_exponent, plan_now.base, 1'b1);
  assign plan_held = alignment(main_exponent, sum_base, sum_carry);
  assign plan_next = match_fresh ? (carry_now ? plan_fresh_carry : plan_fresh) : plan_held;

  // operand stage
  logic                          stage_clk;
  logic [ACC_EXP-1:0]            addend_exponent;
  logic                          take_sum;
  logic                          take_previous;
  logic                          take_memory;
  logic                          take_hot;
  logic                          forwarded;
  plan_t                         plan_forward;

  dmm_icg u_stage_icg (
    .clk(clk),
    .enable(rst | main_issue | give_back),
    .test_enable(test_mode),
    .gated_clk(stage_clk)
  );

  // With no update in the last cycle the sum register still holds the update two back, which
  // the previous-sum register does not. A give-back adds zero to the hot sum and keeps its count.
  always_ff @(posedge stage_clk) begin
    if (give_back) begin
      operand_word <= hot_word;
      take_sum <= 1'b0;
      take_previous <= 1'b0;
      take_memory <= 1'b0;
      take_hot <= 1'b1;
      forwarded <= 1'b1;
      plan_forward <= '{base: hot_base, shift_addend: 5'd0, shift_sum: 5'd0};
    end else begin
      addend_exponent <= main_exponent;
      main_operand_slot <= main_slot;
      operand_word <= main_word;
      take_sum <= match_fresh | (match_held & ~valid_operand);
      take_previous <= match_held & valid_operand & ~match_fresh;
      take_memory <= ~match_fresh & ~match_held & touched[main_word];
      take_hot <= 1'b0;
      forwarded <= match_fresh | match_held;
      plan_forward <= plan_next;
    end
  end

  // alignment against the memory word
  logic [ACC_EXP-1:0] memory_exponent;
  plan_t              plan_memory;

  assign memory_exponent = take_memory ? read_data[EXP_LSB +: ACC_EXP] : '0;
  assign plan_memory = alignment(addend_exponent, memory_exponent, 1'b0);
  assign plan_now = forwarded ? plan_forward : plan_memory;

  // select, align, add
  logic [2:0][WIDE-1:0] total;
  logic [2:0]           overflow;

  for (genvar c = 0; c < 3; c++) begin : g_component
    logic signed [WIDE-1:0] addend_wide;
    logic signed [WIDE-1:0] memory_wide;
    logic signed [WIDE-1:0] operand;

    assign addend_wide = WIDE'($signed(main_mantissa[c * ACC_MANT +: ACC_MANT])) & {WIDE{~take_hot}};
    assign memory_wide = WIDE'($signed(read_data[c * ACC_MANT +: ACC_MANT]));
    assign operand = (sum_mantissa[c] & {WIDE{take_sum}})
                   | (previous_mantissa[c] & {WIDE{take_previous}})
                   | (memory_wide & {WIDE{take_memory}})
                   | (hot_sum_mantissa[c] & {WIDE{take_hot}});
    assign total[c] = (addend_wide >>> plan_now.shift_addend) + (operand >>> plan_now.shift_sum);
    assign overflow[c] = total[c][WIDE-1] ^ total[c][WIDE-2];
  end

  assign carry_now = |overflow;

  // count
  logic [ACC_COUNT-1:0] operand_count;
  logic                 count_full;
  logic                 count_step;

  assign operand_count = (sum_count & {ACC_COUNT{take_sum}})
                       | (previous_count & {ACC_COUNT{take_previous}})
                       | (read_data[COUNT_LSB +: ACC_COUNT] & {ACC_COUNT{take_memory}})
                       | (hot_sum_count & {ACC_COUNT{take_hot}});
  assign count_full = &operand_count;
  assign count_step = ~count_full & ~take_hot;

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
    sum_count <= operand_count + ACC_COUNT'(count_step);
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

  // Hot path alignment. The first update takes the main path's plan; where the update met the
  // main path's previous sum, both plans are kept and the main path's carry, registered by then,
  // picks one in the operand stage. Later updates align against the hot sum, whose carry
  // selects last.
  hot_plan_t          hot_plan_fresh;
  hot_plan_t          hot_plan_fresh_carry;
  hot_plan_t          hot_plan_carry;
  logic               hot_carry;
  logic               hot_first;
  logic               hot_first_fresh;

  assign hot_plan_now = (hot_first & hot_first_fresh & sum_carry) ? hot_plan_carry : hot_plan;
  assign hot_base = hot_operand_valid ? hot_plan_now.base : hot_sum_base;
  assign hot_carry = hot_operand_valid ? hot_carry_now : hot_sum_carry;
  assign hot_plan_fresh = hot_alignment(hot_exponent, hot_base, 1'b0);
  assign hot_plan_fresh_carry = hot_alignment(hot_exponent, hot_base, 1'b1);

  // hot operand stage
  logic                          hot_stage_clk;
  logic                          hot_take_sum;

  dmm_icg u_hot_stage_icg (
    .clk(clk),
    .enable(rst | hot_issue),
    .test_enable(test_mode),
    .gated_clk(hot_stage_clk)
  );

  always_ff @(posedge hot_stage_clk) begin
    hot_operand_slot <= hot_slot;
    hot_first <= acquire;
    hot_first_fresh <= match_fresh;
    hot_take_sum <= match_fresh | ~valid_operand;
    hot_plan_carry <= hot_alignment(main_exponent, plan_now.base, 1'b1);
    if (acquire) begin
      hot_plan <= match_fresh ? hot_alignment(main_exponent, plan_now.base, 1'b0) : hot_alignment(main_exponent, sum_base, sum_carry);
    end else begin
      hot_plan <= hot_carry ? hot_plan_fresh_carry : hot_plan_fresh;
    end
  end

  // hot select, align, add
  logic [2:0][WIDE-1:0] hot_total;
  logic [2:0]           hot_overflow;

  for (genvar c = 0; c < 3; c++) begin : g_hot_component
    logic signed [WIDE-1:0] addend_wide;
    logic signed [WIDE-1:0] operand;
    logic signed [WIDE-1:0] larger;
    logic signed [WIDE-1:0] smaller;

    assign addend_wide = WIDE'($signed(hot_mantissa[c * ACC_MANT +: ACC_MANT]));
    assign operand = hot_first ? (hot_take_sum ? sum_mantissa[c] : previous_mantissa[c]) : hot_sum_mantissa[c];
    assign larger = hot_plan_now.swap ? operand : addend_wide;
    assign smaller = hot_plan_now.swap ? addend_wide : operand;
    assign hot_total[c] = (larger >>> hot_plan_now.shift_larger) + (smaller >>> hot_plan_now.shift_smaller);
    assign hot_overflow[c] = hot_total[c][WIDE-1] ^ hot_total[c][WIDE-2];
  end

  assign hot_carry_now = |hot_overflow;

  // hot count
  logic [ACC_COUNT-1:0] hot_operand_count;
  logic                 hot_count_full;
  logic                 hot_count_step;

  assign hot_operand_count = hot_first ? (hot_take_sum ? sum_count : previous_count) : hot_sum_count;
  assign hot_count_full = &hot_operand_count;
  assign hot_count_step = ~hot_count_full;
  assign saturated = (valid_operand & count_full & ~take_hot) | (hot_operand_valid & hot_count_full);

  // hot sum stage
  logic hot_sum_clk;

  dmm_icg u_hot_sum_icg (
    .clk(clk),
    .enable(rst | hot_operand_valid),
    .test_enable(test_mode),
    .gated_clk(hot_sum_clk)
  );

  always_ff @(posedge hot_sum_clk) begin
    hot_sum_mantissa <= hot_total;
    hot_sum_base <= hot_plan_now.base;
    hot_sum_carry <= hot_carry_now;
    hot_sum_count <= hot_operand_count + ACC_COUNT'(hot_count_step);
  end

  // stage valid bits
  logic control_clk;

  dmm_icg u_control_icg (
    .clk(clk),
    .enable(rst | main_offered | hot_waiting | busy),
    .test_enable(test_mode),
    .gated_clk(control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (rst) begin
      valid_operand <= 1'b0;
      valid_write <= 1'b0;
      hot_operand_valid <= 1'b0;
    end else begin
      valid_operand <= main_issue | give_back;
      valid_write <= valid_operand;
      hot_operand_valid <= hot_issue;
    end
  end

  // vertex on the hot path
  always_ff @(posedge control_clk) begin
    if (rst) begin
      hot_valid <= 1'b0;
    end else if (acquire) begin
      hot_valid <= 1'b1;
    end else if (release_hot) begin
      hot_valid <= 1'b0;
    end
  end

  always_ff @(posedge control_clk) begin
    if (rst || hot_issue) begin
      hot_clean <= 1'b0;
    end else if (give_back) begin
      hot_clean <= 1'b1;
    end
  end

  always_ff @(posedge control_clk) begin
    if (acquire) begin
      hot_word <= main_word;
    end
  end

  // triangles taken since the hot vertex was last named
  always_ff @(posedge control_clk) begin
    if (rst || acquire) begin
      quiet <= '0;
    end else if (taken && hot_named) begin
      quiet <= '0;
    end else if (taken && !quiet[1]) begin
      quiet <= quiet + 2'd1;
    end
  end

  // touched words
  logic touched_clk;

  dmm_icg u_touched_icg (
    .clk(clk),
    .enable(rst | pass_start | main_offered),
    .test_enable(test_mode),
    .gated_clk(touched_clk)
  );

  always_ff @(posedge touched_clk) begin
    if (rst || pass_start) begin
      touched <= '0;
    end else if (main_offered) begin
      touched[main_word] <= 1'b1;
    end
  end

endmodule
