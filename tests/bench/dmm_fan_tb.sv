module dmm_fan_tb;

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
  string test_name = "fan_intake";

  function automatic void fail(string text);
    error_count++;
    if (error_count <= 100)
      $display("[%0.3f ns] error: %s", $realtime, text);
  endfunction

  function automatic void note(string text);
    $display("[%0.3f ns] %s", $realtime, text);
  endfunction

  // A triangle pass takes its triangles one a cycle plus a fill of 12 cycles,
  // whatever vertices they share.
  localparam int TRIANGLE_FILL = 12;

  // stated cluster period of full clusters by lane count
  function automatic int period_bound(int lanes);
    case (lanes)
      1: return 1207;
      2: return 840;
      default: return 0;
    endcase
  endfunction

  // case set, as the generator writes it
  // The rim-step sets hold up to 126 clusters, more than the top bench's
  // depths allow, so the bench sizes its own memories.
  localparam int SET_CLUSTERS = 128;
  localparam int SET_VTX_DEPTH = 32768;
  localparam int SET_TRI_DEPTH = 32768;
  localparam int SET_EXP_DEPTH = 32768;
  localparam int SET_IDX_DEPTH = 4096;

  logic [127:0] vtx_mem [SET_VTX_DEPTH];
  logic [63:0] tri_mem [SET_TRI_DEPTH];
  logic [127:0] exp_mem [SET_EXP_DEPTH];
  logic [31:0] idx_mem [SET_IDX_DEPTH];
  logic [31:0] step_mem [SET_CLUSTERS];

  string set_name = "";
  int set_results = 0;
  int set_vtx_beats = 0;
  int set_tri_beats = 0;
  int set_errors_expected = 0;
  int v_start [SET_CLUSTERS];
  int v_beats [SET_CLUSTERS];
  int v_count [SET_CLUSTERS];
  int t_start [SET_CLUSTERS];
  int t_beats [SET_CLUSTERS];
  int o_vertex_cluster [SET_CLUSTERS];
  int o_triangle_cluster [SET_CLUSTERS];
  int o_exp_start [SET_CLUSTERS];
  int o_exp_count [SET_CLUSTERS];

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
    set_results = int'(idx_mem[2]);
    set_vtx_beats = int'(idx_mem[3]);
    set_tri_beats = int'(idx_mem[4]);
    set_errors_expected = int'(idx_mem[7]);
    if (set_results < 1 || set_results > SET_CLUSTERS || vertex_clusters != set_results
        || triangle_clusters != set_results || set_vtx_beats > SET_VTX_DEPTH || set_tri_beats > SET_TRI_DEPTH
        || int'(idx_mem[5]) > SET_EXP_DEPTH)
      $fatal(1, "case set %s does not fit the bench", name);
    base = 16;
    for (int i = 0; i < vertex_clusters; i++) begin
      v_start[i] = int'(idx_mem[base]);
      v_beats[i] = int'(idx_mem[base + 1]);
      v_count[i] = int'(idx_mem[base + 3]);
      base += 8;
    end
    for (int i = 0; i < triangle_clusters; i++) begin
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
      if (o_vertex_cluster[i] != i || o_triangle_cluster[i] != i)
        $fatal(1, "case set %s: result %0d does not pair clusters %0d in order", name, i, i);
      base += 8;
    end
    note($sformatf("case set %s: %0d clusters, ERRORS 0x%03h in all", name, set_results, set_errors_expected));
  endtask

  function automatic int vertex_end(int r);
    return v_start[r] + v_beats[r];
  endfunction

  function automatic int triangle_end(int r);
    return t_start[r] + t_beats[r];
  endfunction

  // source positions
  int vtx_position = 0;
  int vtx_stop = 0;
  int tri_position = 0;
  int tri_stop = 0;

  // Triangle beats taken, by cluster: the cycles from the first beat taken to
  // the last, and the cycles in between at which a beat was offered and
  // tri_ready was low.
  longint first_taken [SET_CLUSTERS];
  longint last_taken [SET_CLUSTERS];
  int ready_low [SET_CLUSTERS];
  int taking = -1;

  function automatic int triangle_cluster_at(int position);
    for (int r = 0; r < set_results; r++)
      if (position >= t_start[r] && position < triangle_end(r))
        return r;
    return -1;
  endfunction

  function automatic void watch_triangle_beat();
    int r;
    r = triangle_cluster_at(tri_position);
    if (r < 0)
      return;
    if (tri_ready) begin
      if (tri_position == t_start[r]) begin
        first_taken[r] = cycle;
        ready_low[r] = 0;
        taking = r;
      end
      if (tri_position == triangle_end(r) - 1) begin
        last_taken[r] = cycle;
        taking = -1;
      end
    end else if (r == taking) begin
      ready_low[r]++;
    end
  endfunction

  // sources: each sends its beats in order up to its stop position, with no gap
  always @(posedge clk) begin
    if (vtx_valid && vtx_ready)
      vtx_position++;
    if (vtx_valid && !vtx_ready) begin
      vtx_valid <= 1'b1;
    end else if (vtx_position < vtx_stop) begin
      vtx_valid <= 1'b1;
      vtx_data <= vtx_mem[vtx_position];
    end else begin
      vtx_valid <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (rst_n && tri_valid)
      watch_triangle_beat();
    if (tri_valid && tri_ready)
      tri_position++;
    if (tri_valid && !tri_ready) begin
      tri_valid <= 1'b1;
    end else if (tri_position < tri_stop) begin
      tri_valid <= 1'b1;
      tri_data <= tri_mem[tri_position];
    end else begin
      tri_valid <= 1'b0;
    end
  end

  function automatic int intake_cycles(int r);
    return int'(last_taken[r] - first_taken[r]) + 1;
  endfunction

  // result sink, always ready, and scoreboard
  int expected [$];
  int current_output = -1;
  int record_index = 0;
  int result_mismatches = 0;
  int results_done = 0;
  int last_done = -1;
  int records_checked = 0;
  int record_mismatches = 0;
  longint end_cycle [$];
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
    end
    model = exp_mem[o_exp_start[current_output] + record_index];
    records_checked++;
    if (record != model) begin
      record_mismatches++;
      result_mismatches++;
      if (result_mismatches <= 3)
        fail($sformatf("set %s cluster %0d record %0d (cycle %0d): model %s, block %s", set_name, current_output,
                       record_index, cycle, record_text(model), record_text(record)));
    end
    record_index++;
    if (record_index == o_exp_count[current_output] || record[127:126] == 2'd3) begin
      if (record_index != o_exp_count[current_output])
        fail($sformatf("set %s cluster %0d: end record after %0d records, model sends %0d", set_name,
                       current_output, record_index, o_exp_count[current_output]));
      if (result_mismatches > 3)
        note($sformatf("set %s cluster %0d: %0d records differ from the model in all", set_name, current_output,
                       result_mismatches));
      results_done++;
      last_done = current_output;
      end_cycle.push_back(cycle);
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
    res_ready <= rst_n;
  end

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

  // APB master
  bit apb_aborted = 1'b0;
  // four wait states through the synchronizers, two more allowed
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

  int shell_lanes = 1;

  task automatic initial_reset();
    logic [31:0] status;
    int polls;
    rst_n = 1'b0;
    presetn = 1'b0;
    #100;
    rst_n = 1'b1;
    presetn = 1'b1;
    polls = 0;
    do begin
      apb_checked(1'b0, ADDR_STATUS, 32'h0, RESET_WAIT_BOUND, "STATUS after reset", status);
      polls++;
    end while (status[2] && polls < 50);
    if (status[2])
      fail("STATUS.core_in_reset stays set");
    shell_lanes = int'(status[5:4]);
    $display("FIGURE shell_lanes %0d", shell_lanes);
    if (period_bound(shell_lanes) == 0)
      fail($sformatf("STATUS.SHELL_LANES reads %0d, which has no stated cluster period", shell_lanes));
    expect_register(ADDR_ID, ID_VALUE, 0, "ID after reset");
    expect_register(ADDR_CONTROL, 32'h1, CORE_WAIT_BOUND, "CONTROL after reset");
  endtask

  // nothing left, and the registers as the model gives them
  task automatic check_end(input string what);
    idle(300);
    if (expected.size() != 0 || current_output >= 0)
      fail($sformatf("%s: %0d clusters still expected", what, expected.size() + (current_output >= 0)));
    expect_register(ADDR_CLUSTERS, set_results, CORE_WAIT_BOUND, {what, ": CLUSTERS at the end"});
    expect_register(ADDR_ERRORS, set_errors_expected, CORE_WAIT_BOUND, {what, ": ERRORS at the end"});
  endtask

  // One cluster at a time into an idle block: its vertices are sent and
  // loaded, then its triangles are offered every cycle.
  localparam int VERTEX_SETTLE_CYCLES = 200;

  task automatic take_cluster(input string name, input int r);
    longint start;
    @(negedge clk);
    expected.push_back(r);
    vtx_stop = vertex_end(r);
    start = cycle;
    while (vtx_position < vtx_stop && !late(start, 2000, $sformatf("vertices of cluster %0d", r)))
      @(posedge clk);
    idle(VERTEX_SETTLE_CYCLES);
    @(negedge clk);
    tri_stop = triangle_end(r);
    wait_done(r, 8000, $sformatf("set %s cluster %0d", name, r));
  endtask

  task automatic intake_set(input string name, output int worst, input bit each_figure = 1'b1);
    load_set(name);
    worst = 0;
    for (int r = 0; r < set_results; r++) begin
      take_cluster(name, r);
      if (each_figure) begin
        $display("FIGURE intake_cycles %s %0d %0d", name, r, intake_cycles(r));
        $display("FIGURE tri_ready_low %s %0d %0d", name, r, ready_low[r]);
      end
      if (intake_cycles(r) > worst)
        worst = intake_cycles(r);
      if (intake_cycles(r) > t_beats[r] + TRIANGLE_FILL)
        fail($sformatf("set %s cluster %0d: %0d triangles taken in %0d cycles with tri_ready low in %0d, the bound is %0d",
                       name, r, t_beats[r], intake_cycles(r), ready_low[r], t_beats[r] + TRIANGLE_FILL));
    end
    check_end({"set ", name});
    note($sformatf("set %s: at most %0d cycles from the first triangle beat taken to the last", name, worst));
  endtask

  // Clusters of a rim-step set as in intake_set, each named by its rim step
  // and, when judged, held to the intake of the strips.
  task automatic step_intake_set(input string name, input bit judged, input int strips);
    int over;
    int worst;
    int worst_step;
    load_set(name);
    $readmemh({"tests/cases/", name, "/step.hex"}, step_mem);
    over = 0;
    worst = 0;
    worst_step = 0;
    for (int r = 0; r < set_results; r++) begin
      take_cluster(name, r);
      $display("FIGURE step_intake %s %0d %0d %0d", name, step_mem[r], intake_cycles(r), ready_low[r]);
      if (intake_cycles(r) > worst) begin
        worst = intake_cycles(r);
        worst_step = int'(step_mem[r]);
      end
      if (judged && intake_cycles(r) > strips) begin
        over++;
        fail($sformatf("set %s step %0d: %0d triangles taken in %0d cycles with tri_ready low in %0d, the strips take %0d",
                       name, step_mem[r], t_beats[r], intake_cycles(r), ready_low[r], strips));
      end
    end
    check_end({"set ", name});
    if (judged) begin
      $display("FIGURE steps_over_strips %s %0d %0d", name, over, set_results);
      $display("FIGURE worst_step_intake %s %0d %0d", name, worst, worst_step);
      note($sformatf("set %s: %0d of %0d clusters taken in more cycles than the strips' %0d, the worst in %0d at step %0d",
                     name, over, set_results, strips, worst, worst_step));
    end
  endtask

  // The torus set gives the strips' intake, the worst over its clusters. A set
  // after it in the same run starts from a reset of both domains, so that
  // CLUSTERS and ERRORS count that set alone.
  task automatic strip_intake(output int strips);
    intake_set("torus", strips, 1'b0);
    $display("FIGURE strip_intake torus %0d", strips);
    @(negedge clk);
    vtx_position = 0;
    vtx_stop = 0;
    tri_position = 0;
    tri_stop = 0;
    last_done = -1;
    end_cycle.delete();
    initial_reset();
  endtask

  // Every cluster of the set back to back with the source and sink always
  // ready; the period is the median over the clusters after the first two, as
  // the top bench's workload run takes it.
  task automatic period_set(input string name);
    int periods [$];
    int median;
    string text;
    load_set(name);
    if (set_results < 5)
      $fatal(1, "case set %s: %0d clusters leave too few periods for a median", name, set_results);
    end_cycle.delete();
    @(negedge clk);
    for (int r = 0; r < set_results; r++)
      expected.push_back(r);
    vtx_stop = set_vtx_beats;
    tri_stop = set_tri_beats;
    wait_done(set_results - 1, set_results * 3000, $sformatf("set %s", name));
    for (int k = 2; k < end_cycle.size(); k++)
      periods.push_back(int'(end_cycle[k] - end_cycle[k - 1]));
    periods.sort();
    median = periods[periods.size() / 2];
    for (int k = 0; k < periods.size(); k++)
      text = $sformatf("%s %0d", text, periods[k]);
    note($sformatf("set %s periods, sorted:%s", name, text));
    $display("FIGURE cluster_cycles %0d", median);
    if (median > period_bound(shell_lanes))
      fail($sformatf("set %s: %0d cycles a cluster at %0d lanes, the stated period is at most %0d", name, median,
                     shell_lanes, period_bound(shell_lanes)));
    check_end({"set ", name});
  endtask

  // watchdog
  int watchdog_us = 200;

  initial begin
    int seed;
    int worst;
    int strips;
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    void'($value$plusargs("test=%s", test_name));
    note($sformatf("test %s, clk %0.3f ns, pclk %0.3f ns", test_name, clk_period, pclk_period));
    initial_reset();
    case (test_name)
      "fan_intake": intake_set("fan_run", worst);
      "fan_banks_intake": intake_set("fan_banks", worst);
      "pair_intake": intake_set("pair_run", worst);
      "torus_intake": intake_set("torus", worst);
      "fan_period": period_set("fan_eight");
      "torus_period": period_set("full");
      "fan_steps_intake": begin
        strip_intake(strips);
        step_intake_set("fan_steps", 1'b1, strips);
      end
      "bipyramid_intake": begin
        strip_intake(strips);
        step_intake_set("bipyramid", 1'b1, strips);
      end
      "same_bank_intake": step_intake_set("same_bank", 1'b0, 0);
      "fan_steps_b3_intake": begin
        strip_intake(strips);
        step_intake_set("fan_steps_b3", 1'b1, strips);
      end
      "fan_five_period": period_set("fan_five");
      "fan_step122_period": period_set("fan_step122");
      "bipyramid_step5_period": period_set("bipyramid_step5");
      "fan_step10_b3_period": period_set("fan_step10_b3");
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

  // 126 clusters one at a time outrun the default
  initial begin
    string test;
    void'($value$plusargs("test=%s", test));
    if (test == "fan_steps_intake" || test == "fan_steps_b3_intake")
      watchdog_us = 1000;
    void'($value$plusargs("watchdog_us=%d", watchdog_us));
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
