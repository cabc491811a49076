`timescale 1ns/1ps

module dmm_accum_paths_tb;
  import dmm_pkg::*;

  real period_ns = 1.111;

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic test_mode = 1'b0;
  logic pass_start = 1'b0;

  always #(period_ns / 2.0) clk = ~clk;

  // triangle source
  typedef struct packed {
    logic [2:0][6:0]          index;
    logic [2:0][ACC_MANT-1:0] mantissa;
    logic [ACC_EXP-1:0]       exponent;
    logic [3:0]               gap;
  } triangle_t;

  logic                     update_valid = 1'b0;
  logic                     update_ready;
  triangle_t                offered;
  logic                     empty;
  logic                     count_saturated;
  logic [MAX_VERTICES-1:0]  touched;

  // accumulator macros, read by the bench after each pass
  logic                              bench_reads = 1'b0;
  logic [ACC_BANKS-1:0][4:0]         bench_read_address;
  logic [ACC_BANKS-1:0]              acc_read_enable;
  logic [ACC_BANKS-1:0][4:0]         acc_read_address;
  logic [ACC_BANKS-1:0][45:0]        read_data_lo;
  logic [ACC_BANKS-1:0][45:0]        read_data_hi;
  logic [ACC_BANKS-1:0]              write_enable;
  logic [ACC_BANKS-1:0][4:0]         write_address;
  logic [ACC_BANKS-1:0][ACC_WORD-1:0] write_data;

  dmm_accum dut (
    .clk(clk),
    .rst(rst),
    .test_mode(test_mode),
    .pass_start(pass_start),
    .update_valid(update_valid),
    .update_ready(update_ready),
    .update_index0(offered.index[0]),
    .update_index1(offered.index[1]),
    .update_index2(offered.index[2]),
    .update_mantissa_x(offered.mantissa[0]),
    .update_mantissa_y(offered.mantissa[1]),
    .update_mantissa_z(offered.mantissa[2]),
    .update_exponent(offered.exponent),
    .empty(empty),
    .count_saturated(count_saturated),
    .touched(touched),
    .bank_read_enable(acc_read_enable),
    .bank_read_address(acc_read_address),
    .bank_read_data_lo(read_data_lo),
    .bank_read_data_hi(read_data_hi),
    .bank_write_enable(write_enable),
    .bank_write_address(write_address),
    .bank_write_data(write_data)
  );

  for (genvar b = 0; b < ACC_BANKS; b++) begin : g_memory
    logic       read_enable;
    logic [4:0] read_address;

    assign read_enable = bench_reads ? 1'b1 : acc_read_enable[b];
    assign read_address = bench_reads ? bench_read_address[b] : acc_read_address[b];

    dmm_rf_32x46 u_lo (
      .clk(clk),
      .read_enable(read_enable),
      .read_address(read_address),
      .read_data(read_data_lo[b]),
      .write_enable(write_enable[b]),
      .write_address(write_address[b]),
      .write_data(write_data[b][45:0])
    );

    dmm_rf_32x46 u_hi (
      .clk(clk),
      .read_enable(read_enable),
      .read_address(read_address),
      .read_data(read_data_hi[b]),
      .write_enable(write_enable[b]),
      .write_address(write_address[b]),
      .write_data(write_data[b][91:46])
    );
  end

  // random numbers (xorshift), the same in every simulator
  logic [31:0] seed = 32'h1234_5678;

  function automatic int unsigned random_word();
    seed = seed ^ (seed << 13);
    seed = seed ^ (seed >> 17);
    seed = seed ^ (seed << 5);
    return seed;
  endfunction

  function automatic int random_below(input int limit);
    return int'(random_word() % limit);
  endfunction

  int errors = 0;

  task automatic fail(input string text);
    errors++;
    if (errors <= 20) begin
      $display("mismatch: %s", text);
    end
  endtask

  // The reference adds by the rule of the specification, one update at a time. The sum of a
  // vertex depends on the order of its adds. The design keeps every update of a vertex in one
  // bank queue in arrival order, with the ports of a triangle in order 0, 1, 2, so the reference
  // adds them in the order in which triangles are taken, and within a triangle in port order.
  longint ref_mantissa [MAX_VERTICES][3];
  int     ref_exponent [MAX_VERTICES];
  int     ref_count [MAX_VERTICES];
  bit     ref_touched [MAX_VERTICES];
  bit     ref_saturated;

  function automatic void reference_clear();
    for (int v = 0; v < MAX_VERTICES; v++) begin
      for (int c = 0; c < 3; c++) begin
        ref_mantissa[v][c] = 0;
      end
      ref_exponent[v] = 0;
      ref_count[v] = 0;
      ref_touched[v] = 1'b0;
    end
    ref_saturated = 1'b0;
  endfunction

  function automatic void reference_add(input int v, input triangle_t t);
    longint addend [3];
    longint sum [3];
    int     exponent;
    bit     overflow;
    for (int c = 0; c < 3; c++) begin
      addend[c] = longint'($signed(t.mantissa[c]));
    end
    if (int'(t.exponent) >= ref_exponent[v]) begin
      exponent = int'(t.exponent);
      for (int c = 0; c < 3; c++) begin
        sum[c] = addend[c] + (ref_mantissa[v][c] >>> (exponent - ref_exponent[v]));
      end
    end else begin
      exponent = ref_exponent[v];
      for (int c = 0; c < 3; c++) begin
        sum[c] = (addend[c] >>> (exponent - int'(t.exponent))) + ref_mantissa[v][c];
      end
    end
    overflow = 1'b0;
    for (int c = 0; c < 3; c++) begin
      if (sum[c] > 64'sd33554431 || sum[c] < -64'sd33554432) begin
        overflow = 1'b1;
      end
    end
    if (overflow) begin
      for (int c = 0; c < 3; c++) begin
        sum[c] = sum[c] >>> 1;
      end
      exponent++;
    end
    for (int c = 0; c < 3; c++) begin
      ref_mantissa[v][c] = sum[c];
    end
    ref_exponent[v] = exponent;
    if (ref_count[v] == 255) begin
      ref_saturated = 1'b1;
    end else begin
      ref_count[v]++;
    end
    ref_touched[v] = 1'b1;
  endfunction

  function automatic logic [ACC_WORD-1:0] reference_word(input int v);
    logic [ACC_WORD-1:0] word;
    for (int c = 0; c < 3; c++) begin
      word[c * ACC_MANT +: ACC_MANT] = ACC_MANT'(ref_mantissa[v][c]);
    end
    word[3 * ACC_MANT +: ACC_EXP] = ACC_EXP'(ref_exponent[v]);
    word[3 * ACC_MANT + ACC_EXP +: ACC_COUNT] = ACC_COUNT'(ref_count[v]);
    return word;
  endfunction

  // Model of the queues and slots seen from the ports: an update enters its bank queue when its
  // triangle is taken and leaves when the bank reads it; a slot is free when all three have left.
  int queue_vertex [ACC_BANKS][$];
  int queue_triangle [ACC_BANKS][$];
  int remaining [int];
  int slots_busy = 0;
  int triangle_number = 0;
  int drain = 0;

  function automatic void model_clear();
    for (int b = 0; b < ACC_BANKS; b++) begin
      queue_vertex[b].delete();
      queue_triangle[b].delete();
    end
    remaining.delete();
    slots_busy = 0;
    drain = 0;
  endfunction

  function automatic bit expected_ready();
    int need [ACC_BANKS];
    int room;
    if (slots_busy >= 8) begin
      return 1'b0;
    end
    if (!update_valid) begin
      return 1'b1;
    end
    for (int b = 0; b < ACC_BANKS; b++) begin
      need[b] = 0;
    end
    for (int p = 0; p < 3; p++) begin
      need[acc_bank(offered.index[p])]++;
    end
    for (int b = 0; b < ACC_BANKS; b++) begin
      room = 8 - queue_vertex[b].size() + ((queue_vertex[b].size() > 0) ? 1 : 0);
      if (need[b] > room) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // monitor: checks against the model at each edge, then advances it
  triangle_t stream [$];
  bit        fired = 1'b0;
  bit        checking = 1'b0;
  int        stalls = 0;
  int        accepted = 0;
  int        first_accept = 0;
  int        last_accept = 0;
  int        cycle = 0;
  int        watch_bank = 0;
  int        write_run = 0;
  int        longest_write_run = 0;

  always @(posedge clk) begin
    cycle++;
    fired = update_valid && update_ready;
    if (checking) begin
      if (update_ready !== expected_ready()) begin
        fail($sformatf("cycle %0d: update_ready %b, expected %b", cycle, update_ready, expected_ready()));
      end
      for (int b = 0; b < ACC_BANKS; b++) begin
        if (acc_read_enable[b] !== (queue_vertex[b].size() > 0)) begin
          fail($sformatf("cycle %0d: bank %0d read enable %b with %0d queued", cycle, b, acc_read_enable[b], queue_vertex[b].size()));
        end else if (acc_read_enable[b] && acc_read_address[b] !== acc_word(7'(queue_vertex[b][0]))) begin
          fail($sformatf("cycle %0d: bank %0d reads word %0d, expected vertex %0d", cycle, b, acc_read_address[b], queue_vertex[b][0]));
        end
      end
      if (empty !== (slots_busy == 0 && drain == 0)) begin
        fail($sformatf("cycle %0d: empty %b, %0d slots busy, drain %0d", cycle, empty, slots_busy, drain));
      end
    end
    if (update_valid && !update_ready) begin
      stalls++;
    end
    if (write_enable[watch_bank]) begin
      write_run++;
      if (write_run > longest_write_run) begin
        longest_write_run = write_run;
      end
    end else begin
      write_run = 0;
    end

    // dequeues first: an update taken at this edge cannot leave its queue at the same edge
    drain = (drain > 0) ? drain - 1 : 0;
    for (int b = 0; b < ACC_BANKS; b++) begin
      if (queue_vertex[b].size() > 0) begin
        int t;
        t = queue_triangle[b].pop_front();
        void'(queue_vertex[b].pop_front());
        remaining[t]--;
        if (remaining[t] == 0) begin
          remaining.delete(t);
          slots_busy--;
        end
        drain = 2;
      end
    end
    if (fired) begin
      for (int p = 0; p < 3; p++) begin
        queue_vertex[acc_bank(offered.index[p])].push_back(int'(offered.index[p]));
        queue_triangle[acc_bank(offered.index[p])].push_back(triangle_number);
        reference_add(int'(offered.index[p]), offered);
      end
      remaining[triangle_number] = 3;
      triangle_number++;
      slots_busy++;
      if (accepted == 0) begin
        first_accept = cycle;
      end
      last_accept = cycle;
      accepted++;
    end
  end

  // driver: holds a triangle until it is taken, then waits its gap
  int gap_left = 0;
  bit driving = 1'b0;

  always @(negedge clk) begin
    if (rst) begin
      update_valid <= 1'b0;
    end else if (!update_valid || fired) begin
      update_valid <= 1'b0;
      offered <= 'x;
      if (driving && stream.size() > 0) begin
        if (gap_left < int'(stream[0].gap)) begin
          gap_left++;
        end else begin
          gap_left = 0;
          offered <= stream.pop_front();
          update_valid <= 1'b1;
        end
      end
    end
    fired = 1'b0;
  end

  // stimulus helpers
  function automatic logic [6:0] vertex_in_bank(input int bank);
    logic [6:0] v;
    v = 7'(random_below(MAX_VERTICES));
    while (acc_bank(v) != 2'(bank)) begin
      v = 7'(random_below(MAX_VERTICES));
    end
    return v;
  endfunction

  function automatic logic [ACC_MANT-1:0] random_mantissa(input int kind);
    case (kind)
      0: return ACC_MANT'(random_word());
      1: return ACC_MANT'(random_word() & 32'h0000_0fff);
      2: return 26'h1ff_ffff - ACC_MANT'(random_below(4));
      default: begin
        case (random_below(6))
          0: return 26'h200_0000;
          1: return 26'h1ff_ffff;
          2: return 26'h000_0000;
          3: return 26'h3ff_ffff;
          4: return ACC_MANT'(random_word() & 32'h0000_00ff);
          default: return ACC_MANT'(random_word());
        endcase
      end
    endcase
  endfunction

  function automatic int random_gap(input int busy_percent);
    if (random_below(100) < busy_percent) begin
      return 0;
    end
    return 1 + random_below(3);
  endfunction

  // every random draw is a statement of its own, so that all simulators send the same stream
  function automatic triangle_t make_triangle(
    input int i0,
    input int i1,
    input int i2,
    input int kind,
    input int exponent_low,
    input int exponent_span,
    input int busy_percent
  );
    triangle_t t;
    t.index[0] = 7'(i0);
    t.index[1] = 7'(i1);
    t.index[2] = 7'(i2);
    for (int c = 0; c < 3; c++) begin
      t.mantissa[c] = random_mantissa(kind);
    end
    t.exponent = ACC_EXP'(exponent_low + random_below(exponent_span));
    t.gap = 4'(random_gap(busy_percent));
    return t;
  endfunction

  // one pass: clear, send the stream, drain, read every word back and compare
  task automatic run_pass(input string name, input bit expect_saturated);
    int start;
    reference_clear();
    stalls = 0;
    accepted = 0;
    start = cycle;
    pass_start = 1'b1;
    driving = 1'b1;
    checking = 1'b1;
    @(negedge clk);
    pass_start = 1'b0;
    while ((stream.size() > 0 || update_valid || !empty) && cycle - start < 20000) begin
      @(negedge clk);
    end
    driving = 1'b0;
    checking = 1'b0;
    if (cycle - start >= 20000) begin
      fail($sformatf("%s: pass did not drain", name));
    end
    if (count_saturated !== ref_saturated) begin
      fail($sformatf("%s: count_saturated %b, expected %b", name, count_saturated, ref_saturated));
    end
    if (ref_saturated !== expect_saturated) begin
      fail($sformatf("%s: stream was meant to saturate %b", name, expect_saturated));
    end
    check_words(name);
    $display("%s: %0d triangles in %0d cycles, %0d stall cycles", name, accepted, last_accept - first_accept + 1, stalls);
  endtask

  task automatic check_words(input string name);
    logic [ACC_WORD-1:0] word;
    bench_reads = 1'b1;
    for (int w = 0; w < 32; w++) begin
      for (int b = 0; b < ACC_BANKS; b++) begin
        bench_read_address[b] = 5'(w);
      end
      @(negedge clk);
      for (int v = 0; v < MAX_VERTICES; v++) begin
        if (acc_word(7'(v)) == 5'(w)) begin
          word = {read_data_hi[acc_bank(7'(v))], read_data_lo[acc_bank(7'(v))]};
          if (touched[v] !== ref_touched[v]) begin
            fail($sformatf("%s: vertex %0d touched %b, expected %b", name, v, touched[v], ref_touched[v]));
          end else if (ref_touched[v] && word !== reference_word(v)) begin
            fail($sformatf("%s: vertex %0d word %h, expected %h", name, v, word, reference_word(v)));
          end
        end
      end
    end
    bench_reads = 1'b0;
  endtask

  // tests
  task automatic test_random();
    int a;
    int b;
    int c;
    for (int v = 0; v < MAX_VERTICES; v += 3) begin
      stream.push_back(make_triangle(v, (v + 1) % MAX_VERTICES, (v + 2) % MAX_VERTICES, 0, 0, 24, 100));
    end
    for (int n = 0; n < 400; n++) begin
      a = random_below(MAX_VERTICES);
      b = random_below(MAX_VERTICES);
      c = random_below(MAX_VERTICES);
      stream.push_back(make_triangle(a, b, c, 0, 0, 24, 80));
    end
    run_pass("random", 1'b0);
  endtask

  task automatic test_one_vertex();
    int centre;
    int bank;
    int a;
    int b;
    centre = random_below(MAX_VERTICES);
    bank = int'(acc_bank(7'(centre)));
    for (int n = 0; n < 200; n++) begin
      a = int'(vertex_in_bank((bank + 1) % 4));
      b = int'(vertex_in_bank((bank + 2) % 4));
      stream.push_back(make_triangle(centre, a, b, 0, 0, 24, 100));
    end
    watch_bank = bank;
    longest_write_run = 0;
    run_pass("one vertex", 1'b0);
    if (stalls != 0 || last_accept - first_accept + 1 != 200) begin
      fail($sformatf("one vertex: %0d stall cycles, 200 triangles in %0d cycles", stalls, last_accept - first_accept + 1));
    end
    if (longest_write_run < 200) begin
      fail($sformatf("one vertex: longest run of writes %0d, expected 200", longest_write_run));
    end
  endtask

  task automatic test_two_apart();
    int first;
    int second;
    int bank;
    int a;
    int b;
    first = random_below(MAX_VERTICES);
    bank = int'(acc_bank(7'(first)));
    second = int'(vertex_in_bank(bank));
    while (second == first) begin
      second = int'(vertex_in_bank(bank));
    end
    for (int n = 0; n < 300; n++) begin
      a = int'(vertex_in_bank((bank + 1) % 4));
      b = int'(vertex_in_bank((bank + 3) % 4));
      stream.push_back(make_triangle((n % 2 == 1) ? second : first, a, b, 0, 0, 24, 60));
    end
    run_pass("two apart", 1'b0);
  endtask

  task automatic test_one_bank();
    int a;
    int b;
    int c;
    int shape;
    for (int n = 0; n < 150; n++) begin
      a = int'(vertex_in_bank(0));
      b = int'(vertex_in_bank(0));
      c = int'(vertex_in_bank(0));
      shape = random_below(4);
      case (shape)
        0: stream.push_back(make_triangle(a, a, a, 0, 0, 24, 100));
        1: stream.push_back(make_triangle(a, a, b, 0, 0, 24, 100));
        2: stream.push_back(make_triangle(a, b, a, 0, 0, 24, 100));
        default: stream.push_back(make_triangle(a, b, c, 0, 0, 24, 100));
      endcase
    end
    run_pass("one bank", 1'b0);
    if (last_accept - first_accept + 1 > 3 * 150 + 8) begin
      fail($sformatf("one bank: 150 triangles took %0d cycles", last_accept - first_accept + 1));
    end
  endtask

  task automatic test_strip();
    int a;
    int b;
    int c;
    int d;
    for (int r = 0; r < 16; r++) begin
      for (int j = 0; j < 8; j++) begin
        a = r * 8 + j;
        b = r * 8 + (j + 1) % 8;
        c = ((r + 1) % 16) * 8 + j;
        d = ((r + 1) % 16) * 8 + (j + 1) % 8;
        stream.push_back(make_triangle(a, b, c, 0, 0, 24, 100));
        stream.push_back(make_triangle(b, d, c, 0, 0, 24, 100));
      end
    end
    run_pass("torus strip", 1'b0);
    for (int j = 0; j < 8; j++) begin
      for (int r = 0; r < 16; r++) begin
        a = r * 8 + j;
        b = r * 8 + (j + 1) % 8;
        c = ((r + 1) % 16) * 8 + j;
        d = ((r + 1) % 16) * 8 + (j + 1) % 8;
        stream.push_back(make_triangle(a, b, c, 0, 0, 24, 100));
        stream.push_back(make_triangle(b, d, c, 0, 0, 24, 100));
      end
    end
    run_pass("torus ring", 1'b0);
    for (int r = 0; r < 7; r++) begin
      for (int j = 0; j < 15; j++) begin
        a = r * 16 + j;
        stream.push_back(make_triangle(a, a + 1, a + 16, 0, 0, 24, 100));
        stream.push_back(make_triangle(a + 1, a + 17, a + 16, 0, 0, 24, 100));
      end
    end
    run_pass("grid 16", 1'b0);
  endtask

  task automatic test_fan();
    int centre;
    int bank;
    int a;
    int b;
    centre = random_below(MAX_VERTICES);
    for (int n = 0; n < 256; n++) begin
      stream.push_back(make_triangle(centre, (centre + 1 + n % 127) % 128, (centre + 2 + n % 126) % 128, 2, 20, 2, 100));
    end

    // the centre last in its bank, so that the pass ends on a saturated count
    bank = int'(acc_bank(7'(centre)));
    for (int n = 0; n < 4; n++) begin
      a = int'(vertex_in_bank((bank + 1) % 4));
      b = int'(vertex_in_bank((bank + 2) % 4));
      stream.push_back(make_triangle(centre, a, b, 2, 20, 1, 100));
    end
    run_pass("fan", 1'b1);
  endtask

  task automatic test_fan_three();
    int centre;
    centre = random_below(MAX_VERTICES);
    for (int n = 0; n < 90; n++) begin
      stream.push_back(make_triangle(centre, centre, centre, 3, 0, 24, 90));
    end
    run_pass("fan 3x", 1'b1);
  endtask

  task automatic test_exponents();
    int a;
    int b;
    int c;
    for (int n = 0; n < 300; n++) begin
      a = random_below(16);
      b = random_below(16);
      c = random_below(16);
      stream.push_back(make_triangle(a, b, c, 3, 0, 41, 70));
    end
    run_pass("exponents", 1'b0);
  endtask

  // a pending renormalization followed at once by an addend far above the sum
  task automatic test_carry();
    int v;
    int w;
    int kind;
    for (int n = 0; n < 128; n++) begin
      v = (n * 37) % MAX_VERTICES;
      w = (v + 64) % MAX_VERTICES;
      stream.push_back(make_triangle(v, v, v, 2, 5, 1, 100));
      stream.push_back(make_triangle(v, w, (v + 1) % MAX_VERTICES, 3, 30, 8, 100));
    end
    run_pass("carry far", 1'b0);
    for (int n = 0; n < 300; n++) begin
      v = random_below(8);
      w = random_below(8);
      kind = 2 + random_below(2);
      stream.push_back(make_triangle(v, v, w, kind, 0, 41, 85));
    end
    run_pass("carry mixed", 1'b0);
  endtask

  task automatic test_reset();
    int a;
    int b;
    int c;
    for (int n = 0; n < 200; n++) begin
      a = random_below(MAX_VERTICES);
      b = random_below(MAX_VERTICES);
      c = random_below(MAX_VERTICES);
      stream.push_back(make_triangle(a, b, c, 0, 0, 24, 100));
    end
    // traffic on top of the last pass, whose saturation flag and touched words are still set
    if (count_saturated !== 1'b1) begin
      fail("reset test: count_saturated not set before the reset");
    end
    driving = 1'b1;
    repeat (60) @(negedge clk);

    // one cycle of reset in mid-traffic, then a pass from the first cycle after it
    rst = 1'b1;
    driving = 1'b0;
    stream.delete();
    #(period_ns / 4.0);
    if (update_ready !== 1'b0) begin
      fail("update_ready high in reset");
    end
    @(negedge clk);
    rst = 1'b0;
    model_clear();
    if (empty !== 1'b1 || touched !== '0 || count_saturated !== 1'b0) begin
      fail($sformatf("after reset: empty %b, count_saturated %b, touched %h", empty, count_saturated, touched));
    end
    test_random();
  endtask

  // watchdog
  initial begin
    #(200000.0 * period_ns);
    $display("watchdog: bench did not finish");
    $display("BENCH FAIL");
    $finish;
  end

  initial begin
    if ($value$plusargs("period_ns=%f", period_ns)) begin
      $display("clock period %0.3f ns", period_ns);
    end
    // xorshift stays at zero from a zero seed
    if ($value$plusargs("seed=%d", seed) && seed != 0) begin
      $display("seed %0d", seed);
    end else begin
      seed = 32'h1234_5678;
    end
    bench_read_address = '0;
    offered = '0;
    @(negedge clk);
    rst = 1'b0;
    test_random();
    test_one_vertex();
    test_two_apart();
    test_one_bank();
    test_strip();
    test_fan();
    test_exponents();
    test_carry();
    test_fan_three();
    test_reset();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d mismatches", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
