module dmm_stop_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import dmm_tb_pkg::*;

  // clocks
  real clk_period = 1.111;
  real clk_high = 0.555;
  real pclk_period = 10.0;
  real pclk_high = 5.0;
  real pclk_start = 8.3;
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

  // pclk at 10 ns slides over the clk edges. The write_at_stop run takes nine
  // clk periods instead, with every pclk edge halfway between two clk edges,
  // so that the edge at which the core applies a write keeps its place
  // against the traffic from one trial to the next.
  initial begin
    string name;
    real period;
    if ($value$plusargs("test=%s", name) && name == "write_at_stop") begin
      if (!$value$plusargs("period_ns=%f", period))
        period = 1.111;
      pclk_period = 9.0 * period;
      pclk_start = period;
    end
    pclk_high = real'(int'(pclk_period * 500.0 - 0.5)) / 1000.0;
    #(pclk_start);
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
  string test_name = "back_to_back";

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
  localparam logic [31:0] CONTROL_STOP_ON_ERROR = 32'h4;
  localparam logic [31:0] CONTROL_RUN_AND_STOP = CONTROL_ENABLE | CONTROL_STOP_ON_ERROR;

  // ERRORS fields
  localparam logic [31:0] ERRORS_RECORDS = 32'h1FF;
  localparam logic [31:0] ERRORS_STOPPED = 32'h200;
  localparam logic [31:0] ERRORS_ALL = ERRORS_RECORDS | ERRORS_STOPPED;

  // case set, as the generator writes it, with the model's stops
  logic [127:0] vtx_mem [VTX_DEPTH];
  logic [63:0] tri_mem [TRI_DEPTH];
  logic [127:0] exp_mem [EXP_DEPTH];
  logic [31:0] idx_mem [IDX_DEPTH];
  logic [31:0] stop_mem [4 * MAX_STREAM_CLUSTERS];

  string set_name = "";
  int set_results = 0;
  int set_vertex_clusters = 0;
  int set_triangle_clusters = 0;
  int set_vtx_beats = 0;
  int set_tri_beats = 0;
  int set_errors_expected = 0;
  int set_stop_on_error = 0;
  int v_start [MAX_STREAM_CLUSTERS];
  int v_beats [MAX_STREAM_CLUSTERS];
  int v_count [MAX_STREAM_CLUSTERS];
  int t_start [MAX_STREAM_CLUSTERS];
  int t_beats [MAX_STREAM_CLUSTERS];
  int o_vertex_cluster [MAX_STREAM_CLUSTERS];
  int o_triangle_cluster [MAX_STREAM_CLUSTERS];
  int o_exp_start [MAX_STREAM_CLUSTERS];
  int o_exp_count [MAX_STREAM_CLUSTERS];
  bit o_stops [MAX_STREAM_CLUSTERS];
  int o_stop_clusters [MAX_STREAM_CLUSTERS];
  logic [31:0] o_stop_errors [MAX_STREAM_CLUSTERS];

  task automatic load_set(string name);
    int base;
    set_name = name;
    $readmemh({"tests/cases/", name, "/vtx.hex"}, vtx_mem);
    $readmemh({"tests/cases/", name, "/tri.hex"}, tri_mem);
    $readmemh({"tests/cases/", name, "/exp.hex"}, exp_mem);
    $readmemh({"tests/cases/", name, "/idx.hex"}, idx_mem);
    $readmemh({"tests/cases/", name, "/stop.hex"}, stop_mem);
    set_vertex_clusters = int'(idx_mem[0]);
    set_triangle_clusters = int'(idx_mem[1]);
    set_results = int'(idx_mem[2]);
    set_vtx_beats = int'(idx_mem[3]);
    set_tri_beats = int'(idx_mem[4]);
    set_errors_expected = int'(idx_mem[7]);
    set_stop_on_error = int'(stop_mem[0]);
    if (set_results < 1 || set_results > MAX_STREAM_CLUSTERS || set_vertex_clusters > MAX_STREAM_CLUSTERS
        || set_triangle_clusters > MAX_STREAM_CLUSTERS || set_vtx_beats > VTX_DEPTH || set_tri_beats > TRI_DEPTH
        || int'(idx_mem[5]) > EXP_DEPTH || int'(stop_mem[1]) != set_results)
      $fatal(1, "case set %s does not fit the bench or its stop table", name);
    base = 16;
    for (int i = 0; i < set_vertex_clusters; i++) begin
      v_start[i] = int'(idx_mem[base]);
      v_beats[i] = int'(idx_mem[base + 1]);
      v_count[i] = int'(idx_mem[base + 3]);
      base += 8;
    end
    for (int i = 0; i < set_triangle_clusters; i++) begin
      t_start[i] = int'(idx_mem[base]);
      t_beats[i] = int'(idx_mem[base + 1]);
      base += 4;
    end
    for (int i = 0; i < set_results; i++) begin
      if ((idx_mem[base + 5] & FLAG_MASK_BODY) != 0)
        $fatal(1, "case set %s: result %0d has no exact records", name, i);
      o_vertex_cluster[i] = int'(idx_mem[base]);
      o_triangle_cluster[i] = int'(idx_mem[base + 1]);
      o_exp_start[i] = int'(idx_mem[base + 2]);
      o_exp_count[i] = int'(idx_mem[base + 3]);
      o_stops[i] = stop_mem[2 + 3 * i] != 0;
      o_stop_clusters[i] = int'(stop_mem[3 + 3 * i]);
      o_stop_errors[i] = stop_mem[4 + 3 * i];
      base += 8;
    end
    note($sformatf("case set %s: %0d clusters, stop_on_error %0d in the model, ERRORS 0x%03h in all", name,
                   set_results, set_stop_on_error, set_errors_expected));
  endtask

  // Result r of the sequence is result r mod the set's count, in loops over
  // the set; a set that loops pairs its clusters in order with no drop.
  function automatic int vertex_start(int r);
    return (r / set_results) * set_vtx_beats + v_start[o_vertex_cluster[r % set_results]];
  endfunction

  function automatic int triangle_start(int r);
    return (r / set_results) * set_tri_beats + t_start[o_triangle_cluster[r % set_results]];
  endfunction

  function automatic int vertex_end(int r);
    return vertex_start(r) + v_beats[o_vertex_cluster[r % set_results]];
  endfunction

  function automatic int triangle_end(int r);
    return triangle_start(r) + t_beats[o_triangle_cluster[r % set_results]];
  endfunction

  function automatic int clusters_model(int r);
    return (r / set_results) * set_results + o_stop_clusters[r % set_results];
  endfunction

  // sources: each sends its beats in order up to its stop position, with no gap
  int vtx_position = 0;
  int vtx_stop = 0;
  bit vtx_restart = 1'b0;
  int tri_position = 0;
  int tri_stop = 0;
  bit tri_restart = 1'b0;

  always @(posedge clk) begin
    if (vtx_valid && vtx_ready)
      vtx_position++;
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
    if (tri_valid && tri_ready)
      tri_position++;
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

  // beats of result r taken so far by each port
  function automatic int vertices_taken(int r);
    int taken;
    taken = vtx_position - vertex_start(r);
    return taken < 0 ? 0 : taken > vertex_end(r) - vertex_start(r) ? vertex_end(r) - vertex_start(r) : taken;
  endfunction

  function automatic int triangles_taken(int r);
    int taken;
    taken = tri_position - triangle_start(r);
    return taken < 0 ? 0 : taken > triangle_end(r) - triangle_start(r) ? triangle_end(r) - triangle_start(r) : taken;
  endfunction

  // result sink and scoreboard
  int expected [$];
  int current_output = -1;
  int record_index = 0;
  int result_mismatches = 0;
  int last_begun = -1;
  int last_done = -1;
  int results_done = 0;
  int records_checked = 0;
  int record_mismatches = 0;
  longint begin_cycle [int];
  longint leaf_cycle [int];
  int leaf_vertices_next [int];
  bit res_valid_before = 1'b0;
  bit res_ready_before = 1'b0;
  logic [127:0] res_data_before = '0;

  function automatic void receive_record(logic [127:0] record);
    logic [127:0] model;
    int output_index;
    if (current_output < 0) begin
      if (expected.size() == 0) begin
        fail($sformatf("record with no cluster sent: %s", record_text(record)));
        return;
      end
      current_output = expected.pop_front();
      record_index = 0;
      result_mismatches = 0;
      last_begun = current_output;
      begin_cycle[current_output] = cycle;
    end
    output_index = current_output % set_results;
    if (record_index == v_count[o_vertex_cluster[output_index]]) begin
      leaf_cycle[current_output] = cycle;
      leaf_vertices_next[current_output] = vertices_taken(current_output + 1);
    end
    model = exp_mem[o_exp_start[output_index] + record_index];
    records_checked++;
    if (record != model) begin
      record_mismatches++;
      result_mismatches++;
      if (result_mismatches <= 3)
        fail($sformatf("set %s cluster %0d record %0d (cycle %0d): model %s, block %s", set_name, current_output,
                       record_index, cycle, record_text(model), record_text(record)));
    end
    record_index++;
    if (record_index == o_exp_count[output_index] || record[127:126] == 2'd3) begin
      if (record_index != o_exp_count[output_index])
        fail($sformatf("set %s cluster %0d: end record after %0d records, model sends %0d", set_name,
                       current_output, record_index, o_exp_count[output_index]));
      results_done++;
      last_done = current_output;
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
    res_ready <= 1'b1;
  end

  // a core reset loses every cluster in flight
  function automatic void forget_clusters();
    expected.delete();
    current_output = -1;
  endfunction

  // results first .. first + count - 1 of the sequence, on both streams
  task automatic send_results(input int first, input int count);
    @(negedge clk);
    for (int r = first; r < first + count; r++)
      expected.push_back(r);
    vtx_stop = vertex_end(first + count - 1);
    tri_stop = triangle_end(first + count - 1);
  endtask

  // the whole set, stray beats and dropped clusters included
  task automatic send_set();
    @(negedge clk);
    for (int r = 0; r < set_results; r++)
      expected.push_back(r);
    vtx_stop = set_vtx_beats;
    tri_stop = set_tri_beats;
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  // ends the run when its condition does not come in time
  function automatic bit late(input longint start, input int limit_cycles, input string what);
    if (cycle - start <= limit_cycles)
      return 1'b0;
    fail($sformatf("%s: not seen within %0d cycles", what, limit_cycles));
    finish_run();
    return 1'b1;
  endfunction

  task automatic wait_done(input int r, input int limit_cycles, input string what);
    longint start;
    start = cycle;
    while (last_done < r && !late(start, limit_cycles, what))
      @(posedge clk);
  endtask

  task automatic wait_drained(input int limit_cycles, input string what);
    longint start;
    start = cycle;
    while ((expected.size() != 0 || current_output >= 0 || vtx_position < vtx_stop || tri_position < tri_stop)
           && !late(start, limit_cycles, what))
      @(posedge clk);
    note($sformatf("%s: %0d clusters so far, all as the model", what, results_done));
  endtask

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

  task automatic expect_register(input logic [11:0] address, input logic [31:0] value, input int bound,
                                 input string what);
    logic [31:0] data;
    apb_checked(1'b0, address, 32'h0, bound, what, data);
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
  endtask

  task automatic initial_reset();
    rst_n = 1'b0;
    presetn = 1'b0;
    #100;
    rst_n = 1'b1;
    presetn = 1'b1;
    apb_watch = 1'b1;
    wait_core_out_of_reset();
    expect_register(ADDR_ID, ID_VALUE, 0, "ID after reset");
    expect_register(ADDR_CONTROL, CONTROL_ENABLE, CORE_WAIT_BOUND, "CONTROL after reset");
  endtask

  // polls STATUS until busy reads 0
  task automatic wait_not_busy(input int limit_cycles, input string what, output logic [31:0] status);
    longint start;
    start = cycle;
    do begin
      apb_checked(1'b0, ADDR_STATUS, 32'h0, 0, what, status);
      if (cycle - start > limit_cycles) begin
        fail($sformatf("%s: STATUS.busy still 1 after %0d cycles", what, limit_cycles));
        return;
      end
    end while (status[0]);
  endtask

  // polls STATUS until it reads idle
  task automatic wait_idle(input int limit_cycles, input string what);
    logic [31:0] status;
    longint start;
    start = cycle;
    do begin
      apb_checked(1'b0, ADDR_STATUS, 32'h0, 0, what, status);
      if (cycle - start > limit_cycles) begin
        fail($sformatf("%s: STATUS reads 0x%08h, not idle, after %0d cycles", what, status, limit_cycles));
        return;
      end
    end while (status[1:0] != 2'b10);
  endtask

  // Clock gates that ran in a watched stretch, reported by the gate monitors
  // that the project's own run binds. Sign-off's runs bind none, since its
  // bench may not reach inside the design; +watch_gates makes a run without
  // one fail.
  task automatic check_gate_watch(string stretch);
    if (gates_watched == 0) begin
      if ($test$plusargs("watch_gates"))
        fail($sformatf("%s: no clock gate is watched", stretch));
      else
        note($sformatf("%s: clock gates not watched, no gate monitor is bound", stretch));
      return;
    end
    note($sformatf("%s: %0d clock gates watched, %0d clocked where they must not", stretch, gates_watched,
                   gates_clocked));
    if (gates_clocked != 0)
      fail($sformatf("%s: %0d clock gates clocked", stretch, gates_clocked));
  endtask

  // nothing of the waiting cluster leaves the block while it is stopped
  localparam int STOPPED_WATCH_CYCLES = 1500;
  localparam int SKID_BEATS = 2;

  // idle stretch after a stop with no cluster behind it
  localparam int IDLE_SETTLE_CYCLES = 100;
  localparam int IDLE_WATCH_CYCLES = 400;

  int clusters_offset = 0;

  // Checks a stop after flagged cluster r whose end record has been received:
  // busy falls, and for a stretch no record of r + 1 leaves the block and no
  // more triangle beats of r + 1 are taken than the skid buffer holds; then
  // the software sequence reads CONTROL, ERRORS and CLUSTERS.
  task automatic check_stopped(input int r, input logic [31:0] control, input string what);
    logic [31:0] status;
    if (!o_stops[r % set_results])
      $fatal(1, "%s: the model does not stop after cluster %0d of set %s", what, r, set_name);
    wait_not_busy(4000, what, status);
    idle(STOPPED_WATCH_CYCLES);
    if (last_begun > r)
      fail($sformatf("%s: cluster %0d sent records after the stop at cluster %0d", what, last_begun, r));
    if (triangles_taken(r + 1) > SKID_BEATS)
      fail($sformatf("%s: %0d triangle beats of cluster %0d taken after the stop at cluster %0d, the skid buffer holds %0d",
                     what, triangles_taken(r + 1), r + 1, r, SKID_BEATS));
    apb_checked(1'b0, ADDR_STATUS, 32'h0, 0, what, status);
    if (status[1:0] != 2'b00)
      fail($sformatf("%s: STATUS reads 0x%08h while stopped with a cluster waiting, expected neither busy nor idle",
                     what, status));
    expect_register(ADDR_CONTROL, control, CORE_WAIT_BOUND, {what, ": CONTROL at the stop"});
    expect_register(ADDR_ERRORS, o_stop_errors[r % set_results] | ERRORS_STOPPED, CORE_WAIT_BOUND,
                    {what, ": ERRORS at the stop"});
    expect_register(ADDR_CLUSTERS, clusters_offset + clusters_model(r), CORE_WAIT_BOUND,
                    {what, ": CLUSTERS at the stop"});
    note($sformatf("%s: stopped after cluster %0d with cluster %0d waiting (%0d of its triangle beats taken)", what,
                   r, r + 1, triangles_taken(r + 1)));
  endtask

  longint resume_cycle = 0;

  // the rest of the software sequence: clear ERRORS with 0x3FF, then write enable 1
  task automatic resume(input string what);
    write_register(ADDR_ERRORS, ERRORS_ALL, {what, ": ERRORS clear"});
    expect_register(ADDR_ERRORS, 32'h0, CORE_WAIT_BOUND, {what, ": ERRORS after the clear with 0x3FF"});
    resume_cycle = cycle;
    write_register(ADDR_CONTROL, CONTROL_RUN_AND_STOP, {what, ": CONTROL resume"});
  endtask

  task automatic check_resumed(input int r, input string what);
    wait_done(r, 6000, $sformatf("%s: cluster %0d after the resume", what, r));
    if (begin_cycle[r] < resume_cycle)
      fail($sformatf("%s: cluster %0d sent its first record at cycle %0d, before the resume at cycle %0d", what, r,
                     begin_cycle[r], resume_cycle));
  endtask

  // E1: back-to-back full clusters, the flagged cluster's successor loaded and waiting
  task automatic test_back_to_back();
    load_set("stop_full");
    write_register(ADDR_CONTROL, CONTROL_RUN_AND_STOP, "CONTROL stop_on_error");
    expect_register(ADDR_CONTROL, CONTROL_RUN_AND_STOP, CORE_WAIT_BOUND, "CONTROL after the write");
    for (int stop = 1; stop <= 3; stop += 2) begin
      string what;
      what = $sformatf("E1 stop after cluster %0d", stop);
      send_results(stop == 1 ? 0 : 3, stop == 1 ? 3 : 3);
      wait_done(stop, 8000, what);
      if (leaf_vertices_next[stop] != vertex_end(stop + 1) - vertex_start(stop + 1))
        fail($sformatf("%s: %0d of %0d vertex beats of cluster %0d were taken at the first leaf record of cluster %0d; the test needs it loaded",
                       what, leaf_vertices_next[stop], vertex_end(stop + 1) - vertex_start(stop + 1), stop + 1, stop));
      check_stopped(stop, CONTROL_STOP_ON_ERROR, what);
      resume(what);
      check_resumed(stop + 1, what);
    end
    wait_drained(8000, "clusters after the second stop");
    expect_register(ADDR_CLUSTERS, 32'd6, CORE_WAIT_BOUND, "CLUSTERS at the end");
    expect_register(ADDR_ERRORS, 32'h0, CORE_WAIT_BOUND, "ERRORS at the end");
    expect_register(ADDR_CONTROL, CONTROL_RUN_AND_STOP, CORE_WAIT_BOUND, "CONTROL at the end");
  endtask

  // E1 with the successor's vertices late: in the shell pass, and after the stop
  task automatic test_late_vertices();
    logic [31:0] status;
    longint start;
    load_set("stop_full");
    write_register(ADDR_CONTROL, CONTROL_RUN_AND_STOP, "CONTROL stop_on_error");

    // vertices of cluster 2 sent from the last direction record of cluster 1
    @(negedge clk);
    for (int r = 0; r < 3; r++)
      expected.push_back(r);
    vtx_stop = vertex_end(1);
    tri_stop = triangle_end(2);
    start = cycle;
    while (!(last_begun == 1 && record_index >= v_count[o_vertex_cluster[1]])
           && !late(start, 8000, "last direction record of cluster 1"))
      @(posedge clk);
    @(negedge clk);
    vtx_stop = vertex_end(2);
    note("vertices of cluster 2 sent from the last direction record of cluster 1");
    wait_done(1, 4000, "end record of cluster 1");
    check_stopped(1, CONTROL_STOP_ON_ERROR, "E1 stop with the next vertices in the shell pass");
    resume("E1 stop with the next vertices in the shell pass");
    check_resumed(2, "E1 stop with the next vertices in the shell pass");

    // vertices of cluster 4 sent once the block is seen stopped
    @(negedge clk);
    expected.push_back(3);
    expected.push_back(4);
    vtx_stop = vertex_end(3);
    tri_stop = triangle_end(4);
    wait_done(3, 8000, "end record of cluster 3");
    check_stopped(3, CONTROL_STOP_ON_ERROR, "E1 stop with the next vertices after it");
    @(negedge clk);
    vtx_stop = vertex_end(4);
    idle(STOPPED_WATCH_CYCLES);
    if (vertices_taken(4) > SKID_BEATS)
      fail($sformatf("E1 stop with the next vertices after it: %0d vertex beats of cluster 4 taken while stopped, the skid buffer holds %0d",
                     vertices_taken(4), SKID_BEATS));
    if (last_begun > 3)
      fail("E1 stop with the next vertices after it: cluster 4 sent records while stopped");
    apb_checked(1'b0, ADDR_STATUS, 32'h0, 0, "STATUS while stopped", status);
    if (status[0])
      fail("E1 stop with the next vertices after it: STATUS.busy reads 1 while stopped");
    expect_register(ADDR_CLUSTERS, 32'd4, CORE_WAIT_BOUND, "CLUSTERS while stopped");
    note($sformatf("%0d vertex beats of cluster 4 taken while stopped", vertices_taken(4)));
    resume("E1 stop with the next vertices after it");
    check_resumed(4, "E1 stop with the next vertices after it");
    send_results(5, 1);
    wait_drained(8000, "clusters after the late vertices");
    expect_register(ADDR_CLUSTERS, 32'd6, CORE_WAIT_BOUND, "CLUSTERS at the end");
  endtask

  // E2: a resume, then a second flagged cluster. The first stop is cleared as
  // a driver of releases 1.2 and 1.3 clears it, with 0x1FF, which leaves
  // stopped set; the second clears stopped alone, then the rest.
  task automatic test_resume();
    load_set("stop_resume");
    write_register(ADDR_CONTROL, CONTROL_RUN_AND_STOP, "CONTROL stop_on_error");
    send_results(0, 4);
    for (int stop = 1; stop <= 2; stop++) begin
      string what;
      what = $sformatf("E2 stop %0d, after cluster %0d", stop, stop);
      wait_done(stop, 8000, what);
      check_stopped(stop, CONTROL_STOP_ON_ERROR, what);
      if (stop == 1) begin
        write_register(ADDR_ERRORS, ERRORS_RECORDS, {what, ": ERRORS clear with 0x1FF"});
        expect_register(ADDR_ERRORS, ERRORS_STOPPED, CORE_WAIT_BOUND, {what, ": ERRORS after the clear with 0x1FF"});
        resume_cycle = cycle;
        write_register(ADDR_CONTROL, CONTROL_RUN_AND_STOP, {what, ": CONTROL resume with stopped set"});
      end else begin
        write_register(ADDR_ERRORS, ERRORS_STOPPED, {what, ": ERRORS clear of bit 9"});
        expect_register(ADDR_ERRORS, o_stop_errors[stop], CORE_WAIT_BOUND,
                        {what, ": ERRORS after the clear of bit 9 alone"});
        resume(what);
      end
      check_resumed(stop + 1, what);
    end
    wait_drained(8000, "clusters after the two stops");
    expect_register(ADDR_CLUSTERS, 32'd4, CORE_WAIT_BOUND, "CLUSTERS at the end");
    expect_register(ADDR_ERRORS, 32'h0, CORE_WAIT_BOUND, "ERRORS at the end");
  endtask

  // E3: a stray triangle beat and a dropped cluster do not stop; the flagged cluster does
  task automatic test_stray_and_drop();
    load_set("stop_stray");
    if (set_vertex_clusters != 4 || set_triangle_clusters != 3 || set_results != 3
        || t_start[1] != t_start[0] + t_beats[0] + 1 || (o_stop_errors[1] & 32'h120) != 32'h120)
      $fatal(1, "case set stop_stray: the stray beat or the drop is not where this test expects it");
    write_register(ADDR_CONTROL, CONTROL_RUN_AND_STOP, "CONTROL stop_on_error");
    send_set();
    wait_done(0, 6000, "E3: the first cluster");
    wait_done(1, 8000, "E3: the flagged cluster after the stray triangle beat and the dropped cluster");
    check_stopped(1, CONTROL_STOP_ON_ERROR, "E3 stop after the flagged cluster");
    resume("E3 stop after the flagged cluster");
    check_resumed(2, "E3 stop after the flagged cluster");
    wait_drained(8000, "clusters after the stray beat and the drop");
    expect_register(ADDR_CLUSTERS, 32'd3, CORE_WAIT_BOUND, "CLUSTERS at the end");
    expect_register(ADDR_ERRORS, 32'h0, CORE_WAIT_BOUND, "ERRORS at the end");
  endtask

  // E4: a CONTROL or ERRORS write that the core applies at the stop edge
  int next_pair = 0;
  longint p0_cycle = 0;

  // One trial on the next flagged and clean pair of stop_edge: from a pclk
  // edge, the streams start after offset clk edges, and a write of value to
  // address (none when value is negative) starts pclk_delay pclk edges later.
  // recorded is ERRORS.stopped as the trial must leave it. Returns whether the
  // block stopped after the flagged cluster, with every check done and the
  // block left idle with CONTROL at 0x5 and ERRORS clear.
  task automatic trial(input int offset, input logic [11:0] address, input int value, input int pclk_delay,
                       input bit recorded, output bit stopped, output longint leaf_offset,
                       input logic [31:0] prior = CONTROL_RUN_AND_STOP);
    int r;
    string what;
    string register_name;
    logic [31:0] data;
    logic [31:0] status;
    logic [31:0] control;
    logic [31:0] errors;
    bit error;
    int wait_states;
    r = next_pair;
    next_pair += 2;
    if (address == ADDR_CONTROL)
      register_name = "CONTROL";
    else
      register_name = "ERRORS";
    what = value < 0 ? $sformatf("trial at offset %0d with no write", offset)
         : $sformatf("%s write of 0x%0h at offset %0d with CONTROL at 0x%0h before it", register_name, value, offset,
                     prior);
    control = value >= 0 && address == ADDR_CONTROL ? 32'(value) & CONTROL_RUN_AND_STOP : CONTROL_RUN_AND_STOP;
    errors = o_stop_errors[r % set_results] | (recorded ? ERRORS_STOPPED : 32'h0);
    if (prior != CONTROL_RUN_AND_STOP)
      write_register(ADDR_CONTROL, prior, {what, ": CONTROL before the trial"});
    @(posedge pclk);
    p0_cycle = cycle;
    fork
      begin
        repeat (offset) @(posedge clk);
        @(negedge clk);
        expected.push_back(r);
        expected.push_back(r + 1);
        vtx_stop = vertex_end(r + 1);
        tri_stop = triangle_end(r + 1);
      end
      begin
        if (value >= 0) begin
          repeat (pclk_delay) @(posedge pclk);
          apb_access(1'b1, address, 32'(value), data, error, wait_states);
          if (error || apb_aborted)
            fail($sformatf("%s: the write failed", what));
        end
      end
    join
    wait_done(r, 4000, $sformatf("%s: flagged cluster %0d", what, r));
    leaf_offset = leaf_cycle[r] - p0_cycle;
    wait_not_busy(4000, what, status);
    idle(600);
    stopped = last_begun == r && triangles_taken(r + 1) <= SKID_BEATS;
    if (stopped) begin
      expect_register(ADDR_CONTROL, control & CONTROL_STOP_ON_ERROR, CORE_WAIT_BOUND, {what, ": CONTROL while stopped"});
      expect_register(ADDR_ERRORS, errors, CORE_WAIT_BOUND, {what, ": ERRORS while stopped"});
      expect_register(ADDR_CLUSTERS, clusters_offset + clusters_model(r), CORE_WAIT_BOUND,
                      {what, ": CLUSTERS while stopped"});
      resume(what);
      wait_done(r + 1, 3000, $sformatf("%s: loaded cluster %0d did not run after the resume, so it was flushed",
                                       what, r + 1));
    end else if (value < 0 || address != ADDR_CONTROL) begin
      fail($sformatf("%s: the flagged cluster %0d did not stop the block", what, r));
      wait_done(r + 1, 3000, $sformatf("%s: cluster %0d", what, r + 1));
      write_register(ADDR_ERRORS, ERRORS_ALL, {what, ": ERRORS clear"});
      write_register(ADDR_CONTROL, CONTROL_RUN_AND_STOP, {what, ": CONTROL back to 0x5"});
    end else begin
      wait_done(r + 1, 3000, $sformatf("%s: cluster %0d", what, r + 1));
      expect_register(ADDR_CONTROL, control, CORE_WAIT_BOUND, {what, ": CONTROL after the write"});
      expect_register(ADDR_ERRORS, errors, CORE_WAIT_BOUND, {what, ": ERRORS after the clusters"});
      write_register(ADDR_ERRORS, ERRORS_ALL, {what, ": ERRORS clear"});
      write_register(ADDR_CONTROL, CONTROL_RUN_AND_STOP, {what, ": CONTROL back to 0x5"});
    end
    if (stopped)
      note($sformatf("%s: stopped after the flagged cluster; its first leaf record came %0d clk edges after the pclk edge",
                     what, leaf_offset));
    else
      note($sformatf("%s: went on to the next cluster; the flagged one's first leaf record came %0d clk edges after the pclk edge",
                     what, leaf_offset));
  endtask

  task automatic test_write_at_stop();
    bit stopped;
    longint leaf_offset;
    int pclk_delay;
    int low;
    int high;
    int middle;
    localparam int HIGHEST_OFFSET = 96;
    load_set("stop_edge");
    write_register(ADDR_CONTROL, CONTROL_RUN_AND_STOP, "CONTROL stop_on_error");

    // the stop edge against the pclk edge that starts a trial, from the leaf records
    trial(0, ADDR_CONTROL, -1, 0, 1'b1, stopped, leaf_offset);
    if (!stopped)
      fail("E4: the flagged cluster of the first trial did not stop the block");
    pclk_delay = int'(leaf_offset / 9) + 1;

    // Offsets bracket the stop edge: at offset 0 the write lands after it, at
    // the highest offset before it. A write of 0x7 leaves the block stopped
    // exactly when the core applies it at or before the stop edge.
    trial(0, ADDR_CONTROL, 7, pclk_delay, 1'b1, stopped, leaf_offset);
    if (stopped)
      fail("E4: a write of 0x7 at offset 0 lands at or before the stop edge; the sweep does not bracket it");
    trial(HIGHEST_OFFSET, ADDR_CONTROL, 7, pclk_delay, 1'b1, stopped, leaf_offset);
    if (!stopped)
      fail($sformatf("E4: a write of 0x7 at offset %0d lands after the stop edge; the sweep does not bracket it",
                     HIGHEST_OFFSET));
    low = 0;
    high = HIGHEST_OFFSET;
    while (high - low > 1 && error_count == 0) begin
      middle = (low + high) / 2;
      trial(middle, ADDR_CONTROL, 7, pclk_delay, 1'b1, stopped, leaf_offset);
      if (stopped)
        high = middle;
      else
        low = middle;
    end
    note($sformatf("E4: a write of 0x7 leaves the block stopped from offset %0d on", high));

    // A write of 0x1 clears stop_on_error, so it stops the block only when the
    // core applies it at the stop edge itself: one edge earlier the stop is
    // off, one edge later the write resumes. So the write lands on the edge.
    trial(high, ADDR_CONTROL, 1, pclk_delay, 1'b1, stopped, leaf_offset);
    if (!stopped)
      fail($sformatf("E4: the write of 0x1 at offset %0d did not stop the block, so no write landed on the stop edge, or a write at the stop edge won over the stop",
                     high));
    else
      note($sformatf("E4: at offset %0d the write lands on the stop edge", high));

    // the writes at the stop edge
    trial(high, ADDR_CONTROL, 7, pclk_delay, 1'b1, stopped, leaf_offset);
    if (!stopped)
      fail("E4: a write of 0x7 at the stop edge left enable at 1");
    trial(high, ADDR_CONTROL, 6, pclk_delay, 1'b1, stopped, leaf_offset);
    if (!stopped)
      fail("E4: a write of 0x6 at the stop edge left enable at 1");

    // one edge after the stop edge a write of enable 1 is the resume; one
    // edge before it a write of stop_on_error 0 turns the stop off
    trial(high - 1, ADDR_CONTROL, 7, pclk_delay, 1'b1, stopped, leaf_offset);
    if (stopped)
      fail("E4: a write of 0x7 one edge after the stop edge did not resume the block");
    trial(high + 1, ADDR_CONTROL, 1, pclk_delay, 1'b0, stopped, leaf_offset);
    if (stopped)
      fail("E4: a write of 0x1 one edge before the stop edge did not turn the stop off");

    // the stop takes stop_on_error from before the edge, not the written one
    trial(high, ADDR_CONTROL, 7, pclk_delay, 1'b0, stopped, leaf_offset, CONTROL_ENABLE);
    if (stopped)
      fail("E4: with stop_on_error at 0, a write of 0x7 at the stop edge stopped the block");

    // A clear with 0x3FF at the stop edge leaves stopped set. One edge later
    // it clears stopped; one edge earlier it comes first and the stop sets it.
    trial(high, ADDR_ERRORS, ERRORS_ALL, pclk_delay, 1'b1, stopped, leaf_offset);
    trial(high - 1, ADDR_ERRORS, ERRORS_ALL, pclk_delay, 1'b0, stopped, leaf_offset);
    trial(high + 1, ADDR_ERRORS, ERRORS_ALL, pclk_delay, 1'b1, stopped, leaf_offset);
    expect_register(ADDR_CLUSTERS, next_pair, CORE_WAIT_BOUND, "CLUSTERS after the trials");
  endtask

  // every end-record flag stops the block: one flagged cluster of each kind,
  // each followed by a clean one that waits
  task automatic test_every_flag();
    string what;
    int stops;
    load_set("stop_kinds");
    write_register(ADDR_CONTROL, CONTROL_RUN_AND_STOP, "CONTROL stop_on_error");
    send_set();
    stops = 0;
    for (int r = 0; r < set_results; r++) begin
      if (!o_stops[r])
        continue;
      what = $sformatf("stop after cluster %0d with ERRORS 0x%03h", r, o_stop_errors[r]);
      wait_done(r, 8000, what);
      check_stopped(r, CONTROL_STOP_ON_ERROR, what);
      resume(what);
      check_resumed(r + 1, what);
      stops++;
    end
    wait_drained(8000, $sformatf("clusters after %0d stops", stops));
    expect_register(ADDR_CLUSTERS, set_results, CORE_WAIT_BOUND, "CLUSTERS at the end");
    expect_register(ADDR_ERRORS, 32'h0, CORE_WAIT_BOUND, "ERRORS at the end");
  endtask

  // stop_on_error at 0: flagged clusters do not stop the block; the bit is
  // taken at the edge that loads the end record
  task automatic test_no_stop();
    write_register(ADDR_CONTROL, CONTROL_STOP_ON_ERROR, "CONTROL write of 0x4");
    expect_register(ADDR_CONTROL, CONTROL_STOP_ON_ERROR, CORE_WAIT_BOUND, "CONTROL after writing 0x4");
    write_register(ADDR_CONTROL, CONTROL_ENABLE, "CONTROL write of 0x1");
    expect_register(ADDR_CONTROL, CONTROL_ENABLE, CORE_WAIT_BOUND, "CONTROL after writing 0x1");

    load_set("stop_off");
    for (int r = 0; r < set_results; r++)
      if (o_stops[r])
        $fatal(1, "case set stop_off: the model stops after cluster %0d", r);
    send_set();
    wait_drained(40000, "error clusters with stop_on_error at 0");
    expect_register(ADDR_CLUSTERS, set_results, CORE_WAIT_BOUND, "CLUSTERS after the error clusters");
    expect_register(ADDR_ERRORS, set_errors_expected, CORE_WAIT_BOUND, "ERRORS after the error clusters");
    expect_register(ADDR_CONTROL, CONTROL_ENABLE, CORE_WAIT_BOUND, "CONTROL after the error clusters");
    clusters_offset = set_results;

    // stop_on_error cleared while a flagged cluster's triangles wait: no stop
    load_set("stop_edge");
    @(negedge clk);
    vtx_position = 0;
    tri_position = 0;
    vtx_stop = 0;
    tri_stop = 0;
    write_register(ADDR_ERRORS, ERRORS_ALL, "ERRORS clear");
    write_register(ADDR_CONTROL, CONTROL_RUN_AND_STOP, "CONTROL write of 0x5");
    @(negedge clk);
    expected.push_back(0);
    expected.push_back(1);
    vtx_stop = vertex_end(1);
    tri_stop = triangle_start(0) + 10;
    idle(400);
    write_register(ADDR_CONTROL, CONTROL_ENABLE, "CONTROL write of 0x1 in a triangle pass");
    @(negedge clk);
    tri_stop = triangle_end(1);
    wait_drained(6000, "flagged cluster after stop_on_error was cleared in its triangle pass");
    expect_register(ADDR_CONTROL, CONTROL_ENABLE, CORE_WAIT_BOUND, "CONTROL after the flagged cluster");
    expect_register(ADDR_ERRORS, o_stop_errors[0], CORE_WAIT_BOUND, "ERRORS after the flagged cluster");

    // and set while the next one's triangles wait: it stops there
    write_register(ADDR_ERRORS, ERRORS_ALL, "ERRORS clear");
    @(negedge clk);
    expected.push_back(2);
    expected.push_back(3);
    vtx_stop = vertex_end(3);
    tri_stop = triangle_start(2) + 10;
    idle(400);
    write_register(ADDR_CONTROL, CONTROL_RUN_AND_STOP, "CONTROL write of 0x5 in a triangle pass");
    @(negedge clk);
    tri_stop = triangle_end(3);
    wait_done(2, 6000, "flagged cluster after stop_on_error was set in its triangle pass");
    check_stopped(2, CONTROL_STOP_ON_ERROR, "stop_on_error set in the triangle pass");
    resume("stop_on_error set in the triangle pass");
    check_resumed(3, "stop_on_error set in the triangle pass");
    wait_drained(6000, "clusters after the stop");
  endtask

  // each reset alone while stopped, then an access in the first cycle after
  // it; then a stop with nothing behind it, cleared in idle
  task automatic test_resets_stopped();
    realtime reset_start;
    logic [31:0] data;
    logic [31:0] status;
    bit error;
    int wait_states;
    int okay_read;
    load_set("stop_edge");
    write_register(ADDR_CONTROL, CONTROL_RUN_AND_STOP, "CONTROL stop_on_error");
    send_results(0, 2);
    wait_done(0, 4000, "flagged cluster 0");
    check_stopped(0, CONTROL_STOP_ON_ERROR, "stop before the core reset");

    // core reset alone: the stop and stop_on_error are cleared, cluster 1 is lost
    note("core reset alone for 60 ns while stopped");
    reset_start = $realtime;
    rst_n = 1'b0;
    repeat (5) @(posedge clk);
    @(negedge clk);
    forget_clusters();
    vtx_position = vertex_start(2);
    tri_position = triangle_start(2);
    vtx_restart = 1'b1;
    tri_restart = 1'b1;
    vtx_stop = vtx_position;
    tri_stop = tri_position;
    #(60.0 - ($realtime - reset_start));
    rst_n = 1'b1;

    // ERRORS read back to back from the first pclk cycle on: reads that still
    // see the core in reset end with apb_pslverr, and the first that ends OKAY
    // reads the reset value, stopped cleared
    okay_read = 0;
    for (int n = 1; n <= 8 && okay_read == 0 && !apb_aborted; n++) begin
      apb_access(1'b0, ADDR_ERRORS, 32'h0, data, error, wait_states);
      if (apb_aborted) begin
        fail("ERRORS read after the core reset has no apb_pready");
      end else if (!error) begin
        okay_read = n;
        if (data != 32'h0)
          fail($sformatf("ERRORS read %0d after the core reset reads 0x%08h, expected its reset value 0", n, data));
      end
    end
    if (okay_read == 0 && !apb_aborted)
      fail("none of 8 ERRORS reads after the core reset ended OKAY");
    note($sformatf("ERRORS read from the first pclk cycle after the core reset: read %0d is the first to end OKAY",
                   okay_read));
    wait_core_out_of_reset();
    expect_register(ADDR_CONTROL, CONTROL_ENABLE, CORE_WAIT_BOUND, "CONTROL after the core reset");
    expect_register(ADDR_ERRORS, 32'h0, CORE_WAIT_BOUND, "ERRORS after the core reset");
    expect_register(ADDR_CLUSTERS, 32'h0, CORE_WAIT_BOUND, "CLUSTERS after the core reset");

    // with stop_on_error back at 0 the next flagged cluster does not stop
    send_results(2, 2);
    wait_drained(6000, "clusters 2 and 3 after the core reset");
    expect_register(ADDR_CLUSTERS, 32'd2, CORE_WAIT_BOUND, "CLUSTERS after clusters 2 and 3");
    expect_register(ADDR_ERRORS, o_stop_errors[2], CORE_WAIT_BOUND, "ERRORS after clusters 2 and 3");
    expect_register(ADDR_CONTROL, CONTROL_ENABLE, CORE_WAIT_BOUND, "CONTROL after clusters 2 and 3");

    // APB reset alone: the core stays stopped and keeps its registers
    clusters_offset = -2;
    write_register(ADDR_ERRORS, ERRORS_ALL, "ERRORS clear");
    write_register(ADDR_CONTROL, CONTROL_RUN_AND_STOP, "CONTROL stop_on_error");
    send_results(4, 2);
    wait_done(4, 4000, "flagged cluster 4");
    check_stopped(4, CONTROL_STOP_ON_ERROR, "stop before the APB reset");
    note("APB reset alone for 60 ns while stopped");
    #($urandom_range(9000) / 1000.0);
    presetn = 1'b0;
    #60;
    presetn = 1'b1;
    expect_register(ADDR_ERRORS, o_stop_errors[4] | ERRORS_STOPPED, RESET_WAIT_BOUND + CORE_WAIT_BOUND,
                    "ERRORS read in the first cycle after the APB reset");
    expect_register(ADDR_CONTROL, CONTROL_STOP_ON_ERROR, CORE_WAIT_BOUND, "CONTROL after the APB reset");
    expect_register(ADDR_CLUSTERS, 32'd3, CORE_WAIT_BOUND, "CLUSTERS after the APB reset");
    expect_register(ADDR_ID, ID_VALUE, 0, "ID after the APB reset");
    idle(STOPPED_WATCH_CYCLES);
    if (last_begun > 4 || triangles_taken(5) > SKID_BEATS)
      fail("the APB reset alone let cluster 5 start while the block was stopped");
    resume("stop across the APB reset");
    check_resumed(5, "stop across the APB reset");
    wait_drained(6000, "cluster 5 after the APB reset");
    expect_register(ADDR_CLUSTERS, 32'd4, CORE_WAIT_BOUND, "CLUSTERS after cluster 5");

    // stopped with no cluster behind the flagged one, so the block goes idle
    // and every unit gate closes; stopped is read and cleared in idle
    send_results(6, 1);
    wait_done(6, 4000, "flagged cluster 6 with no cluster behind it");
    wait_idle(4000, "stop with no cluster behind it");
    idle(IDLE_SETTLE_CYCLES);
    @(negedge clk);
    gate_watch = WATCH_IDLE;
    idle(IDLE_WATCH_CYCLES);
    @(negedge clk);
    gate_watch = WATCH_IDLE_ACCESS;
    expect_register(ADDR_ERRORS, o_stop_errors[6] | ERRORS_STOPPED, CORE_WAIT_BOUND, "ERRORS in idle after the stop");
    write_register(ADDR_ERRORS, ERRORS_STOPPED, "ERRORS clear of bit 9 in idle");
    expect_register(ADDR_ERRORS, o_stop_errors[6], CORE_WAIT_BOUND, "ERRORS after the clear of bit 9 in idle");
    write_register(ADDR_ERRORS, ERRORS_ALL, "ERRORS clear with 0x3FF in idle");
    expect_register(ADDR_ERRORS, 32'h0, CORE_WAIT_BOUND, "ERRORS after the clear with 0x3FF in idle");
    expect_register(ADDR_CONTROL, CONTROL_STOP_ON_ERROR, CORE_WAIT_BOUND, "CONTROL in idle after the stop");
    apb_checked(1'b0, ADDR_STATUS, 32'h0, 0, "STATUS after the accesses in idle", status);
    if (status[1:0] != 2'b10)
      fail($sformatf("STATUS reads 0x%08h after the accesses in idle, expected idle", status));
    @(negedge clk);
    gate_watch = WATCH_NONE;
    check_gate_watch("stopped in idle");
    write_register(ADDR_CONTROL, CONTROL_RUN_AND_STOP, "CONTROL resume in idle");
    expect_register(ADDR_CLUSTERS, 32'd5, CORE_WAIT_BOUND, "CLUSTERS at the end");
  endtask

  // watchdog
  int watchdog_us = 200;

  initial begin
    int seed;
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("watchdog_us=%d", watchdog_us));
    note($sformatf("test %s, clk %0.3f ns, pclk %0.3f ns", test_name, clk_period, pclk_period));
    initial_reset();
    case (test_name)
      "back_to_back": test_back_to_back();
      "late_vertices": test_late_vertices();
      "resume": test_resume();
      "stray_and_drop": test_stray_and_drop();
      "write_at_stop": test_write_at_stop();
      "no_stop": test_no_stop();
      "resets_stopped": test_resets_stopped();
      "every_flag": test_every_flag();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    // nothing more may arrive
    idle(300);
    if (expected.size() != 0 || current_output >= 0)
      fail($sformatf("%0d clusters still expected", expected.size() + (current_output >= 0)));
    finish_run();
  end

  initial begin
    #1;
    #(real'(watchdog_us) * 1000.0);
    fail($sformatf("watchdog: test %s still running after %0d us", test_name, watchdog_us));
    finish_run();
  end

  function automatic void finish_run();
    note($sformatf("%0d clusters, %0d records checked against the model, %0d differ", results_done, records_checked,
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
