module dmm_fnorm (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_mode,

  input  logic         tri_valid,
  output logic         tri_ready,
  input  logic [6:0]   tri_index0,
  input  logic [6:0]   tri_index1,
  input  logic [6:0]   tri_index2,
  input  logic [127:0] position_a,
  input  logic [127:0] position_b,
  input  logic [127:0] position_c,

  output logic         update_valid,
  input  logic         update_ready,
  output logic [6:0]   update_index0,
  output logic [6:0]   update_index1,
  output logic [6:0]   update_index2,
  output logic [25:0]  update_mantissa_x,
  output logic [25:0]  update_mantissa_y,
  output logic [25:0]  update_mantissa_z,
  output logic [5:0]   update_exponent,
  output logic         empty
);

  // position buffer: a triangle is accepted in the cycle of its reads and holds an entry until it enters
  // the pipeline, so four entries cover the read latency at one triangle a cycle with a registered ready
  logic       accept;
  logic       arrive_1;
  logic       arrive_2;
  logic [1:0] index_pointer;
  logic [1:0] data_pointer;
  logic [1:0] read_pointer;
  logic [2:0] reserved;
  logic [2:0] filled;
  logic       entry_valid;
  logic       freeze;
  logic       entry_pop;
  logic       buffer_clk;

  assign accept = tri_valid & tri_ready;
  assign tri_ready = ~reserved[2];
  assign entry_valid = filled != 3'd0;
  assign entry_pop = entry_valid & ~freeze;

  dmm_icg u_buffer_gate (
    .clk(clk),
    .enable(rst | accept | arrive_1 | arrive_2 | entry_pop),
    .test_enable(test_mode),
    .gated_clk(buffer_clk)
  );

  always_ff @(posedge buffer_clk) begin
    if (rst) begin
      arrive_1 <= 1'b0;
      arrive_2 <= 1'b0;
      index_pointer <= 2'd0;
      data_pointer <= 2'd0;
      read_pointer <= 2'd0;
      reserved <= 3'd0;
      filled <= 3'd0;
    end else begin
      arrive_1 <= accept;
      arrive_2 <= arrive_1;
      index_pointer <= index_pointer + 2'(accept);
      data_pointer <= data_pointer + 2'(arrive_2);
      read_pointer <= read_pointer + 2'(entry_pop);
      reserved <= reserved + 3'(accept) - 3'(entry_pop);
      filled <= filled + 3'(arrive_2) - 3'(entry_pop);
    end
  end

  // edge vectors in sign and magnitude from Q = 2G + X
  logic [2:0][21:0] origin_point;
  logic [2:0][21:0] first_point;
  logic [2:0][21:0] second_point;
  logic [2:0][22:0] first_forward;
  logic [2:0][22:0] second_forward;
  logic [2:0]       first_sign;
  logic [2:0]       second_sign;
  logic [2:0][21:0] first_magnitude;
  logic [2:0][21:0] second_magnitude;

  always_comb begin
    for (int axis = 0; axis < 3; axis++) begin
      origin_point[axis] = {position_a[21 * axis +: 21], position_a[63 + axis]};
      first_point[axis] = {position_b[21 * axis +: 21], position_b[63 + axis]};
      second_point[axis] = {position_c[21 * axis +: 21], position_c[63 + axis]};
      first_forward[axis] = {1'b0, first_point[axis]} - {1'b0, origin_point[axis]};
      second_forward[axis] = {1'b0, second_point[axis]} - {1'b0, origin_point[axis]};
      first_sign[axis] = first_forward[axis][22];
      second_sign[axis] = second_forward[axis][22];
      first_magnitude[axis] = first_sign[axis] ? origin_point[axis] - first_point[axis] : first_forward[axis][21:0];
      second_magnitude[axis] = second_sign[axis] ? origin_point[axis] - second_point[axis] : second_forward[axis][21:0];
    end
  end

  // buffer entries: indices written at the handover, edge vectors when the read data arrives
  logic [20:0]      entry_index [4];
  logic [2:0]       entry_first_sign [4];
  logic [2:0]       entry_second_sign [4];
  logic [2:0][21:0] entry_first_magnitude [4];
  logic [2:0][21:0] entry_second_magnitude [4];

  for (genvar entry = 0; entry < 4; entry++) begin : g_entry
    logic [20:0]      index;
    logic [2:0]       first_sign_held;
    logic [2:0]       second_sign_held;
    logic [2:0][21:0] first_magnitude_held;
    logic [2:0][21:0] second_magnitude_held;
    logic             index_clk;
    logic             data_clk;

    dmm_icg u_index_gate (
      .clk(clk),
      .enable(rst | (accept & (index_pointer == 2'(entry)))),
      .test_enable(test_mode),
      .gated_clk(index_clk)
    );

    always_ff @(posedge index_clk) begin
      index <= {tri_index2, tri_index1, tri_index0};
    end

    dmm_icg u_data_gate (
      .clk(clk),
      .enable(rst | (arrive_2 & (data_pointer == 2'(entry)))),
      .test_enable(test_mode),
      .gated_clk(data_clk)
    );

    always_ff @(posedge data_clk) begin
      first_sign_held <= first_sign;
      second_sign_held <= second_sign;
      first_magnitude_held <= first_magnitude;
      second_magnitude_held <= second_magnitude;
    end

    assign entry_index[entry] = index;
    assign entry_first_sign[entry] = first_sign_held;
    assign entry_second_sign[entry] = second_sign_held;
    assign entry_first_magnitude[entry] = first_magnitude_held;
    assign entry_second_magnitude[entry] = second_magnitude_held;
  end

  // pipeline control: every stage holds while the output waits
  logic round_valid;
  logic product_valid;
  logic convert_valid;
  logic valid_clk;

  assign freeze = update_valid & ~update_ready;
  assign empty = (reserved == 3'd0) & ~round_valid & ~product_valid & ~convert_valid & ~update_valid;

  dmm_icg u_valid_gate (
    .clk(clk),
    .enable(rst | (~freeze & (entry_valid | round_valid | product_valid | convert_valid | update_valid))),
    .test_enable(test_mode),
    .gated_clk(valid_clk)
  );

  always_ff @(posedge valid_clk) begin
    if (rst) begin
      round_valid <= 1'b0;
      product_valid <= 1'b0;
      convert_valid <= 1'b0;
      update_valid <= 1'b0;
    end else begin
      round_valid <= entry_valid;
      product_valid <= round_valid;
      convert_valid <= product_valid;
      update_valid <= convert_valid;
    end
  end

  // block rounding to 12 significant bits: k = max(0, L - 12), m = floor((|c| + 2^(k-1)) / 2^k)
  function automatic logic [3:0] block_shift(input logic [2:0][21:0] magnitude);
    logic [21:0] combined;
    combined = magnitude[0] | magnitude[1] | magnitude[2];
    block_shift = 4'd0;
    for (int position = 12; position < 22; position++) begin
      if (combined[position]) begin
        block_shift = 4'(position - 11);
      end
    end
  endfunction

  // (2|c| >> k) + 1 halved is the rounded value for every k, k = 0 included
  function automatic logic [12:0] round_component(input logic [21:0] magnitude, input logic [3:0] shift);
    logic [12:0] doubled;
    doubled = 13'({magnitude, 1'b0} >> shift);
    round_component = 13'(({1'b0, doubled} + 14'd1) >> 1);
  endfunction

  logic [2:0][21:0] head_first_magnitude;
  logic [2:0][21:0] head_second_magnitude;
  logic [3:0]       first_shift;
  logic [3:0]       second_shift;

  assign head_first_magnitude = entry_first_magnitude[read_pointer];
  assign head_second_magnitude = entry_second_magnitude[read_pointer];
  assign first_shift = block_shift(head_first_magnitude);
  assign second_shift = block_shift(head_second_magnitude);

  logic [2:0][12:0] round_first;
  logic [2:0][12:0] round_second;
  logic [2:0]       round_first_sign;
  logic [2:0]       round_second_sign;
  logic [4:0]       round_exponent;
  logic [20:0]      round_index;
  logic             round_clk;

  dmm_icg u_round_gate (
    .clk(clk),
    .enable(rst | entry_pop),
    .test_enable(test_mode),
    .gated_clk(round_clk)
  );

  always_ff @(posedge round_clk) begin
    for (int axis = 0; axis < 3; axis++) begin
      round_first[axis] <= round_component(head_first_magnitude[axis], first_shift);
      round_second[axis] <= round_component(head_second_magnitude[axis], second_shift);
    end
    round_first_sign <= entry_first_sign[read_pointer];
    round_second_sign <= entry_second_sign[read_pointer];
    round_exponent <= 5'(first_shift) + 5'(second_shift);
    round_index <= entry_index[read_pointer];
  end

  // cross product, first stage: the six products of magnitudes, at most 2^24 each;
  // component c is m1[c+1] x m2[c+2] - m1[c+2] x m2[c+1], term 0 minus term 1
  logic [2:0][1:0][24:0] product;
  logic [2:0][1:0]       product_negate;
  logic [4:0]            product_exponent;
  logic [20:0]           product_index;
  logic                  product_clk;

  dmm_icg u_product_gate (
    .clk(clk),
    .enable(rst | (~freeze & round_valid)),
    .test_enable(test_mode),
    .gated_clk(product_clk)
  );

  always_ff @(posedge product_clk) begin
    for (int component = 0; component < 3; component++) begin
      product[component][0] <= round_first[(component + 1) % 3] * round_second[(component + 2) % 3];
      product[component][1] <= round_first[(component + 2) % 3] * round_second[(component + 1) % 3];
      product_negate[component][0] <= round_first_sign[(component + 1) % 3] ^ round_second_sign[(component + 2) % 3];
      product_negate[component][1] <= ~(round_first_sign[(component + 2) % 3] ^ round_second_sign[(component + 1) % 3]);
    end
    product_exponent <= round_exponent;
    product_index <= round_index;
  end

  // cross product, second stage: a negated product enters inverted, with one added for each
  logic [2:0][1:0][26:0] term;
  logic [2:0][26:0]      normal;
  logic                  narrow;

  always_comb begin
    for (int component = 0; component < 3; component++) begin
      for (int index = 0; index < 2; index++) begin
        term[component][index] = {2'd0, product[component][index]} ^ {27{product_negate[component][index]}};
      end
      normal[component] = term[component][0] + term[component][1]
                          + {25'd0, product_negate[component][0] & product_negate[component][1],
                             product_negate[component][0] ^ product_negate[component][1]};
    end
  end

  // conversion to the accumulator addend: one place right when a component needs 27 bits
  assign narrow = (normal[0][26] == normal[0][25]) & (normal[1][26] == normal[1][25]) & (normal[2][26] == normal[2][25]);

  logic [2:0][25:0] convert_mantissa;
  logic [5:0]       convert_exponent;
  logic [20:0]      convert_index;
  logic             convert_clk;

  dmm_icg u_convert_gate (
    .clk(clk),
    .enable(rst | (~freeze & product_valid)),
    .test_enable(test_mode),
    .gated_clk(convert_clk)
  );

  always_ff @(posedge convert_clk) begin
    for (int component = 0; component < 3; component++) begin
      convert_mantissa[component] <= narrow ? normal[component][25:0] : normal[component][26:1];
    end
    convert_exponent <= {1'b0, product_exponent} + {5'd0, ~narrow};
    convert_index <= product_index;
  end

  // left normalization: shift by z = max(0, min(K, 25 - B)), B the bit length of the largest magnitude,
  // so that a degenerate triangle's tiny addend does not carry a large exponent into the vertex sum
  logic [2:0][25:0] addend_magnitude;
  logic [25:0]      magnitude_any;
  logic [4:0]       length;
  logic [5:0]       headroom;
  logic [5:0]       left_shift;

  always_comb begin
    for (int component = 0; component < 3; component++) begin
      addend_magnitude[component] = convert_mantissa[component][25] ? 26'(-convert_mantissa[component]) : convert_mantissa[component];
    end
    magnitude_any = addend_magnitude[0] | addend_magnitude[1] | addend_magnitude[2];
    length = 5'd0;
    for (int bit_index = 0; bit_index < 26; bit_index++) begin
      if (magnitude_any[bit_index]) begin
        length = 5'(bit_index + 1);
      end
    end
    headroom = (length >= 5'd25) ? 6'd0 : 6'd25 - {1'b0, length};
    left_shift = (convert_exponent < headroom) ? convert_exponent : headroom;
  end

  logic update_clk;

  dmm_icg u_update_gate (
    .clk(clk),
    .enable(rst | (~freeze & convert_valid)),
    .test_enable(test_mode),
    .gated_clk(update_clk)
  );

  // a zero addend has length 0, so it shifts by its whole exponent and leaves with exponent 0
  always_ff @(posedge update_clk) begin
    update_mantissa_x <= convert_mantissa[0] << left_shift;
    update_mantissa_y <= convert_mantissa[1] << left_shift;
    update_mantissa_z <= convert_mantissa[2] << left_shift;
    update_exponent <= convert_exponent - left_shift;
    update_index0 <= convert_index[6:0];
    update_index1 <= convert_index[13:7];
    update_index2 <= convert_index[20:14];
  end

endmodule
