module dmm_dir
  import dmm_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        test_mode,
  input  logic                        pass_start,
  input  logic [7:0]                  pass_count,
  input  logic [2:0]                  pass_cluster,
  input  logic [MAX_VERTICES-1:0]     touched,
  output logic [ACC_BANKS-1:0]        bank_read_enable,
  output logic [ACC_BANKS-1:0][4:0]   bank_read_address,
  input  logic [ACC_BANKS-1:0][45:0]  bank_read_data_lo,
  input  logic [ACC_BANKS-1:0][45:0]  bank_read_data_hi,
  output logic [ACC_BANKS-1:0]        bank_write_enable,
  output logic [ACC_BANKS-1:0][4:0]   bank_write_address,
  output logic [ACC_BANKS-1:0][45:0]  bank_write_data,
  output logic                        record_valid,
  input  logic                        record_ready,
  output logic [127:0]                record_data,
  output logic                        pass_end
);

  // seeds y0 = round(2^16 / sqrt((n + 0.5) / 64)) for n = 64 .. 255, ties up
  function automatic logic [256*16-1:0] seed_table();
    logic [63:0] seed;
    logic [63:0] candidate;
    logic [63:0] odd;
    seed_table = '0;
    for (int n = 64; n < 256; n++) begin
      // largest y with (2y - 1)^2 (2n + 1) <= 2^41
      seed = 64'd0;
      for (int bit_index = 16; bit_index >= 0; bit_index--) begin
        candidate = seed | (64'd1 << bit_index);
        odd = 2 * candidate - 1;
        if (odd * odd * (2 * n + 1) <= (64'd1 << 41)) begin
          seed = candidate;
        end
      end
      seed_table[n * 16 +: 16] = seed[15:0];
    end
  endfunction

  // entries 0 to 63 are reached only by a zero vector, whose components are zero whatever the seed
  localparam logic [256*16-1:0] SEEDS = seed_table();

  // pipeline advance
  logic record_taken;
  logic advance;

  assign record_taken = record_valid & record_ready;
  assign advance = ~record_valid | record_ready;

  // pass registers
  logic pass_clk;
  logic [6:0] last_index;
  logic [2:0] cluster;

  dmm_icg u_pass_gate (
    .clk(clk),
    .enable(rst | pass_start),
    .test_enable(test_mode),
    .gated_clk(pass_clk)
  );

  always_ff @(posedge pass_clk) begin
    last_index <= 7'(pass_count - 8'd1);
    cluster <= pass_cluster;
  end

  // read issue
  // A read whose data finds the first stage full is dropped and issued again,
  // so the macro read data never waits. The words are not written before their
  // own record leaves, so a repeated read returns the same word.
  logic issue_pending;
  logic [6:0] issue_next;
  logic capture_valid;
  logic [6:0] capture_index;
  logic [1:0] capture_bank;
  logic capture_touched;
  logic stage1_valid;
  logic stage1_free;
  logic capture_drop;
  logic read_valid;
  logic [6:0] read_index;
  logic [1:0] read_bank;

  assign stage1_free = ~stage1_valid | advance;
  assign capture_drop = capture_valid & ~stage1_free;
  assign read_valid = capture_drop | issue_pending;
  assign read_index = capture_drop ? capture_index : issue_next;
  assign read_bank = acc_bank(read_index);

  always_comb begin
    for (int bank = 0; bank < ACC_BANKS; bank++) begin
      bank_read_enable[bank] = read_valid & (read_bank == 2'(bank));
      bank_read_address[bank] = acc_word(read_index);
    end
  end

  logic issue_clk;

  dmm_icg u_issue_gate (
    .clk(clk),
    .enable(rst | pass_start | read_valid | capture_valid),
    .test_enable(test_mode),
    .gated_clk(issue_clk)
  );

  always_ff @(posedge issue_clk) begin
    if (rst) begin
      issue_pending <= 1'b0;
      issue_next <= 7'd0;
      capture_valid <= 1'b0;
    end else if (pass_start) begin
      issue_pending <= 1'b1;
      issue_next <= 7'd0;
      capture_valid <= 1'b0;
    end else begin
      if (read_valid) begin
        issue_pending <= read_index != last_index;
        issue_next <= read_index + 7'd1;
      end
      capture_valid <= read_valid;
    end
  end

  logic capture_clk;

  dmm_icg u_capture_gate (
    .clk(clk),
    .enable(rst | read_valid),
    .test_enable(test_mode),
    .gated_clk(capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    capture_index <= read_index;
    capture_bank <= read_bank;
    capture_touched <= touched[read_index];
  end

  // stage 1: word of the vertex, zero when untouched
  logic [91:0] word;
  logic [25:0] stage1_mantissa [3];
  logic [7:0] stage1_count;

  assign word = {bank_read_data_hi[capture_bank], bank_read_data_lo[capture_bank]} & {92{capture_touched}};

  logic stage1_clk;

  dmm_icg u_stage1_gate (
    .clk(clk),
    .enable(rst | (capture_valid & stage1_free)),
    .test_enable(test_mode),
    .gated_clk(stage1_clk)
  );

  always_ff @(posedge stage1_clk) begin
    stage1_mantissa[0] <= word[25:0];
    stage1_mantissa[1] <= word[51:26];
    stage1_mantissa[2] <= word[77:52];
    stage1_count <= word[91:84];
  end

  // stage 2: magnitudes, aligned so that the largest has its leading one at bit 25, cut to 16 bits
  logic [25:0] magnitude [3];
  logic [25:0] magnitude_any;
  logic [4:0] leading_zeros;
  logic [25:0] aligned [3];
  logic [15:0] cut [3];
  logic [2:0] cut_nonzero;

  always_comb begin
    for (int axis = 0; axis < 3; axis++) begin
      magnitude[axis] = stage1_mantissa[axis][25] ? -stage1_mantissa[axis] : stage1_mantissa[axis];
    end
  end

  assign magnitude_any = magnitude[0] | magnitude[1] | magnitude[2];

  always_comb begin
    leading_zeros = 5'd0;
    for (int position = 0; position < 26; position++) begin
      if (magnitude_any[position]) begin
        leading_zeros = 5'(25 - position);
      end
    end
  end

  always_comb begin
    for (int axis = 0; axis < 3; axis++) begin
      aligned[axis] = magnitude[axis] << leading_zeros;
      cut[axis] = aligned[axis][25:10];
      cut_nonzero[axis] = |cut[axis];
    end
  end

  logic stage2_valid;
  logic [15:0] stage2_cut [3];
  logic [2:0] stage2_sign;
  logic stage2_zero;
  logic [7:0] stage2_count;
  logic stage2_clk;

  dmm_icg u_stage2_gate (
    .clk(clk),
    .enable(rst | (advance & stage1_valid)),
    .test_enable(test_mode),
    .gated_clk(stage2_clk)
  );

  // a component that is cut to zero is sent as +0
  always_ff @(posedge stage2_clk) begin
    stage2_cut <= cut;
    stage2_sign <= {stage1_mantissa[2][25], stage1_mantissa[1][25], stage1_mantissa[0][25]} & cut_nonzero;
    stage2_zero <= ~|magnitude_any;
    stage2_count <= stage1_count;
  end

  // stage 3: sum of squares
  logic [33:0] square_sum;

  assign square_sum = stage2_cut[0] * stage2_cut[0] + stage2_cut[1] * stage2_cut[1] + stage2_cut[2] * stage2_cut[2];

  logic stage3_valid;
  logic [33:0] stage3_sum;
  logic [15:0] stage3_cut [3];
  logic [2:0] stage3_sign;
  logic stage3_zero;
  logic [7:0] stage3_count;
  logic stage3_clk;

  dmm_icg u_stage3_gate (
    .clk(clk),
    .enable(rst | (advance & stage2_valid)),
    .test_enable(test_mode),
    .gated_clk(stage3_clk)
  );

  always_ff @(posedge stage3_clk) begin
    stage3_sum <= square_sum;
    stage3_cut <= stage2_cut;
    stage3_sign <= stage2_sign;
    stage3_zero <= stage2_zero;
    stage3_count <= stage2_count;
  end

  // stage 4: scale to [2^30, 2^32) and look up the seed
  logic wide;
  logic [31:0] scaled;
  logic [15:0] seed;

  assign wide = |stage3_sum[33:32];
  assign scaled = wide ? stage3_sum[33:2] : stage3_sum[31:0];
  assign seed = SEEDS[scaled[31:24] * 16 +: 16];

  logic stage4_valid;
  logic [17:0] stage4_scaled;
  logic [15:0] stage4_seed;
  logic stage4_wide;
  logic [15:0] stage4_cut [3];
  logic [2:0] stage4_sign;
  logic stage4_zero;
  logic [7:0] stage4_count;
  logic stage4_clk;

  dmm_icg u_stage4_gate (
    .clk(clk),
    .enable(rst | (advance & stage3_valid)),
    .test_enable(test_mode),
    .gated_clk(stage4_clk)
  );

  always_ff @(posedge stage4_clk) begin
    stage4_scaled <= scaled[31:14];
    stage4_seed <= seed;
    stage4_wide <= wide;
    stage4_cut <= stage3_cut;
    stage4_sign <= stage3_sign;
    stage4_zero <= stage3_zero;
    stage4_count <= stage3_count;
  end

  // stage 5: seed squared
  logic stage5_valid;
  logic [31:0] stage5_seed_square;
  logic [17:0] stage5_scaled;
  logic [15:0] stage5_seed;
  logic stage5_wide;
  logic [15:0] stage5_cut [3];
  logic [2:0] stage5_sign;
  logic stage5_zero;
  logic [7:0] stage5_count;
  logic stage5_clk;

  dmm_icg u_stage5_gate (
    .clk(clk),
    .enable(rst | (advance & stage4_valid)),
    .test_enable(test_mode),
    .gated_clk(stage5_clk)
  );

  always_ff @(posedge stage5_clk) begin
    stage5_seed_square <= stage4_seed * stage4_seed;
    stage5_scaled <= stage4_scaled;
    stage5_seed <= stage4_seed;
    stage5_wide <= stage4_wide;
    stage5_cut <= stage4_cut;
    stage5_sign <= stage4_sign;
    stage5_zero <= stage4_zero;
    stage5_count <= stage4_count;
  end

  // stage 6: q = floor(t / 2^14) y0^2 / 2^32, which lies in [65026, 66042]
  logic [49:0] newton_product;

  assign newton_product = stage5_scaled * stage5_seed_square;

  logic stage6_valid;
  logic [16:0] stage6_q;
  logic [15:0] stage6_seed;
  logic stage6_wide;
  logic [15:0] stage6_cut [3];
  logic [2:0] stage6_sign;
  logic stage6_zero;
  logic [7:0] stage6_count;
  logic stage6_clk;

  dmm_icg u_stage6_gate (
    .clk(clk),
    .enable(rst | (advance & stage5_valid)),
    .test_enable(test_mode),
    .gated_clk(stage6_clk)
  );

  always_ff @(posedge stage6_clk) begin
    stage6_q <= newton_product[48:32];
    stage6_seed <= stage5_seed;
    stage6_wide <= stage5_wide;
    stage6_cut <= stage5_cut;
    stage6_sign <= stage5_sign;
    stage6_zero <= stage5_zero;
    stage6_count <= stage5_count;
  end

  // stage 7: y1 = floor(y0 (3 x 2^16 - q) / 2^17), which lies in [2^15, 2^16)
  logic [17:0] newton_difference;
  logic [33:0] refined_product;

  assign newton_difference = 18'd196608 - 18'(stage6_q);
  assign refined_product = stage6_seed * newton_difference;

  logic stage7_valid;
  logic [15:0] stage7_inverse;
  logic stage7_wide;
  logic [15:0] stage7_cut [3];
  logic [2:0] stage7_sign;
  logic stage7_zero;
  logic [7:0] stage7_count;
  logic stage7_clk;

  dmm_icg u_stage7_gate (
    .clk(clk),
    .enable(rst | (advance & stage6_valid)),
    .test_enable(test_mode),
    .gated_clk(stage7_clk)
  );

  always_ff @(posedge stage7_clk) begin
    stage7_inverse <= refined_product[32:17];
    stage7_wide <= stage6_wide;
    stage7_cut <= stage6_cut;
    stage7_sign <= stage6_sign;
    stage7_zero <= stage6_zero;
    stage7_count <= stage6_count;
  end

  // stage 8: unrounded components z = b y1
  logic stage8_valid;
  logic [31:0] stage8_product [3];
  logic stage8_wide;
  logic [2:0] stage8_sign;
  logic stage8_zero;
  logic [7:0] stage8_count;
  logic stage8_clk;

  dmm_icg u_stage8_gate (
    .clk(clk),
    .enable(rst | (advance & stage7_valid)),
    .test_enable(test_mode),
    .gated_clk(stage8_clk)
  );

  always_ff @(posedge stage8_clk) begin
    for (int axis = 0; axis < 3; axis++) begin
      stage8_product[axis] <= stage7_cut[axis] * stage7_inverse;
    end
    stage8_wide <= stage7_wide;
    stage8_sign <= stage7_sign;
    stage8_zero <= stage7_zero;
    stage8_count <= stage7_count;
  end

  // stage 9: round z / 2^(31 + wide) to FP16, nearest even, subnormals included
  // The value never exceeds 1 + 2^-16 for any input of steps 1 to 6, below the
  // rounding point 1 + 2^-11, so no result is above 1.0 and no clamp is built.
  logic [4:0] lead_position [3];
  logic [4:0] round_shift [3];
  logic [4:0] exponent_base [3];
  logic [11:0] kept [3];
  logic guard [3];
  logic sticky [3];
  logic round_up [3];
  logic [13:0] magnitude_code [3];

  always_comb begin
    for (int axis = 0; axis < 3; axis++) begin
      lead_position[axis] = 5'd0;
      for (int position = 0; position < 32; position++) begin
        if (stage8_product[axis][position]) begin
          lead_position[axis] = 5'(position);
        end
      end

      // normal when the leading one is at or above bit 17 + wide
      if (lead_position[axis] >= 5'd17 + 5'(stage8_wide)) begin
        round_shift[axis] = lead_position[axis] - 5'd10;
        exponent_base[axis] = lead_position[axis] - 5'd17 - 5'(stage8_wide);
      end else begin
        round_shift[axis] = 5'd7 + 5'(stage8_wide);
        exponent_base[axis] = 5'd0;
      end

      kept[axis] = 12'(stage8_product[axis] >> round_shift[axis]);
      guard[axis] = stage8_product[axis][round_shift[axis] - 5'd1];
      sticky[axis] = |(stage8_product[axis] & ((32'd1 << (round_shift[axis] - 5'd1)) - 32'd1));
      round_up[axis] = guard[axis] & (sticky[axis] | kept[axis][0]);
      magnitude_code[axis] = {exponent_base[axis][3:0], 10'd0} + 14'(kept[axis]) + 14'(round_up[axis]);
    end
  end

  logic [44:0] packed_direction;

  always_comb begin
    for (int axis = 0; axis < 3; axis++) begin
      packed_direction[axis * 15 +: 15] = {stage8_sign[axis], magnitude_code[axis]};
    end
  end

  // record register
  logic [44:0] record_direction;
  logic record_zero;
  logic [7:0] record_count;
  logic record_clk;

  dmm_icg u_record_gate (
    .clk(clk),
    .enable(rst | (advance & stage8_valid)),
    .test_enable(test_mode),
    .gated_clk(record_clk)
  );

  always_ff @(posedge record_clk) begin
    record_direction <= packed_direction;
    record_zero <= stage8_zero;
    record_count <= stage8_count;
  end

  // stage valid flags
  logic valid_clk;
  logic pipeline_busy;

  assign pipeline_busy = capture_valid | stage1_valid | stage2_valid | stage3_valid | stage4_valid | stage5_valid | stage6_valid | stage7_valid | stage8_valid | record_valid;

  dmm_icg u_valid_gate (
    .clk(clk),
    .enable(rst | pipeline_busy),
    .test_enable(test_mode),
    .gated_clk(valid_clk)
  );

  always_ff @(posedge valid_clk) begin
    if (rst) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
      stage3_valid <= 1'b0;
      stage4_valid <= 1'b0;
      stage5_valid <= 1'b0;
      stage6_valid <= 1'b0;
      stage7_valid <= 1'b0;
      stage8_valid <= 1'b0;
      record_valid <= 1'b0;
    end else begin
      if (stage1_free) begin
        stage1_valid <= capture_valid;
      end
      if (advance) begin
        stage2_valid <= stage1_valid;
        stage3_valid <= stage2_valid;
        stage4_valid <= stage3_valid;
        stage5_valid <= stage4_valid;
        stage6_valid <= stage5_valid;
        stage7_valid <= stage6_valid;
        stage8_valid <= stage7_valid;
        record_valid <= stage8_valid;
      end
    end
  end

  // record out, in vertex order
  logic [6:0] record_index;
  logic record_last;
  logic output_clk;

  assign record_last = record_index == last_index;

  dmm_icg u_output_gate (
    .clk(clk),
    .enable(rst | pass_start | record_taken | pass_end),
    .test_enable(test_mode),
    .gated_clk(output_clk)
  );

  always_ff @(posedge output_clk) begin
    if (rst) begin
      record_index <= 7'd0;
      pass_end <= 1'b0;
    end else if (pass_start) begin
      record_index <= 7'd0;
      pass_end <= 1'b0;
    end else begin
      if (record_taken) begin
        record_index <= record_index + 7'd1;
      end
      pass_end <= record_taken & record_last;
    end
  end

  logic [15:0] direction_fp16 [3];

  always_comb begin
    for (int axis = 0; axis < 3; axis++) begin
      direction_fp16[axis] = {record_direction[axis * 15 + 14], 1'b0, record_direction[axis * 15 +: 14]};
    end
  end

  assign record_data = {REC_DIR, cluster, record_index, record_count, record_zero, 59'd0, direction_fp16[2], direction_fp16[1], direction_fp16[0]};

  // write back the packed direction as the record leaves
  logic [1:0] record_bank;

  assign record_bank = acc_bank(record_index);

  always_comb begin
    for (int bank = 0; bank < ACC_BANKS; bank++) begin
      bank_write_enable[bank] = record_taken & (record_bank == 2'(bank));
      bank_write_address[bank] = acc_word(record_index);
      bank_write_data[bank] = {1'b1, record_direction};
    end
  end

endmodule
