module dmm_wake_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import dmm_tb_pkg::*;

  // clocks
  real clk_period = 1.111;
  real clk_high = 0.555;
  real pclk_period = 10.0;
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period))
      clk_period = 1.111;
    clk_high = real'(int'(clk_period * 500.0 - 0.5)) / 1000.0;
    forever begin
      #(clk_period - clk_high) clk = 1'b1;
      #(clk_high) clk = 1'b0;
    end
  end

  // pclk starts at an odd phase so that its edges slide over the clk edges
  initial begin
    #3.3;
    forever #(pclk_period / 2.0) pclk = ~pclk;
  end

  // ports
  logic vtx_valid = 1'b0;
  logic vtx_ready;
  logic [127:0] vtx_data = '0;
  logic tri_valid = 1'b0;
  logic tri_ready;
  logic [63:0] tri_data = '0;
  logic res_valid;
  logic res_ready = 1'b0;
  logic [127:0] res_data;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic [15:0] scan_out;

  foulard_dmm dut (
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .presetn(presetn),
    .vtx_valid(vtx_valid),
    .vtx_ready(vtx_ready),
    .vtx_data(vtx_data),
    .tri_valid(tri_valid),
    .tri_ready(tri_ready),
    .tri_data(tri_data),
    .res_valid(res_valid),
    .res_ready(res_ready),
    .res_data(res_data),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(16'h0000),
    .scan_out(scan_out)
  );

  longint cycle = 0;

  always @(posedge clk)
    cycle = cycle + 1;

  // failures
  int error_count = 0;
  string test_name = "idle_start";

  function automatic void fail(string text);
    error_count++;
    if (error_count <= 100)
      $display("[%0.3f ns] error: %s", $realtime, text);
  endfunction

  function automatic void note(string text);
    $display("[%0.3f ns] %s", $realtime, text);
  endfunction

  // case set, as the generator writes it
  logic [127:0] vtx_mem [VTX_DEPTH];
  logic [63:0] tri_mem [TRI_DEPTH];
  logic [127:0] exp_mem [EXP_DEPTH];
  logic [31:0] idx_mem [IDX_DEPTH];

  string set_name = "";
  int set_clusters = 0;
  int set_vtx_beats = 0;
  int set_tri_beats = 0;
  int set_errors_expected = 0;
  int v_start [MAX_STREAM_CLUSTERS];
  int v_beats [MAX_STREAM_CLUSTERS];
  int v_count [MAX_STREAM_CLUSTERS];
  int t_start [MAX_STREAM_CLUSTERS];
  int t_beats [MAX_STREAM_CLUSTERS];
  int o_exp_start [MAX_STREAM_CLUSTERS];
  int o_exp_count [MAX_STREAM_CLUSTERS];

  // every set used here pairs vertex cluster k with triangle cluster k and drops none
  task automatic load_set(string name);
    int vertex_clusters;
    int triangle_clusters;
    int base;
    set_name = name;
    $readmemh({"tests/cases/", name, "/vtx.hex"}, vtx_mem);
    $readmemh({"tests/cases/", name, "/tri.hex"}, tri_mem);
    $readmemh({"tests/cases/", name, "/exp.hex"}, exp_mem);
    $readmemh({"tests/cases/", name, "/idx.hex"}, idx_mem);
    vertex_clusters = int'(idx_mem[0]);
    triangle_clusters = int'(idx_mem[1]);
    set_clusters = int'(idx_mem[2]);
    set_vtx_beats = int'(idx_mem[3]);
    set_tri_beats = int'(idx_mem[4]);
    set_errors_expected = int'(idx_mem[7]);
    if (set_clusters < 1 || set_clusters > MAX_STREAM_CLUSTERS || vertex_clusters != set_clusters
        || triangle_clusters != set_clusters || set_vtx_beats > VTX_DEPTH || set_tri_beats > TRI_DEPTH
        || int'(idx_mem[5]) > EXP_DEPTH)
      $fatal(1, "case set %s does not pair its clusters in order or does not fit the bench", name);
    base = 16;
    for (int i = 0; i < set_clusters; i++) begin
      v_start[i] = int'(idx_mem[base]);
      v_beats[i] = int'(idx_mem[base + 1]);
      v_count[i] = int'(idx_mem[base + 3]);
      base += 8;
    end
    for (int i = 0; i < set_clusters; i++) begin
      t_start[i] = int'(idx_mem[base]);
      t_beats[i] = int'(idx_mem[base + 1]);
      base += 4;
    end
    for (int i = 0; i < set_clusters; i++) begin
      if (int'(idx_mem[base]) != i || int'(idx_mem[base + 1]) != i || (idx_mem[base + 5] & FLAG_MASK_BODY) != 0)
        $fatal(1, "case set %s: result %0d is not cluster %0d of both streams with exact records", name, i, i);
      o_exp_start[i] = int'(idx_mem[base + 2]);
      o_exp_count[i] = int'(idx_mem[base + 3]);
      base += 8;
    end
    note($sformatf("case set %s: %0d clusters, ERRORS 0x%03h expected", name, set_clusters, set_errors_expected));
  endtask

  // cluster k of the sequence is cluster k mod the set's count, in loops over the set
  function automatic int vertex_start(int k);
    return (k / set_clusters) * set_vtx_beats + v_start[k % set_clusters];
  endfunction

  function automatic int triangle_start(int k);
    return (k / set_clusters) * set_tri_beats + t_start[k % set_clusters];
  endfunction

  // sources: each sends its beats in order up to its stop position, with no gap
  int vtx_position = 0;
  int vtx_stop = 0;
  bit vtx_restart = 1'b0;
  int tri_position = 0;
  int tri_stop = 0;
  bit tri_restart = 1'b0;
  longint vtx_first_taken = -1;
  longint tri_first_taken = -1;

  always @(posedge clk) begin
    if (vtx_valid && vtx_ready) begin
      if (vtx_first_taken < 0)
        vtx_first_taken = cycle;
      vtx_position++;
    end
    if (vtx_valid && !vtx_ready && !vtx_restart) begin
      vtx_valid <= 1'b1;
    end else if (vtx_position < vtx_stop) begin
      vtx_valid <= 1'b1;
      vtx_data <= vtx_mem[vtx_position % set_vtx_beats];
    end else begin
      vtx_valid <= 1'b0;
    end
    vtx_restart = 1'b0;
  end

  always @(posedge clk) begin
    if (tri_valid && tri_ready) begin
      if (tri_first_taken < 0)
        tri_first_taken = cycle;
      tri_position++;
    end
    if (tri_valid && !tri_ready && !tri_restart) begin
      tri_valid <= 1'b1;
    end else if (tri_position < tri_stop) begin
      tri_valid <= 1'b1;
      tri_data <= tri_mem[tri_position % set_tri_beats];
    end else begin
      tri_valid <= 1'b0;
    end
    tri_restart = 1'b0;
  end

  // result sink and scoreboard
  bit sink_open = 1'b0;
  int expected [$];
  int current_output = -1;
  int record_index = 0;
  int result_mismatches = 0;
  int results_begun = 0;
  int results_done = 0;
  int records_checked = 0;
  int record_mismatches = 0;
  bit res_valid_before = 1'b0;
  bit res_ready_before = 1'b0;
  logic [127:0] res_data_before = '0;

  function automatic void receive_record(logic [127:0] record);
    logic [127:0] model;
    if (current_output < 0) begin
      if (expected.size() == 0) begin
        fail($sformatf("record with no cluster sent: %s", record_text(record)));
        return;
      end
      current_output = expected.pop_front();
      record_index = 0;
      result_mismatches = 0;
      results_begun++;
    end
    model = exp_mem[o_exp_start[current_output] + record_index];
    records_checked++;
    if (record != model) begin
      record_mismatches++;
      result_mismatches++;
      if (result_mismatches <= 3)
        fail($sformatf("set %s result %0d record %0d (cycle %0d): model %s, block %s", set_name, current_output,
                       record_index, cycle, record_text(model), record_text(record)));
    end
    record_index++;
    if (record_index == o_exp_count[current_output] || record[127:126] == 2'd3) begin
      if (record_index != o_exp_count[current_output])
        fail($sformatf("set %s result %0d: end record after %0d records, model sends %0d", set_name,
                       current_output, record_index, o_exp_count[current_output]));
      results_done++;
      current_output = -1;
    end
  endfunction

  always @(posedge clk) begin
    if (rst_n && res_valid && res_ready)
      receive_record(res_data);
    if (rst_n && res_valid_before && !res_ready_before && (!res_valid || res_data != res_data_before))
      fail("res_valid or res_data changed while res_ready was low");
    res_valid_before = rst_n && res_valid;
    res_ready_before = res_ready;
    res_data_before = res_data;
    res_ready <= sink_open;
  end

  // a core reset loses every cluster in flight
  function automatic void forget_clusters();
    expected.delete();
    current_output = -1;
  endfunction

  // send clusters first .. first + count - 1 of the sequence on both streams
  task automatic send_clusters(input int first, input int count);
    @(negedge clk);
    for (int k = first; k < first + count; k++)
      expected.push_back(k % set_clusters);
    vtx_stop = vertex_start(first + count);
    tri_stop = triangle_start(first + count);
  endtask

  // the sources are idle; they go on from cluster first of the sequence
  task automatic restart_sources(input int first);
    @(negedge clk);
    vtx_position = vertex_start(first);
    tri_position = triangle_start(first);
    vtx_stop = vtx_position;
    tri_stop = tri_position;
  endtask

  task automatic wait_results(input int limit_cycles, input string what);
    longint start;
    start = cycle;
    while (expected.size() != 0 || current_output >= 0 || vtx_position < vtx_stop || tri_position < tri_stop) begin
      @(posedge clk);
      if (cycle - start > limit_cycles) begin
        fail($sformatf("%s: not drained after %0d cycles (vertex beat %0d of %0d, triangle beat %0d of %0d, %0d results waiting, result %0d at record %0d)",
                       what, limit_cycles, vtx_position, vtx_stop, tri_position, tri_stop, expected.size(),
                       current_output, record_index));
        forget_clusters();
        return;
      end
    end
    note($sformatf("%s: %0d results so far, all as the model", what, results_done));
  endtask

  // APB master
  bit apb_aborted = 1'b0;
  bit apb_watch = 1'b0;
  int core_accesses = 0;
  // The specification gives no figure for a core-register access. It takes
  // four wait states through the synchronizers; the bound allows two pclk
  // cycles more. After an APB reset the slave may hold apb_pready low for
  // five more cycles.
  localparam int CORE_WAIT_BOUND = 8;
  localparam int RESET_WAIT_BOUND = 5;

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output bit error, output int wait_states);
    apb_aborted = 1'b0;
    wait_states = 0;
    read_data = '0;
    error = 1'b0;
    if (address[11:2] != ADDR_ID[11:2] && address[11:2] != ADDR_STATUS[11:2])
      core_accesses++;
    @(posedge pclk);
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite <= write;
    apb_paddr <= address;
    apb_pwdata <= data;
    @(posedge pclk);
    apb_penable <= 1'b1;
    forever begin
      @(posedge pclk);
      if (apb_pready)
        break;
      wait_states++;
      if (wait_states > 200) begin
        apb_aborted = 1'b1;
        break;
      end
    end
    read_data = apb_prdata;
    error = apb_pslverr;
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
  endtask

  // one access that must end OKAY within its bound of wait states
  task automatic apb_checked(input bit write, input logic [11:0] address, input logic [31:0] data,
                             input int bound, input string what, output logic [31:0] read_data);
    bit error;
    int wait_states;
    apb_access(write, address, data, read_data, error, wait_states);
    if (apb_aborted)
      fail($sformatf("%s: %s of 0x%03h has no apb_pready after 200 wait states", what, write ? "write" : "read",
                     address));
    else if (error)
      fail($sformatf("%s: %s of 0x%03h ends with apb_pslverr", what, write ? "write" : "read", address));
    else if (wait_states > bound)
      fail($sformatf("%s: %s of 0x%03h takes %0d wait states, the bound is %0d", what, write ? "write" : "read",
                     address, wait_states, bound));
    else
      note($sformatf("%s: %s of 0x%03h ends OKAY after %0d wait states%s", what, write ? "write" : "read",
                     address, wait_states, write ? "" : $sformatf(", reads 0x%08h", read_data)));
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] value, input int bound,
                                 input string what);
    logic [31:0] data;
    apb_checked(1'b0, address, 32'h0, bound, what, data);
    if (!apb_aborted && data != value)
      fail($sformatf("%s: register 0x%03h reads 0x%08h, expected 0x%08h", what, address, data, value));
  endtask

  // a stale acknowledge is an apb_pready outside the access phase; sampled
  // between the edges, where the bus and the response are settled
  always @(negedge pclk)
    if (apb_watch && apb_pready && !(apb_psel && apb_penable))
      fail("apb_pready high outside an access phase");

  int shell_lanes = 1;

  task automatic wait_core_out_of_reset();
    logic [31:0] status;
    int polls;
    polls = 0;
    do begin
      apb_checked(1'b0, ADDR_STATUS, 32'h0, RESET_WAIT_BOUND, "STATUS after reset", status);
      polls++;
    end while (status[2] && polls < 50);
    if (status[2])
      fail("STATUS.core_in_reset stays set");
    shell_lanes = int'(status[5:4]);
  endtask

  function automatic logic [31:0] idle_status();
    return 32'h2 | (32'(shell_lanes) << 4);
  endfunction

  // resets
  task automatic initial_reset();
    rst_n = 1'b0;
    presetn = 1'b0;
    #100;
    rst_n = 1'b1;
    presetn = 1'b1;
    sink_open = 1'b1;
    apb_watch = 1'b1;
    wait_core_out_of_reset();
  endtask

  // A core reset (with the APB reset if asked) of the given length. From the
  // fifth clk edge on the stream ports are quiet, and the sources are set to
  // offer the first beats of cluster first of the sequence, so those beats
  // are already valid in the first cycle in which the block can take them.
  task automatic reset_with_first_beats(input real length_ns, input bit with_apb, input int first,
                                        input int count);
    realtime start;
    #($urandom_range(900) / 1000.0);
    start = $realtime;
    rst_n = 1'b0;
    if (with_apb)
      presetn = 1'b0;
    repeat (5) @(posedge clk);
    @(negedge clk);
    forget_clusters();
    vtx_position = vertex_start(first);
    tri_position = triangle_start(first);
    vtx_restart = 1'b1;
    tri_restart = 1'b1;
    vtx_first_taken = -1;
    tri_first_taken = -1;
    send_clusters(first, count);
    if ($realtime - start < length_ns)
      #(length_ns - ($realtime - start));
    rst_n = 1'b1;
    if (with_apb)
      presetn = 1'b1;
    note($sformatf("%s released after %0.1f ns with the first beats of cluster %0d valid", with_apb ? "both resets"
                   : "core reset", $realtime - start, first));
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  // a wait that ends the run when its condition does not come in time
  function automatic bit late(input longint start, input int limit_cycles, input string what);
    if (cycle - start <= limit_cycles)
      return 1'b0;
    fail($sformatf("%s: not seen within %0d cycles", what, limit_cycles));
    finish_run();
    return 1'b1;
  endfunction

  // clusters that start from idle, on each stream alone and on both
  task automatic test_idle_start();
    logic [31:0] status;
    longint start;
    load_set("full");
    idle(3000);
    expect_register(ADDR_STATUS, idle_status(), 0, "STATUS in the idle stretch after reset");

    note("both streams start in the same cycle after 3000 idle cycles");
    send_clusters(0, 1);
    wait_results(4000, "cluster from idle");
    idle(2000);

    note("vertex stream alone, then the triangle stream after 1500 idle cycles");
    @(negedge clk);
    expected.push_back(1);
    vtx_stop = vertex_start(2);
    start = cycle;
    while ((vtx_position < vtx_stop || vtx_valid) && !late(start, 4000, "vertex stream sent"))
      @(posedge clk);
    idle(1500);
    @(negedge clk);
    tri_stop = triangle_start(2);
    wait_results(4000, "triangles from idle with a loaded cluster");
    idle(2000);

    note("triangle stream alone, then the vertex stream after 1500 idle cycles");
    @(negedge clk);
    expected.push_back(2);
    tri_stop = triangle_start(3);
    idle(1500);
    @(negedge clk);
    vtx_stop = vertex_start(3);
    wait_results(4000, "vertices from idle with a triangle first beat waiting");
    idle(2000);

    note("a header alone, 1000 idle cycles, then its vertices and the triangles");
    @(negedge clk);
    expected.push_back(3);
    vtx_stop = vertex_start(3) + 1;
    idle(1000);
    @(negedge clk);
    vtx_stop = vertex_start(4);
    tri_stop = triangle_start(4);
    wait_results(4000, "vertices after a lone header");
    idle(2000);

    note("both streams start from idle with the result sink stopped for 800 cycles after its first record");
    @(negedge clk);
    sink_open = 1'b0;
    send_clusters(4, 1);
    start = cycle;
    while (!res_valid && !late(start, 4000, "first record with the sink stopped"))
      @(posedge clk);
    idle(800);
    @(negedge clk);
    sink_open = 1'b1;
    wait_results(4000, "sink stopped from its first record");
    idle(500);
    apb_checked(1'b0, ADDR_STATUS, 32'h0, 0, "STATUS at the end", status);
    if (status != idle_status())
      fail($sformatf("STATUS reads 0x%08h after the clusters, expected idle 0x%08h", status, idle_status()));
    expect_register(ADDR_CLUSTERS, 32'd5, CORE_WAIT_BOUND, "CLUSTERS at the end");
  endtask

  // first beats valid in the first cycle after each reset
  task automatic test_reset_first_beat();
    longint start;
    load_set("full");
    rst_n = 1'b0;
    presetn = 1'b0;
    repeat (5) @(posedge clk);
    @(negedge clk);
    vtx_position = vertex_start(0);
    tri_position = triangle_start(0);
    send_clusters(0, 2);
    #100;
    rst_n = 1'b1;
    presetn = 1'b1;
    sink_open = 1'b1;
    apb_watch = 1'b1;
    note("both resets released at power-on with the first beats of cluster 0 valid");
    wait_results(6000, "clusters after the power-on reset");
    note($sformatf("first beats taken at clk edges %0d (vertex) and %0d (triangle)", vtx_first_taken,
                   tri_first_taken));
    wait_core_out_of_reset();

    // mid-run, in the triangle pass of cluster 3
    send_clusters(2, 2);
    start = cycle;
    while (tri_position < triangle_start(3) + 100 && !late(start, 4000, "triangle pass of cluster 3"))
      @(posedge clk);
    reset_with_first_beats(60.0, 1'b0, 4, 2);
    wait_results(6000, "clusters after a core reset in a triangle pass");

    // mid-run, in the direction pass of cluster 7, with the next one's vertices loading
    send_clusters(6, 2);
    start = cycle;
    while ((current_output != 7 || record_index < 40) && !late(start, 4000, "direction pass of cluster 7"))
      @(posedge clk);
    reset_with_first_beats(200.0, 1'b0, 8, 2);
    wait_results(6000, "clusters after a core reset in a direction pass");
    wait_core_out_of_reset();

    // both resets together in idle
    idle(1000);
    reset_with_first_beats(60.0, 1'b1, 10, 1);
    wait_results(4000, "cluster after both resets in idle");
    wait_core_out_of_reset();

    // a core reset in idle, then each stream raises valid at one of the first edges after the release
    for (int k = 0; k < 6; k++) begin
      idle(500);
      rst_n = 1'b0;
      #60;
      rst_n = 1'b1;
      forget_clusters();
      expected.push_back((11 + k) % set_clusters);
      fork
        begin
          repeat (k) @(posedge clk);
          @(negedge clk);
          vtx_stop = vertex_start(12 + k);
        end
        begin
          repeat (5 - k) @(posedge clk);
          @(negedge clk);
          tri_stop = triangle_start(12 + k);
        end
      join
      wait_results(4000, $sformatf("vertex valid from clk edge %0d and triangle valid from edge %0d after a core reset",
                                   k + 1, 6 - k));
    end
    expect_register(ADDR_CLUSTERS, 32'd1, CORE_WAIT_BOUND, "CLUSTERS after the last core reset");
  endtask

  // the vertex stream of the next cluster stops while the direction pass runs
  task automatic test_vertex_pause();
    int stops [4];
    int pauses [4] = '{400, 300, 500, 700};
    longint direction_start;
    longint reached;
    load_set("full");
    stops[0] = vertex_start(1);
    stops[1] = vertex_start(2) + 1;
    stops[2] = vertex_start(3) + 1 + 37;
    stops[3] = vertex_start(4) + v_count[4 % set_clusters];
    @(negedge clk);
    for (int k = 0; k < 5; k++)
      expected.push_back(k);
    tri_stop = triangle_start(5);
    for (int n = 0; n < 4; n++) begin
      @(negedge clk);
      vtx_stop = stops[n];
      reached = -1;
      // the direction pass of cluster n starts with its first record
      direction_start = cycle;
      while (results_begun <= n && !late(direction_start, 4000, $sformatf("direction pass of cluster %0d", n))) begin
        @(posedge clk);
        if (reached < 0 && vtx_position == vtx_stop && !vtx_valid)
          reached = cycle;
      end
      direction_start = cycle;
      while (cycle < direction_start + pauses[n]) begin
        @(posedge clk);
        if (reached < 0 && vtx_position == vtx_stop && !vtx_valid)
          reached = cycle;
      end
      if (reached < 0)
        fail($sformatf("vertex pause %0d: the source never reached beat %0d", n, vtx_stop));
      note($sformatf("vertex stream of cluster %0d stopped at beat %0d of its cluster from cycle %0d to %0d; direction pass of cluster %0d from cycle %0d",
                     n + 1, vtx_stop - vertex_start(n + 1), reached, cycle, n, direction_start));
    end
    @(negedge clk);
    vtx_stop = vertex_start(5);
    wait_results(8000, "clusters after the vertex pauses");
  endtask

  // the triangle stream stops in the middle of a triangle pass
  task automatic test_triangle_pause();
    int offsets [3] = '{1, 100, 255};
    int pauses [3] = '{300, 600, 400};
    longint reached;
    load_set("full");
    @(negedge clk);
    for (int k = 0; k < 4; k++)
      expected.push_back(k);
    vtx_stop = vertex_start(4);
    for (int n = 0; n < 3; n++) begin
      @(negedge clk);
      tri_stop = triangle_start(n) + offsets[n];
      reached = cycle;
      while ((tri_position != tri_stop || tri_valid) && !late(reached, 4000, $sformatf("triangle beat %0d", tri_stop)))
        @(posedge clk);
      reached = cycle;
      idle(pauses[n]);
      note($sformatf("triangle stream of cluster %0d stopped after %0d beats from cycle %0d to %0d", n,
                     offsets[n], reached, cycle));
    end
    @(negedge clk);
    tri_stop = triangle_start(4);
    wait_results(8000, "clusters after the triangle pauses");
  endtask

  // ERRORS bits that the model's end record of a result sets
  function automatic logic [31:0] result_errors(int output_index);
    logic [127:0] record;
    logic [31:0] bits;
    record = exp_mem[o_exp_start[output_index] + o_exp_count[output_index] - 1];
    bits = '0;
    bits[0] = record[99];
    bits[1] = record[98];
    bits[2] = record[97];
    bits[3] = record[96];
    bits[4] = record[95];
    bits[5] = record[94];
    bits[6] = record[93];
    bits[7] = |record[105:100];
    return bits;
  endfunction

  function automatic bit index_error_at(int cluster, int position);
    logic [63:0] beat;
    beat = tri_mem[t_start[cluster] + position];
    return int'(beat[6:0]) >= v_count[cluster] || int'(beat[13:7]) >= v_count[cluster]
           || int'(beat[20:14]) >= v_count[cluster];
  endfunction

  task automatic pause_triangles_before(input int position, input int cycles, input string what);
    longint reached;
    @(negedge clk);
    tri_stop = position;
    reached = cycle;
    while ((tri_position != tri_stop || tri_valid) && !late(reached, 6000, what))
      @(posedge clk);
    reached = cycle;
    idle(cycles);
    note($sformatf("triangle stream stopped before %s from cycle %0d to %0d", what, reached, cycle));
  endtask

  // Beats that an intake takes without its consumer after a pause or idle:
  // triangles with an index error or past the 256th, and stray beats between
  // clusters. A clean triangle also waits for the face-normal unit, which
  // hides a late intake; these do not.
  task automatic test_error_pauses();
    logic [31:0] errors;
    longint start;
    load_set("errors");
    if (!index_error_at(0, 3) || !index_error_at(0, 7) || t_beats[1] <= 257
        || v_start[4] - (v_start[3] + v_beats[3]) != 2 || t_start[5] - (t_start[4] + t_beats[4]) != 2)
      $fatal(1, "case set errors: index errors, overflow or stray beats not where this test expects them");

    note("clusters 0 to 3, the triangle stream paused before index errors and before the last dropped triangle");
    @(negedge clk);
    for (int k = 0; k < 4; k++)
      expected.push_back(k);
    vtx_stop = v_start[3] + v_beats[3];
    pause_triangles_before(t_start[0] + 3, 300, "triangle 3 of cluster 0, an index error");
    pause_triangles_before(t_start[0] + 7, 300, "triangle 7 of cluster 0, an index error");
    pause_triangles_before(t_start[1] + t_beats[1] - 1, 300,
                           $sformatf("the last of cluster 1's %0d triangles", t_beats[1]));
    @(negedge clk);
    tri_stop = t_start[4];
    wait_results(12000, "clusters 0 to 3");
    errors = '0;
    for (int k = 0; k < 4; k++)
      errors |= result_errors(k);
    if (errors[5])
      $fatal(1, "case set errors: clusters 0 to 3 already set the framing bit");
    idle(1000);
    expect_register(ADDR_ERRORS, errors, CORE_WAIT_BOUND, "ERRORS after clusters 0 to 3");

    note("two stray vertex beats from idle");
    @(negedge clk);
    vtx_stop = v_start[4];
    start = cycle;
    while ((vtx_position < vtx_stop || vtx_valid) && !late(start, 2000, "stray vertex beats sent"))
      @(posedge clk);
    idle(500);
    expect_register(ADDR_ERRORS, errors | 32'h20, CORE_WAIT_BOUND, "ERRORS after stray vertex beats");
    apb_checked(1'b1, ADDR_ERRORS, 32'h20, CORE_WAIT_BOUND, "ERRORS write-one-to-clear of bit 5", errors);
    errors = '0;
    for (int k = 0; k < 4; k++)
      errors |= result_errors(k);

    note("cluster 4, then two stray triangle beats from idle");
    @(negedge clk);
    expected.push_back(4);
    vtx_stop = v_start[5];
    tri_stop = t_start[4] + t_beats[4];
    wait_results(4000, "cluster 4");
    errors |= result_errors(4);
    idle(500);
    @(negedge clk);
    tri_stop = t_start[5];
    start = cycle;
    while ((tri_position < tri_stop || tri_valid) && !late(start, 2000, "stray triangle beats sent"))
      @(posedge clk);
    idle(500);
    expect_register(ADDR_ERRORS, errors | 32'h20, CORE_WAIT_BOUND, "ERRORS after stray triangle beats");
    apb_checked(1'b1, ADDR_ERRORS, 32'hFFFF_FFFF, CORE_WAIT_BOUND, "ERRORS write-one-to-clear of all bits", errors);

    note("clusters 5 to 10");
    send_clusters(5, set_clusters - 5);
    wait_results(12000, "clusters 5 to 10");
    errors = '0;
    for (int k = 5; k < set_clusters; k++)
      errors |= result_errors(k);
    idle(500);
    expect_register(ADDR_ERRORS, errors, CORE_WAIT_BOUND, "ERRORS after clusters 5 to 10");
    for (int k = 0; k < 5; k++)
      errors |= result_errors(k);
    if ((errors | 32'h20) != set_errors_expected)
      fail($sformatf("case set errors: the end records and the strays give ERRORS 0x%03h, the model's total is 0x%03h",
                     errors | 32'h20, set_errors_expected));
  endtask

  // register accesses in the idle stretch complete within the bound and read right
  task automatic test_apb_idle();
    logic [31:0] data;
    idle(2000);
    expect_register(ADDR_ID, ID_VALUE, 0, "ID in idle after reset");
    idle(300);
    expect_register(ADDR_STATUS, idle_status(), 0, "STATUS in idle after reset");
    idle(300);
    expect_register(ADDR_CONTROL, 32'h1, CORE_WAIT_BOUND, "CONTROL in idle after reset");
    idle(300);
    expect_register(ADDR_ERRORS, 32'h0, CORE_WAIT_BOUND, "ERRORS in idle after reset");
    idle(300);
    expect_register(ADDR_CLUSTERS, 32'h0, CORE_WAIT_BOUND, "CLUSTERS in idle after reset");

    // clusters that set error bits, then a long idle stretch
    load_set("offgrid");
    send_clusters(0, set_clusters);
    wait_results(12000, "offgrid clusters");
    idle(2000);
    expect_register(ADDR_STATUS, idle_status(), 0, "STATUS in idle after the clusters");
    idle(500);
    expect_register(ADDR_ID, ID_VALUE, 0, "ID in idle after the clusters");
    idle(500);
    expect_register(ADDR_CLUSTERS, set_clusters, CORE_WAIT_BOUND, "CLUSTERS in idle after the clusters");
    idle(500);
    expect_register(ADDR_ERRORS, set_errors_expected, CORE_WAIT_BOUND, "ERRORS in idle after the clusters");
    if ((set_errors_expected & 32'h1) == 0 || (set_errors_expected & ~32'h1) == 0)
      fail($sformatf("case set %s: ERRORS 0x%03h has not two bits for a partial clear", set_name,
                     set_errors_expected));
    idle(1000);
    apb_checked(1'b1, ADDR_ERRORS, 32'h1, CORE_WAIT_BOUND, "ERRORS write-one-to-clear of bit 0 in idle", data);
    expect_register(ADDR_ERRORS, set_errors_expected & ~32'h1, CORE_WAIT_BOUND, "ERRORS after clearing bit 0");
    idle(1000);
    apb_checked(1'b1, ADDR_ERRORS, 32'h0, CORE_WAIT_BOUND, "ERRORS write of zero in idle", data);
    expect_register(ADDR_ERRORS, set_errors_expected & ~32'h1, CORE_WAIT_BOUND, "ERRORS after writing zero");
    idle(1000);
    apb_checked(1'b1, ADDR_ERRORS, 32'hFFFF_FFFF, CORE_WAIT_BOUND, "ERRORS write-one-to-clear of all bits in idle",
                data);
    expect_register(ADDR_ERRORS, 32'h0, CORE_WAIT_BOUND, "ERRORS after clearing all bits");
    idle(1000);
    apb_checked(1'b1, ADDR_CONTROL, 32'h0, CORE_WAIT_BOUND, "CONTROL write of 0 in idle", data);
    expect_register(ADDR_CONTROL, 32'h0, CORE_WAIT_BOUND, "CONTROL after writing 0");
    apb_checked(1'b1, ADDR_CONTROL, 32'h1, CORE_WAIT_BOUND, "CONTROL write of 1 in idle", data);
    expect_register(ADDR_CONTROL, 32'h1, CORE_WAIT_BOUND, "CONTROL after writing 1");
    expect_register(ADDR_STATUS, idle_status(), 0, "STATUS at the end of the idle accesses");

    // the block still takes a cluster from idle afterwards
    load_set("full");
    restart_sources(0);
    send_clusters(0, 1);
    wait_results(4000, "cluster after the idle accesses");
    expect_register(ADDR_CLUSTERS, 32'd5, CORE_WAIT_BOUND, "CLUSTERS after one more cluster");
  endtask

  // the APB reset alone in idle, then an access in the first cycle after it
  task automatic test_apb_reset_idle();
    logic [31:0] data;
    int accesses_before [4] = '{1, 2, 3, 1};
    real lengths [4] = '{60.0, 60.0, 150.0, 300.0};
    load_set("gridface");
    send_clusters(0, set_clusters);
    wait_results(8000, "gridface clusters");
    idle(1000);
    expect_register(ADDR_ERRORS, set_errors_expected, CORE_WAIT_BOUND, "ERRORS before the APB resets");
    if (set_errors_expected == set_clusters)
      fail("case set: ERRORS equals CLUSTERS, so a stale answer could not be told apart");
    for (int n = 0; n < 4; n++) begin
      // the accesses before leave the crossing's toggles at either parity; the
      // last reads ERRORS, so a stale acknowledge would return its value
      for (int a = 0; a < accesses_before[n]; a++) begin
        if (a + 1 < accesses_before[n])
          apb_checked(1'b1, ADDR_CONTROL, 32'h1, CORE_WAIT_BOUND, "CONTROL write before the APB reset", data);
        else
          expect_register(ADDR_ERRORS, set_errors_expected, CORE_WAIT_BOUND, "ERRORS before the APB reset");
      end
      repeat (n * 7) @(posedge pclk);
      #($urandom_range(9000) / 1000.0);
      note($sformatf("APB reset alone for %0.0f ns in idle, %0d core-register accesses since the last one",
                     lengths[n], core_accesses));
      presetn = 1'b0;
      #(lengths[n]);
      presetn = 1'b1;
      core_accesses = 0;
      expect_register(ADDR_CLUSTERS, set_clusters, RESET_WAIT_BOUND + CORE_WAIT_BOUND,
                      "CLUSTERS read in the first cycle after the APB reset");
      expect_register(ADDR_ERRORS, set_errors_expected, CORE_WAIT_BOUND, "ERRORS after the APB reset");
      expect_register(ADDR_ID, ID_VALUE, 0, "ID after the APB reset");
      expect_register(ADDR_STATUS, idle_status(), 0, "STATUS after the APB reset");
      idle(400);
    end

    // a write in the first cycle after the APB reset, then the block takes a cluster
    presetn = 1'b0;
    #60;
    presetn = 1'b1;
    core_accesses = 0;
    apb_checked(1'b1, ADDR_ERRORS, 32'hFFFF_FFFF, RESET_WAIT_BOUND + CORE_WAIT_BOUND,
                "ERRORS write-one-to-clear in the first cycle after the APB reset", data);
    expect_register(ADDR_ERRORS, 32'h0, CORE_WAIT_BOUND, "ERRORS after the clear");
    load_set("full");
    restart_sources(0);
    send_clusters(0, 1);
    wait_results(4000, "cluster after the APB resets");
    expect_register(ADDR_CLUSTERS, 32'd6, CORE_WAIT_BOUND, "CLUSTERS after one more cluster");
  endtask

  // watchdog
  int watchdog_us = 60;

  initial begin
    int seed;
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("watchdog_us=%d", watchdog_us));
    note($sformatf("test %s, clk %0.3f ns, pclk %0.1f ns", test_name, clk_period, pclk_period));
    if (test_name != "reset_first_beat")
      initial_reset();
    case (test_name)
      "idle_start": test_idle_start();
      "reset_first_beat": test_reset_first_beat();
      "vertex_pause": test_vertex_pause();
      "triangle_pause": test_triangle_pause();
      "error_pauses": test_error_pauses();
      "apb_idle": test_apb_idle();
      "apb_reset_idle": test_apb_reset_idle();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    // nothing more may arrive
    idle(300);
    if (expected.size() != 0 || current_output >= 0)
      fail($sformatf("%0d results still expected", expected.size() + (current_output >= 0)));
    finish_run();
  end

  initial begin
    #1;
    #(real'(watchdog_us) * 1000.0);
    fail($sformatf("watchdog: test %s still running after %0d us", test_name, watchdog_us));
    finish_run();
  end

  function automatic void finish_run();
    note($sformatf("%0d results, %0d records checked against the model, %0d differ", results_done, records_checked,
                   record_mismatches));
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", error_count);
      $display("BENCH FAIL");
    end
    $finish;
  endfunction

endmodule
