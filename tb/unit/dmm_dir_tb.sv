`timescale 1ns/1ps

module dmm_dir_tb;

  import dmm_pkg::*;

  logic clk = 1'b0;
  logic rst;

  always #0.5555 clk = ~clk;

  // device under test
  logic pass_start;
  logic [7:0] pass_count;
  logic [2:0] pass_cluster;
  logic [MAX_VERTICES-1:0] touched;
  logic [ACC_BANKS-1:0] dir_read_enable;
  logic [ACC_BANKS-1:0][4:0] dir_read_address;
  logic [ACC_BANKS-1:0][45:0] read_data_lo;
  logic [ACC_BANKS-1:0][45:0] read_data_hi;
  logic [ACC_BANKS-1:0] dir_write_enable;
  logic [ACC_BANKS-1:0][4:0] dir_write_address;
  logic [ACC_BANKS-1:0][45:0] dir_write_data;
  logic record_valid;
  logic record_ready;
  logic [127:0] record_data;
  logic pass_end;

  dmm_dir dut (
    .clk(clk),
    .rst(rst),
    .test_mode(1'b0),
    .pass_start(pass_start),
    .pass_count(pass_count),
    .pass_cluster(pass_cluster),
    .touched(touched),
    .bank_read_enable(dir_read_enable),
    .bank_read_address(dir_read_address),
    .bank_read_data_lo(read_data_lo),
    .bank_read_data_hi(read_data_hi),
    .bank_write_enable(dir_write_enable),
    .bank_write_address(dir_write_address),
    .bank_write_data(dir_write_data),
    .record_valid(record_valid),
    .record_ready(record_ready),
    .record_data(record_data),
    .pass_end(pass_end)
  );

  // accumulator macros, loaded by the bench between passes
  logic loading;
  logic [ACC_BANKS-1:0] load_enable;
  logic [4:0] load_address;
  logic [91:0] load_word;

  for (genvar bank = 0; bank < ACC_BANKS; bank++) begin : g_bank
    dmm_rf_32x46 u_lo (
      .clk(clk),
      .read_enable(dir_read_enable[bank]),
      .read_address(dir_read_address[bank]),
      .read_data(read_data_lo[bank]),
      .write_enable(loading ? load_enable[bank] : dir_write_enable[bank]),
      .write_address(loading ? load_address : dir_write_address[bank]),
      .write_data(loading ? load_word[45:0] : dir_write_data[bank])
    );

    dmm_rf_32x46 u_hi (
      .clk(clk),
      .read_enable(dir_read_enable[bank]),
      .read_address(dir_read_address[bank]),
      .read_data(read_data_hi[bank]),
      .write_enable(loading ? load_enable[bank] : dir_write_enable[bank]),
      .write_address(loading ? load_address : dir_write_address[bank]),
      .write_data(loading ? load_word[91:46] : dir_write_data[bank])
    );
  end

  int errors = 0;

  task automatic fail(input string text);
    errors++;
    if (errors <= 20) begin
      $display("ERROR %0t: %s", $time, text);
    end
  endtask

  // reference of normalization steps 1 to 7

  function automatic longint seed_of(input longint n);
    longint y;
    y = longint'($floor(65536.0 / $sqrt((real'(n) + 0.5) / 64.0) + 0.5));
    while ((2 * y - 1) * (2 * y - 1) * (2 * n + 1) > (64'sd1 <<< 41)) y--;
    while ((2 * y + 1) * (2 * y + 1) * (2 * n + 1) <= (64'sd1 <<< 41)) y++;
    return y;
  endfunction

  // value of a positive FP16 code in units of 2^-56
  function automatic longint fp16_value(input longint code);
    if (code < 1024) return code <<< 32;
    return (1024 + code % 1024) <<< (code / 1024 + 31);
  endfunction

  // nearest FP16 code to value / 2^56, ties to even, at most 1.0
  function automatic longint fp16_nearest(input longint value);
    longint low;
    longint high;
    longint middle;
    longint code;
    low = 0;
    high = 16'h3c01;
    while (low < high) begin
      middle = (low + high + 1) / 2;
      if (fp16_value(middle) <= value) low = middle;
      else high = middle - 1;
    end
    code = low;
    if (2 * value > fp16_value(code) + fp16_value(code + 1)) code++;
    else if (2 * value == fp16_value(code) + fp16_value(code + 1) && code % 2 == 1) code++;
    if (code > 16'h3c00) code = 16'h3c00;
    return code;
  endfunction

  function automatic void normalize(input longint mantissa [3], output logic [15:0] component [3], output logic zero);
    longint magnitude [3];
    longint largest;
    longint lead;
    longint cut [3];
    longint sum;
    longint scaled;
    longint shift;
    longint n;
    longint seed;
    longint q;
    longint inverse;
    longint code;
    largest = 0;
    for (int axis = 0; axis < 3; axis++) begin
      magnitude[axis] = mantissa[axis] < 0 ? -mantissa[axis] : mantissa[axis];
      if (magnitude[axis] > largest) largest = magnitude[axis];
    end
    zero = largest == 0;
    if (zero) begin
      for (int axis = 0; axis < 3; axis++) component[axis] = 16'h0000;
      return;
    end
    lead = 0;
    while ((64'sd2 <<< lead) <= largest) lead++;
    sum = 0;
    for (int axis = 0; axis < 3; axis++) begin
      cut[axis] = (magnitude[axis] <<< (25 - lead)) / 1024;
      sum += cut[axis] * cut[axis];
    end
    if (sum < (64'sd1 <<< 32)) begin
      scaled = sum;
      shift = 15;
    end else begin
      scaled = sum / 4;
      shift = 16;
    end
    n = scaled / (64'sd1 <<< 24);
    seed = seed_of(n);
    q = ((scaled / 16384) * seed * seed) / (64'sd1 <<< 32);
    inverse = (seed * (3 * 65536 - q)) / 131072;
    for (int axis = 0; axis < 3; axis++) begin
      // value cut x inverse / 2^(16 + shift), in units of 2^-56
      code = fp16_nearest((cut[axis] * inverse) <<< (40 - shift));
      if (code != 0 && mantissa[axis] < 0) code += 16'h8000;
      component[axis] = 16'(code);
    end
  endfunction

  // vectors
  longint vertex_mantissa [128][3];
  logic [7:0] vertex_count [128];

  function automatic longint random_mantissa(input int kind);
    longint value;
    case (kind)
      0: value = longint'($signed(26'($urandom)));
      1: value = longint'($urandom_range(0, 6)) - 3;
      2: value = $urandom_range(0, 1) ? 64'sd33554431 : -64'sd33554432;
      3: value = longint'($signed(26'($urandom))) >>> $urandom_range(0, 25);
      4: value = -longint'($urandom_range(1, 33554432));
      default: value = 0;
    endcase
    return value;
  endfunction

  task automatic make_vertex(input int index);
    int kind;
    int axis_kept;
    kind = $urandom_range(0, 9);
    vertex_count[index] = 8'($urandom);
    for (int axis = 0; axis < 3; axis++) begin
      vertex_mantissa[index][axis] = random_mantissa($urandom_range(0, 4));
    end
    case (kind)
      // axis-aligned
      0: begin
        axis_kept = $urandom_range(0, 2);
        for (int axis = 0; axis < 3; axis++) begin
          if (axis != axis_kept) vertex_mantissa[index][axis] = 0;
        end
      end
      // tiny
      1: for (int axis = 0; axis < 3; axis++) vertex_mantissa[index][axis] = random_mantissa(1);
      // huge
      2: for (int axis = 0; axis < 3; axis++) vertex_mantissa[index][axis] = random_mantissa(2);
      // negative
      3: for (int axis = 0; axis < 3; axis++) vertex_mantissa[index][axis] = random_mantissa(4);
      // zero
      4: for (int axis = 0; axis < 3; axis++) vertex_mantissa[index][axis] = 0;
      // one large component against tiny ones: subnormal results
      5: begin
        axis_kept = $urandom_range(0, 2);
        for (int axis = 0; axis < 3; axis++) begin
          vertex_mantissa[index][axis] = axis == axis_kept ? random_mantissa(2) : random_mantissa(1);
        end
      end
      // scaled random
      6: for (int axis = 0; axis < 3; axis++) vertex_mantissa[index][axis] = random_mantissa(3);
      default: ;
    endcase
  endtask

  function automatic logic [91:0] word_of(input int index);
    logic [91:0] word;
    word = {vertex_count[index], 6'($urandom), 26'(vertex_mantissa[index][2]), 26'(vertex_mantissa[index][1]), 26'(vertex_mantissa[index][0])};
    return word;
  endfunction

  function automatic int vertex_of(input int bank, input int word_address);
    logic [6:0] index;
    index[6:2] = 5'(word_address);
    index[1:0] = 2'(bank) ^ index[3:2] ^ index[5:4] ^ {1'b0, index[6]};
    return int'(index);
  endfunction

  // load the macros: touched vertices get their word, the others random words
  task automatic load(input int count, input int untouched_share);
    logic touch;
    loading <= 1'b1;
    for (int index = 0; index < 128; index++) begin
      make_vertex(index);
      touch = index < count && $urandom_range(0, 99) >= untouched_share;
      touched[index] <= touch;
      load_enable <= 4'b0001 << acc_bank(7'(index));
      load_address <= acc_word(7'(index));
      load_word <= touch ? word_of(index) : {$urandom, $urandom, $urandom};
      @(negedge clk);
    end
    load_enable <= 4'b0000;
    loading <= 1'b0;
    @(negedge clk);
  endtask

  // record and write-back checks
  int expected_index;
  int expected_count;
  logic [2:0] expected_cluster;
  int writes [128];
  int pass_end_seen;
  logic checking;

  function automatic logic [44:0] packed_of(input logic [15:0] component [3]);
    return {component[2][15], component[2][13:0], component[1][15], component[1][13:0], component[0][15], component[0][13:0]};
  endfunction

  always @(posedge clk) begin
    if (checking) begin
      if (record_valid && record_ready) begin
        logic [15:0] component [3];
        logic zero;
        longint mantissa [3];
        if (expected_index >= expected_count) begin
          fail($sformatf("record past the count: %h", record_data));
        end else begin
          for (int axis = 0; axis < 3; axis++) begin
            mantissa[axis] = touched[expected_index] ? vertex_mantissa[expected_index][axis] : 0;
          end
          normalize(mantissa, component, zero);
          if (record_data[127:126] != REC_DIR) fail($sformatf("vertex %0d: record type %0d", expected_index, record_data[127:126]));
          if (record_data[125:123] != expected_cluster) fail($sformatf("vertex %0d: cluster %0d", expected_index, record_data[125:123]));
          if (record_data[122:116] != 7'(expected_index)) fail($sformatf("vertex %0d: index %0d", expected_index, record_data[122:116]));
          if (record_data[115:108] != (touched[expected_index] ? vertex_count[expected_index] : 8'd0)) fail($sformatf("vertex %0d: count %0d", expected_index, record_data[115:108]));
          if (record_data[107] != zero) fail($sformatf("vertex %0d: zero flag %0d", expected_index, record_data[107]));
          if (record_data[106:48] != 59'd0) fail($sformatf("vertex %0d: reserved bits set", expected_index));
          for (int axis = 0; axis < 3; axis++) begin
            if (record_data[axis * 16 +: 16] != component[axis]) begin
              fail($sformatf("vertex %0d axis %0d: mantissas %0d %0d %0d, got %h, expected %h", expected_index, axis, mantissa[0], mantissa[1], mantissa[2], record_data[axis * 16 +: 16], component[axis]));
            end
          end
        end
        expected_index++;
      end
      for (int bank = 0; bank < ACC_BANKS; bank++) begin
        if (dir_write_enable[bank]) begin
          int index;
          logic [15:0] component [3];
          logic zero;
          longint mantissa [3];
          index = vertex_of(bank, int'(dir_write_address[bank]));
          for (int axis = 0; axis < 3; axis++) begin
            mantissa[axis] = touched[index] ? vertex_mantissa[index][axis] : 0;
          end
          normalize(mantissa, component, zero);
          writes[index]++;
          if (index >= expected_count) fail($sformatf("write to vertex %0d past the count", index));
          if (dir_write_data[bank] != {1'b1, packed_of(component)}) fail($sformatf("vertex %0d: written %h", index, dir_write_data[bank]));
        end
      end
      if (pass_end) begin
        pass_end_seen++;
        if (expected_index != expected_count) fail($sformatf("pass end after %0d of %0d records", expected_index, expected_count));
      end
    end
  end

  // sink
  int ready_share;

  always @(posedge clk) begin
    record_ready <= $urandom_range(0, 99) < ready_share;
  end

  task automatic run_pass(input int count, input int untouched_share, input int share, input int cycle_limit);
    int cycles;
    load(count, untouched_share);
    ready_share = share;
    expected_index = 0;
    expected_count = count;
    expected_cluster = 3'($urandom);
    pass_end_seen = 0;
    for (int index = 0; index < 128; index++) writes[index] = 0;
    checking <= 1'b1;
    pass_count <= 8'(count);
    pass_cluster <= expected_cluster;
    pass_start <= 1'b1;
    @(negedge clk);
    pass_start <= 1'b0;
    pass_count <= 8'($urandom);
    pass_cluster <= 3'($urandom);
    cycles = 1;
    while (pass_end_seen == 0 && cycles < 5000) begin
      @(negedge clk);
      cycles++;
    end
    repeat (20) @(negedge clk);
    checking <= 1'b0;
    if (pass_end_seen != 1) fail($sformatf("pass of %0d: %0d pass-end pulses", count, pass_end_seen));
    for (int index = 0; index < 128; index++) begin
      if (index < count && writes[index] != 1) fail($sformatf("vertex %0d written %0d times", index, writes[index]));
    end
    if (cycle_limit > 0 && cycles > cycle_limit) fail($sformatf("pass of %0d took %0d cycles, limit %0d", count, cycles, cycle_limit));
    $display("pass: %0d vertices, ready %0d%%, %0d cycles", count, share, cycles);
  endtask

  initial begin
    rst <= 1'b1;
    checking <= 1'b0;
    loading <= 1'b0;
    load_enable <= '0;
    pass_start <= 1'b0;
    pass_count <= '0;
    pass_cluster <= '0;
    touched = '0;
    ready_share = 100;
    repeat (5) @(negedge clk);
    rst <= 1'b0;
    @(negedge clk);

    // full rate with the sink always ready
    run_pass(128, 10, 100, 128 + 14);
    run_pass(1, 0, 100, 1 + 14);
    run_pass(128, 30, 60, 0);
    run_pass(77, 20, 20, 0);
    run_pass(128, 0, 90, 0);

    // reset in mid-pass, then a whole pass
    load(128, 0);
    pass_count <= 8'd128;
    pass_start <= 1'b1;
    @(negedge clk);
    pass_start <= 1'b0;
    repeat (40) @(negedge clk);
    rst <= 1'b1;
    repeat (2) @(negedge clk);
    rst <= 1'b0;
    @(negedge clk);
    if (record_valid) fail("record valid after reset");
    run_pass(128, 5, 70, 0);

    for (int pass = 0; pass < 150; pass++) begin
      run_pass($urandom_range(1, 128), $urandom_range(0, 50), $urandom_range(10, 100), 0);
    end

    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

  initial begin
    #2ms;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
