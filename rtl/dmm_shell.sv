module dmm_shell
  import dmm_pkg::*;
#(
  parameter bit WAITS = 1'b0
) (
  input  logic                       clk,
  input  logic                       rst,
  input  logic                       test_mode,
  input  logic                       pass_start,
  input  logic                       pass_slot,
  input  logic [8:0]                 range_first,
  input  logic [8:0]                 range_end,
  input  logic                       ts_slot,
  output logic                       ts_read,
  output logic [7:0]                 ts_address,
  input  logic [63:0]                ts_read_data,
  output logic                       acc_request,
  output logic [1:0]                 acc_request_bank,
  output logic [4:0]                 acc_request_word,
  input  logic                       acc_grant,
  input  logic                       acc_grant_hi,
  input  logic [ACC_BANKS-1:0][45:0] acc_data_lo,
  input  logic [ACC_BANKS-1:0][45:0] acc_data_hi,
  output logic                       vs_read,
  output logic [7:0]                 vs_address,
  input  logic [127:0]               vs_read_data,
  output logic                       box_valid,
  input  logic                       box_ready,
  output logic [5:0]                 box_leaf,
  output logic [62:0]                box_min,
  output logic [62:0]                box_max,
  output logic [5:0]                 box_faces,
  output logic                       idle
);

  // triangle fields as held in the fetch buffer
  typedef struct packed {
    logic [5:0] leaf;
    logic [15:0] scale;
    logic [15:0] bias;
    logic [6:0] index2;
    logic [6:0] index1;
    logic [6:0] index0;
  } triangle_t;

  // pass setup
  logic slot;
  logic [8:0] fetch_end;
  logic setup_clk;

  dmm_icg u_setup_gate (
    .clk(clk),
    .enable(rst | pass_start),
    .test_enable(test_mode),
    .gated_clk(setup_clk)
  );

  always_ff @(posedge setup_clk) begin
    if (rst) begin
      fetch_end <= 9'd0;
    end else begin
      fetch_end <= range_end;
    end
    slot <= pass_slot;
  end

  // triangle fetch
  // A lane that never waits reads the next triangle while the last pair of the
  // buffered one issues, so one entry keeps it busy. A lane that may wait on the
  // accumulator macros has two entries and reads only when one is free,
  // counting the read in flight, so that the triangle-store data is always taken.
  localparam int DEPTH = WAITS ? 2 : 1;

  logic [8:0] fetch_next;
  logic fetch_more;
  logic fetch_room;
  logic flight;
  logic [1:0] buffer_count;
  logic buffer_write;
  logic buffer_read;
  logic push;
  logic pop;
  logic [1:0] pair;
  logic issue;
  triangle_t captured;

  assign fetch_more = fetch_next < fetch_end;
  assign fetch_room = WAITS ? buffer_count + 2'(flight) < 2'd2 : buffer_count == 2'd0 | pair != 2'd0;
  assign ts_read = ts_slot & fetch_more & fetch_room;
  assign ts_address = fetch_next[7:0];

  // triangles with the index-error bit are dropped here
  assign push = flight & ~ts_read_data[59];
  assign captured = {ts_read_data[58:53], ts_read_data[52:37], ts_read_data[36:21], ts_read_data[20:14], ts_read_data[13:7], ts_read_data[6:0]};

  logic fetch_clk;

  dmm_icg u_fetch_gate (
    .clk(clk),
    .enable(rst | pass_start | ts_read | flight | issue),
    .test_enable(test_mode),
    .gated_clk(fetch_clk)
  );

  always_ff @(posedge fetch_clk) begin
    if (rst) begin
      fetch_next <= 9'd0;
      flight <= 1'b0;
      buffer_count <= 2'd0;
      buffer_write <= 1'b0;
      buffer_read <= 1'b0;
      pair <= 2'd0;
    end else begin
      if (pass_start) begin
        fetch_next <= range_first;
      end else if (ts_read) begin
        fetch_next <= fetch_next + 9'd1;
      end
      flight <= ts_read;
      buffer_count <= buffer_count + 2'(push) - 2'(pop);
      if (push & WAITS) begin
        buffer_write <= ~buffer_write;
      end
      if (pop & WAITS) begin
        buffer_read <= ~buffer_read;
      end
      if (issue) begin
        pair <= pop ? 2'd0 : pair + 2'd1;
      end
    end
  end

  triangle_t head;

  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    triangle_t value;
    logic entry_clk;

    dmm_icg u_entry_gate (
      .clk(clk),
      .enable(rst | (push & (buffer_write == 1'(index)))),
      .test_enable(test_mode),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= captured;
    end
  end

  if (WAITS) begin : g_two_entries
    assign head = buffer_read ? g_entry[1].value : g_entry[0].value;
  end else begin : g_one_entry
    assign head = g_entry[0].value;
  end

  // pair issue: one vertex of the head triangle a cycle
  logic [6:0] vertex;

  assign vertex = pair == 2'd0 ? head.index0 : (pair == 2'd1 ? head.index1 : head.index2);
  assign acc_request = buffer_count != 2'd0;
  assign acc_request_bank = acc_bank(vertex);
  assign acc_request_word = acc_word(vertex);
  assign issue = acc_request & acc_grant;
  assign pop = issue & (pair == 2'd2);

  // the vertex-store word arrives in stage 2 and is registered for stage 3
  assign vs_read = issue;
  assign vs_address = {slot, vertex};

  // stage 1: accumulator read data
  logic stage1_valid;
  logic stage1_first;
  logic [5:0] stage1_leaf;
  logic [1:0] stage1_bank;
  logic stage1_hi;
  logic stage1_clk;

  dmm_icg u_stage1_gate (
    .clk(clk),
    .enable(rst | issue),
    .test_enable(test_mode),
    .gated_clk(stage1_clk)
  );

  always_ff @(posedge stage1_clk) begin
    stage1_first <= pair == 2'd0;
    stage1_leaf <= head.leaf;
    stage1_bank <= acc_request_bank;
    stage1_hi <= acc_grant_hi;
  end

  // triangle context, loaded as the first pair of a triangle leaves stage 1;
  // the head still holds that triangle, since its last pair issues later
  logic [4:0] bias_exponent;
  logic [10:0] bias_significand;
  logic [4:0] scale_exponent;
  logic [10:0] scale_significand;
  logic [39:0] bias_fixed;
  logic [39:0] scale_fixed;
  logic signed [41:0] bias_signed;
  logic signed [41:0] scale_signed;
  logic signed [41:0] outer_height;

  assign bias_exponent = head.bias[14:10] == 5'd0 ? 5'd1 : head.bias[14:10];
  assign bias_significand = {head.bias[14:10] != 5'd0, head.bias[9:0]};
  assign scale_exponent = head.scale[14:10] == 5'd0 ? 5'd1 : head.scale[14:10];
  assign scale_significand = {head.scale[14:10] != 5'd0, head.scale[9:0]};

  // bias and bias + scale in fixed point with 24 fraction bits, exact
  assign bias_fixed = 40'(bias_significand) << (bias_exponent - 5'd1);
  assign scale_fixed = 40'(scale_significand) << (scale_exponent - 5'd1);
  assign bias_signed = head.bias[15] ? -$signed({2'b00, bias_fixed}) : $signed({2'b00, bias_fixed});
  assign scale_signed = head.scale[15] ? -$signed({2'b00, scale_fixed}) : $signed({2'b00, scale_fixed});
  assign outer_height = bias_signed + scale_signed;

  logic signed [41:0] context_outer;
  logic [10:0] context_significand;
  logic [4:0] context_exponent;
  logic context_bias_sign;
  logic context_scale_sign;
  logic context_clk;

  dmm_icg u_context_gate (
    .clk(clk),
    .enable(rst | (stage1_valid & stage1_first)),
    .test_enable(test_mode),
    .gated_clk(context_clk)
  );

  always_ff @(posedge context_clk) begin
    context_outer <= outer_height;
    context_significand <= bias_significand;
    context_exponent <= bias_exponent;
    context_bias_sign <= head.bias[15];
    context_scale_sign <= head.scale[15];
  end

  // direction components decoded: sign, exponent at least 1, significand with its hidden bit
  logic [44:0] read_direction;
  logic [2:0] decoded_sign;
  logic [3:0] decoded_exponent [3];
  logic [10:0] decoded_significand [3];

  assign read_direction = stage1_hi ? acc_data_hi[stage1_bank][44:0] : acc_data_lo[stage1_bank][44:0];

  always_comb begin
    for (int axis = 0; axis < 3; axis++) begin
      decoded_sign[axis] = read_direction[axis * 15 + 14];
      decoded_exponent[axis] = read_direction[axis * 15 + 10 +: 4] == 4'd0 ? 4'd1 : read_direction[axis * 15 + 10 +: 4];
      decoded_significand[axis] = {read_direction[axis * 15 + 10 +: 4] != 4'd0, read_direction[axis * 15 +: 10]};
    end
  end

  logic stage2_valid;
  logic stage2_first;
  logic [5:0] stage2_leaf;
  logic [2:0] stage2_sign;
  logic [3:0] stage2_exponent [3];
  logic [10:0] stage2_significand [3];
  logic stage2_clk;

  dmm_icg u_stage2_gate (
    .clk(clk),
    .enable(rst | stage1_valid),
    .test_enable(test_mode),
    .gated_clk(stage2_clk)
  );

  always_ff @(posedge stage2_clk) begin
    stage2_first <= stage1_first;
    stage2_leaf <= stage1_leaf;
    stage2_sign <= decoded_sign;
    stage2_exponent <= decoded_exponent;
    stage2_significand <= decoded_significand;
  end

  // stage 2: exact products of the direction with b and with b + s
  // b d = (mb md) 2^-inner_shift and (b + s) d = (H md) 2^-(34 + outer_shift),
  // with mb and md the significands and H the fixed-point b + s. Only bits 52:34
  // of H md and whether any bit below them is set are kept.
  logic [21:0] inner_product [3];
  logic signed [52:0] outer_product [3];
  logic [5:0] inner_shift [3];
  logic [3:0] outer_shift [3];
  logic [2:0] outer_rest;
  logic [2:0] inner_negative;
  logic [2:0] scale_against;
  logic [5:0] outer_zeros;
  logic [3:0] significand_zeros [3];

  // Bits 33:0 of H md are all zero exactly when the trailing zeros of H and of
  // md add up to 34 or more; counting them keeps this test off the product.
  always_comb begin
    outer_zeros = 6'd0;
    for (int position = 40; position >= 0; position--) begin
      if (context_outer[position]) begin
        outer_zeros = 6'(position);
      end
    end
    for (int axis = 0; axis < 3; axis++) begin
      significand_zeros[axis] = 4'd0;
      for (int position = 10; position >= 0; position--) begin
        if (stage2_significand[axis][position]) begin
          significand_zeros[axis] = 4'(position);
        end
      end
    end
  end

  always_comb begin
    for (int axis = 0; axis < 3; axis++) begin
      inner_product[axis] = context_significand * stage2_significand[axis];
      outer_product[axis] = context_outer * $signed({1'b0, stage2_significand[axis]});
      outer_rest[axis] = (context_outer != 42'sd0) & (stage2_significand[axis] != 11'd0) & (7'(outer_zeros) + 7'(significand_zeros[axis]) < 7'd34);
      inner_shift[axis] = 6'd50 - 6'(context_exponent) - 6'(stage2_exponent[axis]);
      outer_shift[axis] = 4'd15 - stage2_exponent[axis];
      inner_negative[axis] = context_bias_sign ^ stage2_sign[axis];
      scale_against[axis] = context_scale_sign ^ stage2_sign[axis];
    end
  end

  logic stage3_valid;
  logic stage3_first;
  logic [5:0] stage3_leaf;
  logic [21:0] stage3_inner_product [3];
  logic signed [18:0] stage3_outer_top [3];
  logic [2:0] stage3_outer_rest;
  logic [5:0] stage3_inner_shift [3];
  logic [3:0] stage3_outer_shift [3];
  logic [2:0] stage3_inner_negative;
  logic [2:0] stage3_direction_negative;
  logic [2:0] stage3_scale_against;
  logic [65:0] stage3_position;
  logic stage3_clk;

  dmm_icg u_stage3_gate (
    .clk(clk),
    .enable(rst | stage2_valid),
    .test_enable(test_mode),
    .gated_clk(stage3_clk)
  );

  always_ff @(posedge stage3_clk) begin
    stage3_first <= stage2_first;
    stage3_leaf <= stage2_leaf;
    stage3_inner_product <= inner_product;
    for (int axis = 0; axis < 3; axis++) begin
      stage3_outer_top[axis] <= outer_product[axis][52:34];
    end
    stage3_outer_rest <= outer_rest;
    stage3_inner_shift <= inner_shift;
    stage3_outer_shift <= outer_shift;
    stage3_inner_negative <= inner_negative;
    stage3_direction_negative <= stage2_sign;
    stage3_scale_against <= scale_against;
    stage3_position <= vs_read_data[65:0];
  end

  // stage 3: floor and ceiling, and the shell points against the vertex-store word
  // For a magnitude m with quotient q and remainder flag r, negated when n is set:
  // floor = (q ^ n) + (n & ~r) and ceiling = (q ^ n) + (n | r), in two's complement.
  // When s d < 0 the outer point is the lower one, so the two swap.
  logic [16:0] inner_quotient [3];
  logic [2:0] inner_remainder;
  logic signed [18:0] outer_quotient [3];
  logic [2:0] outer_remainder;
  logic [22:0] inner_code [3];
  logic [22:0] outer_code [3];
  logic [22:0] low_code [3];
  logic [2:0] low_carry;
  logic [22:0] high_code [3];
  logic [2:0] high_carry;
  logic [20:0] corner [3];
  logic [2:0] inexact;
  logic signed [22:0] shell_low [3];
  logic signed [22:0] shell_high [3];
  logic [23:0] low_against_fold [3];
  logic [23:0] high_against_fold [3];
  logic signed [22:0] fold_low [3];
  logic signed [22:0] fold_high [3];

  always_comb begin
    for (int axis = 0; axis < 3; axis++) begin
      inner_quotient[axis] = 17'(stage3_inner_product[axis] >> stage3_inner_shift[axis]);
      inner_remainder[axis] = |(stage3_inner_product[axis] & ~(22'h3fffff << stage3_inner_shift[axis]));
      outer_quotient[axis] = stage3_outer_top[axis] >>> stage3_outer_shift[axis];
      outer_remainder[axis] = stage3_outer_rest[axis] | (|(stage3_outer_top[axis] & ~(19'h7ffff << stage3_outer_shift[axis])));
      inner_code[axis] = 23'(inner_quotient[axis]) ^ {23{stage3_inner_negative[axis]}};
      outer_code[axis] = 23'(outer_quotient[axis]) ^ {23{stage3_direction_negative[axis]}};
      if (stage3_scale_against[axis]) begin
        low_code[axis] = outer_code[axis];
        low_carry[axis] = stage3_direction_negative[axis] & ~outer_remainder[axis];
        high_code[axis] = inner_code[axis];
        high_carry[axis] = stage3_inner_negative[axis] | inner_remainder[axis];
      end else begin
        low_code[axis] = inner_code[axis];
        low_carry[axis] = stage3_inner_negative[axis] & ~inner_remainder[axis];
        high_code[axis] = outer_code[axis];
        high_carry[axis] = stage3_direction_negative[axis] | outer_remainder[axis];
      end
      corner[axis] = stage3_position[axis * GRID_BITS +: GRID_BITS];
      inexact[axis] = stage3_position[63 + axis];
      shell_low[axis] = $signed(23'(corner[axis]) + low_code[axis] + 23'(low_carry[axis]));
      shell_high[axis] = $signed(23'(corner[axis]) + 23'(inexact[axis]) + high_code[axis] + 23'(high_carry[axis]));

      // compare against the fold as one sum, so that its sign does not wait for the shell point
      low_against_fold[axis] = 24'(corner[axis]) + {low_code[axis][22], low_code[axis]} + 24'(low_carry[axis]) - {fold_low[axis][22], fold_low[axis]};
      high_against_fold[axis] = {fold_high[axis][22], fold_high[axis]} - 24'(corner[axis]) - 24'(inexact[axis]) - {high_code[axis][22], high_code[axis]} - 24'(high_carry[axis]);
    end
  end

  logic stage_clk;

  dmm_icg u_stage_gate (
    .clk(clk),
    .enable(rst | issue | stage1_valid | stage2_valid | stage3_valid),
    .test_enable(test_mode),
    .gated_clk(stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    if (rst) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
      stage3_valid <= 1'b0;
    end else begin
      stage1_valid <= issue;
      stage2_valid <= stage1_valid;
      stage3_valid <= stage2_valid;
    end
  end

  // fold the shell points of consecutive triangles of one leaf
  logic fold_valid;
  logic [5:0] fold_leaf;
  logic drained;
  logic leaf_change;
  logic send_on_change;
  logic send_at_end;
  logic box_load;

  // A lane sends at most one box in three cycles, and the leaf unit serves a
  // waiting lane within three, so the box register is free at a leaf change.
  assign drained = ~fetch_more & ~flight & (buffer_count == 2'd0) & ~stage1_valid & ~stage2_valid & ~stage3_valid;
  assign leaf_change = stage3_valid & stage3_first & (~fold_valid | (fold_leaf != stage3_leaf));
  assign send_on_change = leaf_change & fold_valid;
  assign send_at_end = drained & fold_valid & (~box_valid | box_ready);
  assign box_load = send_on_change | send_at_end;
  assign idle = drained & ~fold_valid & ~box_valid;

  logic fold_clk;

  dmm_icg u_fold_gate (
    .clk(clk),
    .enable(rst | stage3_valid | send_at_end),
    .test_enable(test_mode),
    .gated_clk(fold_clk)
  );

  always_ff @(posedge fold_clk) begin
    if (rst) begin
      fold_valid <= 1'b0;
    end else begin
      fold_valid <= stage3_valid;
    end
    if (leaf_change) begin
      fold_leaf <= stage3_leaf;
    end
    for (int axis = 0; axis < 3; axis++) begin
      if (leaf_change || low_against_fold[axis][23]) begin
        fold_low[axis] <= shell_low[axis];
      end
      if (leaf_change || high_against_fold[axis][23]) begin
        fold_high[axis] <= shell_high[axis];
      end
    end
  end

  // box out, saturated to the grid with the faces that were cut
  logic [62:0] clamped_min;
  logic [62:0] clamped_max;
  logic [5:0] faces;
  logic [2:0] low_below;
  logic [2:0] low_above;
  logic [2:0] high_below;
  logic [2:0] high_above;

  always_comb begin
    for (int axis = 0; axis < 3; axis++) begin
      low_below[axis] = fold_low[axis] < 0;
      low_above[axis] = fold_low[axis] > 23'sd2097151;
      high_below[axis] = fold_high[axis] < 0;
      high_above[axis] = fold_high[axis] > 23'sd2097151;
      clamped_min[axis * GRID_BITS +: GRID_BITS] = low_below[axis] ? '0 : (low_above[axis] ? GRID_BITS'(GRID_MAX) : fold_low[axis][20:0]);
      clamped_max[axis * GRID_BITS +: GRID_BITS] = high_below[axis] ? '0 : (high_above[axis] ? GRID_BITS'(GRID_MAX) : fold_high[axis][20:0]);
      faces[2 * axis] = low_below[axis];
      faces[2 * axis + 1] = high_above[axis];
    end
  end

  logic box_clk;

  dmm_icg u_box_gate (
    .clk(clk),
    .enable(rst | box_load | box_ready),
    .test_enable(test_mode),
    .gated_clk(box_clk)
  );

  always_ff @(posedge box_clk) begin
    if (rst) begin
      box_valid <= 1'b0;
    end else begin
      box_valid <= box_load;
    end
    box_leaf <= fold_leaf;
    box_min <= clamped_min;
    box_max <= clamped_max;
    box_faces <= faces;
  end

endmodule
