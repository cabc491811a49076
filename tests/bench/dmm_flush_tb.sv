module dmm_flush_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import dmm_tb_pkg::*;

  // clocks
  real clk_period = 1.111;
  real clk_high = 0.555;
  real pclk_period = 10.0;
  real pclk_high = 5.0;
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

  // pclk takes the whole number of clk periods nearest 10 ns (ten at 1.000 ns,
  // nine at 1.111 ns), with every pclk edge halfway between two clk edges, so
  // that the edge at which the core applies a write keeps its place against
  // the streams from one trial to the next.
  initial begin
    real period;
    if (!$value$plusargs("period_ns=%f", period))
      period = 1.111;
    pclk_period = real'(int'(10.0 / period)) * period;
    pclk_high = real'(int'(pclk_period * 500.0 - 0.5)) / 1000.0;
    #(period);
    forever begin
      pclk = 1'b1;
      #(pclk_high) pclk = 1'b0;
      #(pclk_period - pclk_high);
    end
  end

  // ports
  logic vtx_valid = 1'b0;
  logic vtx_ready;
  logic [127:0] vtx_data = '0;
  logic tri_valid = 1'b0;
  logic tri_ready;
  logic [63:0] tri_data = '0;
  logic res_valid;
  logic res_ready = 1'b1;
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
  string test_name = "start_sweep";

  function automatic void fail(string text);
    error_count++;
    if (error_count <= 100)
      $display("[%0.3f ns] error: %s", $realtime, text);
  endfunction

  function automatic void note(string text);
    $display("[%0.3f ns] %s", $realtime, text);
  endfunction

  // CONTROL fields
  localparam logic [31:0] CONTROL_ENABLE = 32'h1;
  localparam logic [31:0] CONTROL_FLUSH = 32'h2;
  localparam logic [31:0] ERRORS_ALL = 32'h3FF;
  localparam logic [31:0] ERRORS_DROPPED = 32'h100;

  // case set, as the generator writes it, and the stale beats offered before the flush
  logic [127:0] vtx_mem [VTX_DEPTH];
  logic [63:0] tri_mem [TRI_DEPTH];
  logic [127:0] exp_mem [EXP_DEPTH];
  logic [31:0] idx_mem [IDX_DEPTH];
  logic [127:0] stale_mem [64];

  string set_name = "";
  int set_clusters = 0;
  int stale_vertices = 0;
  int stale_triangles = 0;
  int v_start [MAX_STREAM_CLUSTERS];
  int v_beats [MAX_STREAM_CLUSTERS];
  int t_start [MAX_STREAM_CLUSTERS];
  int t_beats [MAX_STREAM_CLUSTERS];
  int o_exp_start [MAX_STREAM_CLUSTERS];
  int o_exp_count [MAX_STREAM_CLUSTERS];

  // every set pairs vertex cluster k with triangle cluster k and drops none
  task automatic load_set(string name);
    int base;
    set_name = name;
    $readmemh({"tests/cases/", name, "/vtx.hex"}, vtx_mem);
    $readmemh({"tests/cases/", name, "/tri.hex"}, tri_mem);
    $readmemh({"tests/cases/", name, "/exp.hex"}, exp_mem);
    $readmemh({"tests/cases/", name, "/idx.hex"}, idx_mem);
    $readmemh({"tests/cases/", name, "/stale.hex"}, stale_mem);
    set_clusters = int'(idx_mem[2]);
    stale_vertices = int'(stale_mem[0][31:0]);
    stale_triangles = int'(stale_mem[0][63:32]);
    if (set_clusters < 1 || set_clusters > MAX_STREAM_CLUSTERS || int'(idx_mem[0]) != set_clusters
        || int'(idx_mem[1]) != set_clusters || int'(idx_mem[3]) > VTX_DEPTH || int'(idx_mem[4]) > TRI_DEPTH
        || int'(idx_mem[5]) > EXP_DEPTH || idx_mem[7] != 32'h0 || 1 + stale_vertices + stale_triangles > 64)
      $fatal(1, "case set %s does not pair its clusters cleanly or does not fit the bench", name);
    base = 16;
    for (int i = 0; i < set_clusters; i++) begin
      v_start[i] = int'(idx_mem[base]);
      v_beats[i] = int'(idx_mem[base + 1]);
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
    note($sformatf("case set %s: %0d clusters, %0d stale vertex beats, %0d stale triangle beats", name,
                   set_clusters, stale_vertices, stale_triangles));
  endtask

  // sources: each offers the beats of its queue in order and holds a beat until it is taken
  logic [127:0] vtx_queue [$];
  logic [63:0] tri_queue [$];
  int vtx_taken = 0;
  int tri_taken = 0;
  longint tri_first_taken = 0;

  always @(posedge clk) begin
    if (vtx_valid && vtx_ready) begin
      void'(vtx_queue.pop_front());
      vtx_taken++;
    end
    vtx_valid <= vtx_queue.size() != 0;
    if (vtx_queue.size() != 0)
      vtx_data <= vtx_queue[0];
  end

  always @(posedge clk) begin
    if (tri_valid && tri_ready) begin
      void'(tri_queue.pop_front());
      if (tri_taken == 0)
        tri_first_taken = cycle;
      tri_taken++;
    end
    tri_valid <= tri_queue.size() != 0;
    if (tri_queue.size() != 0)
      tri_data <= tri_queue[0];
  end

  task automatic offer_vertices(input int k);
    for (int i = 0; i < v_beats[k]; i++)
      vtx_queue.push_back(vtx_mem[v_start[k] + i]);
  endtask

  task automatic offer_triangles(input int k);
    for (int i = 0; i < t_beats[k]; i++)
      tri_queue.push_back(tri_mem[t_start[k] + i]);
  endtask

  task automatic offer_stale();
    for (int i = 0; i < stale_vertices; i++)
      vtx_queue.push_back(stale_mem[1 + i]);
    for (int i = 0; i < stale_triangles; i++)
      tri_queue.push_back(stale_mem[1 + stale_vertices + i][63:0]);
  endtask

  // result sink: the sink is always ready, and each check looks at the records since its own start
  logic [127:0] received [$];
  int records_checked = 0;

  always @(posedge clk)
    if (rst_n && res_valid && res_ready)
      received.push_back(res_data);

  function automatic logic [127:0] model_record(input int k, input int index);
    return exp_mem[o_exp_start[k] + index];
  endfunction

  // whether the last record received is an end record with the cluster number of result k
  function automatic bit end_of(input int k);
    logic [127:0] last;
    logic [127:0] model;
    if (received.size() == 0)
      return 1'b0;
    last = received[received.size() - 1];
    model = model_record(k, o_exp_count[k] - 1);
    return last[127:126] == 2'd3 && last[125:123] == model[125:123];
  endfunction

  // whether the records received are those of the given results in order
  function automatic bit records_are(input int results [$]);
    int index;
    index = 0;
    foreach (results[r]) begin
      for (int i = 0; i < o_exp_count[results[r]]; i++) begin
        if (index >= received.size() || received[index] != model_record(results[r], i))
          return 1'b0;
        index++;
      end
    end
    return index == received.size();
  endfunction

  // reports the first three records that differ from those of the given results
  function automatic void report_records(input int results [$], input string what);
    int index;
    int shown;
    logic [127:0] model;
    index = 0;
    shown = 0;
    foreach (results[r]) begin
      for (int i = 0; i < o_exp_count[results[r]] && shown < 3; i++) begin
        model = model_record(results[r], i);
        if (index >= received.size()) begin
          fail($sformatf("%s: result %0d record %0d not sent, model %s", what, results[r], i, record_text(model)));
          shown = 3;
        end else if (received[index] != model) begin
          fail($sformatf("%s: result %0d record %0d: model %s, block %s", what, results[r], i, record_text(model),
                         record_text(received[index])));
          shown++;
        end
        index++;
      end
    end
    if (shown == 0 && index < received.size())
      fail($sformatf("%s: %0d records after the last one expected, the first %s", what, received.size() - index,
                     record_text(received[index])));
  endfunction

  function automatic void check_records(input int results [$], input string what);
    records_checked += received.size();
    if (!records_are(results))
      report_records(results, what);
  endfunction

  // APB master
  bit apb_aborted = 1'b0;
  bit apb_watch = 1'b0;
  // as in the wake bench: four wait states through the synchronizers, two
  // more allowed; five more after an APB reset
  localparam int CORE_WAIT_BOUND = 8;
  localparam int RESET_WAIT_BOUND = 5;

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output bit error, output int wait_states);
    apb_aborted = 1'b0;
    wait_states = 0;
    read_data = '0;
    error = 1'b0;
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
  endtask

  task automatic read_register(input logic [11:0] address, input string what, output logic [31:0] data);
    apb_checked(1'b0, address, 32'h0, address == ADDR_STATUS ? 0 : CORE_WAIT_BOUND, what, data);
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] value, input string what);
    logic [31:0] data;
    read_register(address, what, data);
    if (!apb_aborted && data != value)
      fail($sformatf("%s: register 0x%03h reads 0x%08h, expected 0x%08h", what, address, data, value));
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] value, input string what);
    logic [31:0] data;
    apb_checked(1'b1, address, value, CORE_WAIT_BOUND, what, data);
  endtask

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

  task automatic initial_reset();
    rst_n = 1'b0;
    presetn = 1'b0;
    #100;
    rst_n = 1'b1;
    presetn = 1'b1;
    apb_watch = 1'b1;
    wait_core_out_of_reset();
    expect_register(ADDR_ID, ID_VALUE, "ID after reset");
    expect_register(ADDR_CONTROL, CONTROL_ENABLE, "CONTROL after reset");
    expect_register(ADDR_STATUS, idle_status(), "STATUS after reset");
    write_register(ADDR_ERRORS, ERRORS_ALL, "ERRORS clear after reset");
    note($sformatf("%0d shell lanes, read from STATUS", shell_lanes));
    if (shell_lanes < 1 || shell_lanes > 3)
      fail($sformatf("STATUS gives %0d shell lanes", shell_lanes));
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  // ends the run when its condition does not come in time
  function automatic bit late(input longint start, input int limit_cycles, input string what);
    if (cycle - start <= limit_cycles)
      return 1'b0;
    fail($sformatf("%s: not seen within %0d cycles", what, limit_cycles));
    return 1'b1;
  endfunction

  // A hung block answers no more clusters, so the run ends there, with the
  // registers that show the hang.
  task automatic wait_end(input int k, input int limit_cycles, input string what);
    longint start;
    logic [31:0] status;
    logic [31:0] errors;
    start = cycle;
    while (!end_of(k)) begin
      @(posedge clk);
      if (late(start, limit_cycles, what)) begin
        read_register(ADDR_STATUS, {what, ": STATUS"}, status);
        read_register(ADDR_ERRORS, {what, ": ERRORS"}, errors);
        note($sformatf("%s: STATUS 0x%08h, ERRORS 0x%08h, %0d records since the trial began", what, status, errors,
                       received.size()));
        finish_run();
      end
    end
  endtask

  task automatic wait_taken(input int vertices, input int triangles, input int limit_cycles, input string what);
    longint start;
    start = cycle;
    while ((vtx_taken < vertices || tri_taken < triangles) && !late(start, limit_cycles, what))
      @(posedge clk);
  endtask

  int clusters_counted = 0;

  // Sweep of the start against the flush. Each trial loads cluster 0 of
  // flush_edge with the triangle stream idle, so busy is 0, and from a pclk
  // edge writes CONTROL = 0x2 while the cluster's one triangle is offered
  // offset clk edges later. The triangle then starts the cluster before the
  // edge at which the core applies the write (the cluster runs and the flush
  // is ignored), is taken at or before that edge without a start (the flush
  // discards it), or is taken after it (cluster matching drops it once the
  // next cluster is loaded, ERRORS bit 8). After CONTROL = 0x1 cluster 1
  // follows on both streams and must run in every trial.
  typedef enum int {
    RAN,
    FLUSHED,
    DROPPED
  } outcome_t;

  localparam int SWEEP_FIRST = 12;
  localparam int SWEEP_LAST = 32;
  localparam int LOAD_CYCLES = 60;

  task automatic sweep_trial(input int offset, output outcome_t outcome);
    string what;
    string result;
    longint p0_cycle;
    logic [31:0] errors;
    what = $sformatf("triangle offered %0d clk edges after the pclk edge", offset);
    @(negedge clk);
    received.delete();
    vtx_taken = 0;
    tri_taken = 0;
    offer_vertices(0);
    wait_taken(v_beats[0], 0, 200, {what, ": vertices of cluster 0"});
    idle(LOAD_CYCLES);

    @(posedge pclk);
    p0_cycle = cycle;
    fork
      begin
        repeat (offset) @(posedge clk);
        @(negedge clk);
        offer_triangles(0);
      end
      write_register(ADDR_CONTROL, CONTROL_FLUSH, {what, ": CONTROL write of 0x2"});
    join
    write_register(ADDR_CONTROL, CONTROL_ENABLE, {what, ": CONTROL write of 0x1"});
    @(negedge clk);
    offer_vertices(1);
    offer_triangles(1);
    wait_end(1, 4000, {what, ": end record of cluster 1"});
    idle(200);

    if (records_are('{0, 1})) begin
      outcome = RAN;
      records_checked += received.size();
    end else begin
      outcome = FLUSHED;
      check_records('{1}, what);
    end
    clusters_counted += outcome == RAN ? 2 : 1;
    expect_register(ADDR_STATUS, idle_status(), {what, ": STATUS after the trial"});
    read_register(ADDR_ERRORS, {what, ": ERRORS"}, errors);
    if (outcome == FLUSHED && errors == ERRORS_DROPPED)
      outcome = DROPPED;
    else if (outcome == FLUSHED && errors != 32'h0)
      fail($sformatf("%s: ERRORS reads 0x%08h, expected 0 or 0x100", what, errors));
    else if (errors != 32'h0)
      fail($sformatf("%s: ERRORS reads 0x%08h after the cluster ran, expected 0", what, errors));
    expect_register(ADDR_CLUSTERS, clusters_counted, {what, ": CLUSTERS"});
    if (errors != 32'h0)
      write_register(ADDR_ERRORS, ERRORS_ALL, {what, ": ERRORS clear"});
    if (outcome == RAN)
      result = "cluster 0 ran, the flush was ignored";
    else if (outcome == FLUSHED)
      result = "cluster 0 discarded by the flush";
    else
      result = "the triangle dropped by cluster matching";
    note($sformatf("%s, taken %0d edges after it: %s", what, tri_first_taken - p0_cycle, result));
  endtask

  task automatic test_start_sweep();
    outcome_t outcome [SWEEP_FIRST:SWEEP_LAST];
    int flushed;
    load_set("flush_edge");
    if (set_clusters != 2 || t_beats[0] != 1)
      $fatal(1, "case set flush_edge: not a one-triangle cluster and the cluster after it");
    for (int offset = SWEEP_FIRST; offset <= SWEEP_LAST; offset++)
      sweep_trial(offset, outcome[offset]);

    // The outcome may only move on from trial to trial. A triangle taken at
    // the edge of the flush is discarded by it, so at least one trial lies
    // between the last cluster that ran and the first triangle dropped.
    flushed = 0;
    for (int offset = SWEEP_FIRST; offset <= SWEEP_LAST; offset++) begin
      if (outcome[offset] == FLUSHED)
        flushed++;
      if (offset > SWEEP_FIRST && outcome[offset] < outcome[offset - 1])
        fail($sformatf("offset %0d: %s after %s at offset %0d", offset, outcome[offset].name(),
                       outcome[offset - 1].name(), offset - 1));
    end
    if (outcome[SWEEP_FIRST] != RAN)
      fail($sformatf("offset %0d: the cluster did not run, so the sweep does not start before the flush", SWEEP_FIRST));
    if (outcome[SWEEP_LAST] != DROPPED)
      fail($sformatf("offset %0d: the triangle was not dropped, so the sweep does not end after the flush", SWEEP_LAST));
    if (flushed == 0)
      fail("no trial discarded the triangle with the flush, so a beat taken at the edge of the flush was kept");
    note($sformatf("%0d trials, the triangle discarded by the flush in %0d", SWEEP_LAST - SWEEP_FIRST + 1, flushed));
  endtask

  // Beats taken before a flush wait in a full skid buffer, with the source
  // holding the next one, and the flush must discard them. Then CONTROL = 0x1
  // and a new cluster with the same number follows on both streams, after the
  // held beat.
  task automatic stale_beats_flushed(input string name, input logic [31:0] control_before, input string what);
    load_set(name);
    if (control_before != CONTROL_ENABLE)
      write_register(ADDR_CONTROL, control_before, {what, ": CONTROL before the stale beats"});
    @(negedge clk);
    received.delete();
    vtx_taken = 0;
    tri_taken = 0;
    offer_stale();
    wait_taken(stale_vertices == 0 ? 0 : stale_vertices - 1, stale_triangles == 0 ? 0 : stale_triangles - 1, 200,
               {what, ": stale beats"});
    idle(20 + $urandom_range(40));
    if (vtx_taken != (stale_vertices == 0 ? 0 : stale_vertices - 1)
        || tri_taken != (stale_triangles == 0 ? 0 : stale_triangles - 1) || (vtx_valid && vtx_ready)
        || (tri_valid && tri_ready))
      fail($sformatf("%s: the ports took %0d vertex and %0d triangle beats of the stale ones and are %sready, expected all but the last taken and the port stalled",
                     what, vtx_taken, tri_taken, (vtx_valid && vtx_ready) || (tri_valid && tri_ready) ? "" : "not "));
    expect_register(ADDR_STATUS, idle_status() & ~32'h2, {what, ": STATUS with the stale beats waiting"});

    write_register(ADDR_CONTROL, CONTROL_FLUSH, {what, ": CONTROL write of 0x2"});
    idle(40);
    if (vtx_queue.size() != 0 || tri_queue.size() != 0)
      fail($sformatf("%s: the beat held at the port was not taken after the flush", what));
    expect_register(ADDR_STATUS, idle_status(), {what, ": STATUS after the flush"});
    write_register(ADDR_CONTROL, CONTROL_ENABLE, {what, ": CONTROL write of 0x1"});

    @(negedge clk);
    offer_vertices(0);
    offer_triangles(0);
    wait_end(0, 4000, {what, ": end record of the new cluster"});
    idle(200);
    check_records('{0}, what);
    expect_register(ADDR_ERRORS, 32'h0, {what, ": ERRORS"});
    expect_register(ADDR_CLUSTERS, 32'd1, {what, ": CLUSTERS"});
    expect_register(ADDR_STATUS, idle_status(), {what, ": STATUS at the end"});
    note($sformatf("%s: %0d records, all of the new cluster", what, received.size()));
  endtask

  // A: no vertex cluster loaded, three beats of a triangle cluster offered
  task automatic test_triangle_skid();
    stale_beats_flushed("flush_triangles", CONTROL_ENABLE, "triangle beats before the flush");
  endtask

  // B: enable 0, a header and two vertices offered
  task automatic test_vertex_skid();
    stale_beats_flushed("flush_vertices", 32'h0, "vertex beats before the flush");
  endtask

  // watchdog
  int watchdog_us = 100;

  initial begin
    int seed;
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("watchdog_us=%d", watchdog_us));
    note($sformatf("test %s, clk %0.3f ns, pclk %0.3f ns", test_name, clk_period, pclk_period));
    initial_reset();
    case (test_name)
      "start_sweep": test_start_sweep();
      "triangle_skid": test_triangle_skid();
      "vertex_skid": test_vertex_skid();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

  initial begin
    #1;
    #(real'(watchdog_us) * 1000.0);
    fail($sformatf("watchdog: test %s still running after %0d us", test_name, watchdog_us));
    finish_run();
  end

  function automatic void finish_run();
    note($sformatf("%0d records checked against the model", records_checked));
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", error_count);
      $display("BENCH FAIL");
    end
    $finish;
  endfunction

endmodule
