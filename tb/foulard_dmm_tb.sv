module foulard_dmm_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import dmm_tb_pkg::*;

  // clocks
  real clk_period = 1.111;
  real clk_high;
  real pclk_period = 10.0;
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period))
      clk_period = 1.111;
    // the low phase takes the remainder, so the period is exact at the 1 ps precision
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
  realtime last_clk_rise = 0;
  realtime last_pclk_rise = 0;

  always @(posedge clk) begin
    cycle = cycle + 1;
    last_clk_rise = $realtime;
  end

  longint pclk_count = 0;

  always @(posedge pclk) begin
    pclk_count = pclk_count + 1;
    last_pclk_rise = $realtime;
  end

  // failures
  int error_count = 0;
  string test_name = "workload";

  function automatic void fail(string text);
    error_count++;
    if (error_count <= 200)
      $display("[%0.3f ns] error: %s", $realtime, text);
  endfunction

  function automatic void note(string text);
    $display("[%0.3f ns] %s", $realtime, text);
  endfunction

  // case set
  logic [127:0] vtx_mem [VTX_DEPTH];
  logic [63:0] tri_mem [TRI_DEPTH];
  logic [127:0] exp_mem [EXP_DEPTH];
  logic [63:0] ref_mem [REF_DEPTH];
  logic [31:0] idx_mem [IDX_DEPTH];

  string set_name = "";
  int set_vclusters;
  int set_tclusters;
  int set_outputs;
  int set_vtx_beats;
  int set_tri_beats;
  int set_errors_expected;
  bit set_loopable;

  int v_start [MAX_STREAM_CLUSTERS];
  int v_beats [MAX_STREAM_CLUSTERS];
  int v_number [MAX_STREAM_CLUSTERS];
  int v_count [MAX_STREAM_CLUSTERS];
  int v_exponent [MAX_STREAM_CLUSTERS];
  int v_origin [MAX_STREAM_CLUSTERS][3];
  int t_start [MAX_STREAM_CLUSTERS];
  int t_beats [MAX_STREAM_CLUSTERS];
  int t_number [MAX_STREAM_CLUSTERS];
  int t_triangles [MAX_STREAM_CLUSTERS];
  int o_vertex [MAX_STREAM_CLUSTERS];
  int o_triangle [MAX_STREAM_CLUSTERS];
  int o_exp_start [MAX_STREAM_CLUSTERS];
  int o_exp_count [MAX_STREAM_CLUSTERS];
  int o_ref_start [MAX_STREAM_CLUSTERS];
  int o_flags [MAX_STREAM_CLUSTERS];
  int vtx_cluster_at [VTX_DEPTH];
  int tri_cluster_at [TRI_DEPTH];

  task automatic load_set(string name);
    int base;
    set_name = name;
    $readmemh({"tests/cases/", name, "/vtx.hex"}, vtx_mem);
    $readmemh({"tests/cases/", name, "/tri.hex"}, tri_mem);
    $readmemh({"tests/cases/", name, "/exp.hex"}, exp_mem);
    $readmemh({"tests/cases/", name, "/ref.hex"}, ref_mem);
    $readmemh({"tests/cases/", name, "/idx.hex"}, idx_mem);
    set_vclusters = int'(idx_mem[0]);
    set_tclusters = int'(idx_mem[1]);
    set_outputs = int'(idx_mem[2]);
    set_vtx_beats = int'(idx_mem[3]);
    set_tri_beats = int'(idx_mem[4]);
    set_errors_expected = int'(idx_mem[7]);
    set_loopable = idx_mem[8][0];
    if (set_vclusters < 1 || set_vclusters > MAX_STREAM_CLUSTERS || set_vtx_beats > VTX_DEPTH
        || set_tri_beats > TRI_DEPTH || int'(idx_mem[5]) > EXP_DEPTH || int'(idx_mem[6]) > REF_DEPTH)
      $fatal(1, "case set %s does not fit the bench's memories", name);
    base = 16;
    for (int i = 0; i < set_vclusters; i++) begin
      v_start[i] = int'(idx_mem[base]);
      v_beats[i] = int'(idx_mem[base + 1]);
      v_number[i] = int'(idx_mem[base + 2]);
      v_count[i] = int'(idx_mem[base + 3]);
      v_exponent[i] = int'(idx_mem[base + 4]);
      for (int axis = 0; axis < 3; axis++)
        v_origin[i][axis] = int'(idx_mem[base + 5 + axis]);
      base += 8;
    end
    for (int i = 0; i < set_tclusters; i++) begin
      t_start[i] = int'(idx_mem[base]);
      t_beats[i] = int'(idx_mem[base + 1]);
      t_number[i] = int'(idx_mem[base + 2]);
      t_triangles[i] = int'(idx_mem[base + 3]);
      base += 4;
    end
    for (int i = 0; i < set_outputs; i++) begin
      o_vertex[i] = int'(idx_mem[base]);
      o_triangle[i] = int'(idx_mem[base + 1]);
      o_exp_start[i] = int'(idx_mem[base + 2]);
      o_exp_count[i] = int'(idx_mem[base + 3]);
      o_ref_start[i] = int'(idx_mem[base + 4]);
      o_flags[i] = int'(idx_mem[base + 5]);
      base += 8;
    end
    for (int p = 0; p < VTX_DEPTH; p++)
      vtx_cluster_at[p] = -1;
    for (int p = 0; p < TRI_DEPTH; p++)
      tri_cluster_at[p] = -1;
    for (int i = 0; i < set_vclusters; i++)
      vtx_cluster_at[v_start[i]] = i;
    for (int i = 0; i < set_tclusters; i++)
      tri_cluster_at[t_start[i]] = i;
    note($sformatf("case set %s: %0d vertex clusters, %0d triangle clusters, %0d results", name, set_vclusters,
                   set_tclusters, set_outputs));
  endtask

  // stream positions count beats from the start of the set, wrapping over it in loops
  function automatic int vertex_position_of_cluster(int cluster_number_in_sequence);
    int loops;
    loops = cluster_number_in_sequence / set_vclusters;
    return loops * set_vtx_beats + v_start[cluster_number_in_sequence % set_vclusters];
  endfunction

  function automatic int triangle_position_of_cluster(int cluster_number_in_sequence);
    int loops;
    loops = cluster_number_in_sequence / set_tclusters;
    return loops * set_tri_beats + t_start[cluster_number_in_sequence % set_tclusters];
  endfunction

  // cluster bookkeeping shared by the sources and the scoreboard
  int vertex_started [$];
  int triangle_started [$];
  int drops_seen = 0;

  bit sources_paused = 1'b0;

  // vertex source
  bit vtx_run = 1'b0;
  int vtx_sent = 0;
  int vtx_limit = 0;
  int vtx_gap_percent = 0;
  int vtx_jump = -1;

  always @(posedge clk) begin
    int position;
    if (vtx_valid && vtx_ready) begin
      position = vtx_sent % set_vtx_beats;
      if (vtx_cluster_at[position] >= 0 && rst_n)
        vertex_started.push_back(vtx_cluster_at[position]);
      vtx_sent++;
      if (vtx_jump >= 0) begin
        vtx_sent = vtx_jump;
        vtx_jump = -1;
      end
    end else if (!vtx_valid && vtx_jump >= 0) begin
      vtx_sent = vtx_jump;
      vtx_jump = -1;
    end
    if (vtx_valid && !vtx_ready) begin
      vtx_valid <= 1'b1;
    end else if (vtx_run && !sources_paused && vtx_sent < vtx_limit && $urandom_range(99) >= vtx_gap_percent) begin
      vtx_valid <= 1'b1;
      vtx_data <= vtx_mem[vtx_sent % set_vtx_beats];
    end else begin
      vtx_valid <= 1'b0;
    end
  end

  // triangle source
  bit tri_run = 1'b0;
  int tri_sent = 0;
  int tri_limit = 0;
  int tri_gap_percent = 0;
  int tri_jump = -1;
  int tri_current = -1;
  int tri_beat_in_cluster = 0;
  bit hold_sink_on_single = 1'b0;
  longint sink_hold_until = 0;

  always @(posedge clk) begin
    int position;
    if (tri_valid && tri_ready) begin
      position = tri_sent % set_tri_beats;
      if (tri_cluster_at[position] >= 0) begin
        tri_current = tri_cluster_at[position];
        tri_beat_in_cluster = 0;
        if (rst_n)
          triangle_started.push_back(tri_cluster_at[position]);
        if (hold_sink_on_single && t_triangles[tri_current] == 1) begin
          sink_hold_until = cycle + 400;
          note("one-triangle cluster: result stream held for 400 cycles");
        end
      end
      tri_beat_in_cluster++;
      tri_sent++;
      if (tri_jump >= 0) begin
        tri_sent = tri_jump;
        tri_jump = -1;
      end
    end else if (!tri_valid && tri_jump >= 0) begin
      tri_sent = tri_jump;
      tri_jump = -1;
    end
    if (tri_valid && !tri_ready) begin
      tri_valid <= 1'b1;
    end else if (tri_run && !sources_paused && tri_sent < tri_limit && $urandom_range(99) >= tri_gap_percent) begin
      tri_valid <= 1'b1;
      tri_data <= tri_mem[tri_sent % set_tri_beats];
    end else begin
      tri_valid <= 1'b0;
    end
  end

  // result sink
  int sink_stall_percent = 0;
  bit sink_started = 1'b0;
  bit res_valid_before = 1'b0;
  bit res_ready_before = 1'b0;
  logic [127:0] res_data_before = '0;
  bit rst_n_before = 1'b0;

  always @(posedge clk) begin
    if (res_valid && res_ready)
      receive_record(res_data);
    if (rst_n && rst_n_before && res_valid_before && !res_ready_before) begin
      if (!res_valid)
        fail("res_valid fell while res_ready was low");
      else if (res_data != res_data_before)
        fail("res_data changed while res_valid was high and res_ready low");
    end
    res_valid_before = res_valid;
    res_ready_before = res_ready;
    res_data_before = res_data;
    rst_n_before = rst_n;
    // the start state is random until the first reset has acted, so nothing is taken before
    if (!sink_started || cycle < sink_hold_until)
      res_ready <= 1'b0;
    else
      res_ready <= $urandom_range(99) >= sink_stall_percent;
  end

  // scoreboard
  int current_output = -1;
  int record_index = 0;
  int outputs_done = 0;
  int records_received = 0;
  int ends_since_reset = 0;
  int errors_seen = 0;
  logic [15:0] got_direction [128][3];
  bit got_zero [128];
  logic [127:0] got_leaf [64];
  longint end_cycle [$];
  int end_output [$];
  int end_errors [$];
  realtime end_time [$];

  // direction error figures
  real ed_worst [3];
  real ed_sum [3];
  int ed_values = 0;
  int containment_points = 0;
  int containment_skipped = 0;
  int record_mismatches = 0;
  int result_mismatches = 0;
  int max_printed_mismatches = 4;
  int containment_misses = 0;
  int bound_misses = 0;

  function automatic int pair_next();
    int v;
    int t;
    while (vertex_started.size() > 0 && triangle_started.size() > 0) begin
      v = vertex_started[0];
      t = triangle_started[0];
      if (v_number[v] == t_number[t]) begin
        void'(vertex_started.pop_front());
        void'(triangle_started.pop_front());
        for (int o = 0; o < set_outputs; o++)
          if (o_vertex[o] == v && o_triangle[o] == t)
            return o;
        fail($sformatf("set %s: no expected records for vertex cluster %0d with triangle cluster %0d", set_name,
                       v, t));
        return -2;
      end
      drops_seen++;
      if (((t_number[t] - v_number[v]) & 7) inside {[1:4]})
        void'(vertex_started.pop_front());
      else
        void'(triangle_started.pop_front());
    end
    return -1;
  endfunction

  function automatic int pairs_pending();
    int vertices [$];
    int triangles [$];
    int pending;
    vertices = vertex_started;
    triangles = triangle_started;
    pending = 0;
    while (vertices.size() > 0 && triangles.size() > 0) begin
      if (v_number[vertices[0]] == t_number[triangles[0]]) begin
        pending++;
        void'(vertices.pop_front());
        void'(triangles.pop_front());
      end else if (((t_number[triangles[0]] - v_number[vertices[0]]) & 7) inside {[1:4]}) begin
        void'(vertices.pop_front());
      end else begin
        void'(triangles.pop_front());
      end
    end
    return pending;
  endfunction

  function automatic bit record_matches(logic [127:0] got, logic [127:0] expected, int flags, int count,
                                        int index);
    logic [127:0] mask;
    if (!(flags & FLAG_MASK_BODY))
      return got == expected;
    // the grid origin was not usable, so positions, directions and boxes are not defined
    if (index < count) begin
      mask = '0;
      mask[127:108] = '1;
      return (got & mask) == (expected & mask);
    end
    if (index < count + LEAVES)
      return got[127:126] == 2'd1 || got[127:126] == 2'd2;
    mask = '1;
    mask[105:99] = '0;
    return (got & mask) == (expected & mask);
  endfunction

  function automatic void receive_record(logic [127:0] record);
    logic [127:0] expected;
    int count;
    int flags;
    records_received++;
    if (current_output == -1) begin
      current_output = pair_next();
      record_index = 0;
      result_mismatches = 0;
      if (current_output == -1) begin
        fail($sformatf("set %s: record with no cluster started on both streams: %s", set_name,
                       record_text(record)));
        return;
      end
    end
    if (current_output < 0) begin
      if (record[127:126] == 2'd3)
        current_output = -1;
      return;
    end
    count = v_count[o_vertex[current_output]];
    flags = o_flags[current_output];
    expected = exp_mem[o_exp_start[current_output] + record_index];
    if (!record_matches(record, expected, flags, count, record_index)) begin
      record_mismatches++;
      result_mismatches++;
      if (result_mismatches <= max_printed_mismatches)
        fail($sformatf("set %s result %0d record %0d (cycle %0d): model %s, block %s", set_name, current_output,
                     record_index, cycle, record_text(expected), record_text(record)));
      else
        error_count++;
    end
    if (record_index < count && record[127:126] == 2'd0) begin
      for (int axis = 0; axis < 3; axis++)
        got_direction[record_index][axis] = record[16 * axis +: 16];
      got_zero[record_index] = record[107];
    end else if (record_index >= count && record_index < count + LEAVES) begin
      got_leaf[record_index - count] = record;
    end
    if (record[127:126] == 2'd3 || record_index == count + LEAVES) begin
      if (record_index != count + LEAVES)
        fail($sformatf("set %s result %0d: end record after %0d records, model sends %0d", set_name,
                       current_output, record_index, count + LEAVES));
      finish_cluster(record);
      current_output = -1;
      return;
    end
    record_index++;
  endfunction

  function automatic int end_record_errors(logic [127:0] record);
    int bits;
    bits = 0;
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

  function automatic void finish_cluster(logic [127:0] record);
    int flags;
    flags = o_flags[current_output];
    if (result_mismatches > max_printed_mismatches)
      note($sformatf("set %s result %0d: %0d records differ from the model in all", set_name, current_output,
                     result_mismatches));
    outputs_done++;
    ends_since_reset++;
    errors_seen |= end_record_errors(record);
    end_cycle.push_back(cycle);
    end_output.push_back(current_output);
    end_errors.push_back(end_record_errors(record));
    end_time.push_back($realtime);
    if (record_index == v_count[o_vertex[current_output]] + LEAVES) begin
      check_face_flags(record);
      if (flags & FLAG_CONTAINMENT)
        check_containment(current_output, record);
      if (flags & FLAG_BOUND)
        add_direction_errors(current_output);
    end
  endfunction

  // every leaf of type 2 has a side on the grid edge that the end record flags
  function automatic void check_face_flags(logic [127:0] end_record);
    bit found;
    for (int leaf = 0; leaf < LEAVES; leaf++) begin
      if (got_leaf[leaf][127:126] != 2'd2)
        continue;
      found = 1'b0;
      for (int axis = 0; axis < 3; axis++) begin
        if (got_leaf[leaf][21 * axis +: 21] == 0 && end_record[100 + 2 * axis])
          found = 1'b1;
        if (got_leaf[leaf][63 + 21 * axis +: 21] == GRID_MAX && end_record[101 + 2 * axis])
          found = 1'b1;
      end
      if (!found)
        fail($sformatf("set %s result %0d: unbounded leaf %0d has no flagged side on the grid edge", set_name,
                       current_output, leaf));
    end
  endfunction

  function automatic void add_direction_errors(int output_index);
    int count;
    logic [63:0] reference [3];
    real error;
    count = v_count[o_vertex[output_index]];
    for (int i = 0; i < count; i++) begin
      for (int axis = 0; axis < 3; axis++)
        reference[axis] = ref_mem[o_ref_start[output_index] + 3 * i + axis];
      if (reference[0] == 0 && reference[1] == 0 && reference[2] == 0)
        continue;
      // a zero normal where the reference has one counts with its components at 0
      ed_values++;
      for (int axis = 0; axis < 3; axis++) begin
        error = abs_real($bitstoreal(reference[axis]) - fp16_to_real(got_direction[i][axis]));
        ed_sum[axis] += error;
        if (error > ed_worst[axis])
          ed_worst[axis] = error;
        if (error > BOUND_WORST_ED) begin
          bound_misses++;
          fail($sformatf("set %s result %0d vertex %0d axis %0d: direction error %g above the bound %g", set_name,
                         output_index, i, axis, error, BOUND_WORST_ED));
        end
      end
    end
  endfunction

  // every sampled displaced point lies in its leaf box, except on faces flagged unbounded
  function automatic void check_containment(int output_index, logic [127:0] end_record);
    int v;
    int t;
    int count;
    int triangles;
    real scale;
    real position [128][3];
    bit usable [128];
    logic [127:0] beat;
    logic [63:0] triangle;
    int indices [3];
    real bias;
    real height;
    int leaf;
    real weights [3];
    real total;
    real point;
    bit skip_face [6];
    int failures;
    v = o_vertex[output_index];
    t = o_triangle[output_index];
    count = v_count[v];
    triangles = t_triangles[t];
    scale = 2.0 ** (-v_exponent[v]);
    failures = 0;
    for (int i = 0; i < count; i++) begin
      beat = vtx_mem[v_start[v] + 1 + i];
      usable[i] = 1'b1;
      for (int axis = 0; axis < 3; axis++) begin
        if (!fp32_finite(beat[32 * axis +: 32])) begin
          usable[i] = 1'b0;
          continue;
        end
        position[i][axis] = fp32_to_real(beat[32 * axis +: 32]) * scale - real'(v_origin[v][axis]);
        if (position[i][axis] < 0.0 || position[i][axis] > real'(GRID_MAX))
          usable[i] = 1'b0;
      end
    end
    for (int n = 0; n < triangles; n++) begin
      triangle = tri_mem[t_start[t] + n];
      indices[0] = int'(triangle[6:0]);
      indices[1] = int'(triangle[13:7]);
      indices[2] = int'(triangle[20:14]);
      if (indices[0] >= count || indices[1] >= count || indices[2] >= count)
        continue;
      if (!usable[indices[0]] || !usable[indices[1]] || !usable[indices[2]]) begin
        containment_skipped++;
        continue;
      end
      bias = shell_value(triangle[36:21]);
      leaf = int'(triangle[58:53]);
      // a flagged side of an unbounded leaf reads as the grid edge and is not checked
      for (int axis = 0; axis < 3; axis++) begin
        skip_face[2 * axis] = got_leaf[leaf][127:126] == 2'd2 && got_leaf[leaf][21 * axis +: 21] == 0;
        skip_face[2 * axis + 1] = got_leaf[leaf][127:126] == 2'd2 && got_leaf[leaf][63 + 21 * axis +: 21] == GRID_MAX;
      end
      for (int sample = 0; sample < 10; sample++) begin
        if (sample < 6) begin
          for (int k = 0; k < 3; k++)
            weights[k] = k == sample / 2 ? 1.0 : 0.0;
          height = bias + (sample % 2 == 1 ? shell_value(triangle[52:37]) : 0.0);
        end else begin
          total = 0.0;
          for (int k = 0; k < 3; k++) begin
            weights[k] = real'($urandom_range(1000));
            total += weights[k];
          end
          if (total == 0.0) begin
            weights[0] = 1.0;
            total = 1.0;
          end
          for (int k = 0; k < 3; k++)
            weights[k] = weights[k] / total;
          height = bias + shell_value(triangle[52:37]) * real'($urandom_range(1024)) / 1024.0;
        end
        containment_points++;
        for (int axis = 0; axis < 3; axis++) begin
          point = 0.0;
          for (int k = 0; k < 3; k++)
            point += weights[k] * (position[indices[k]][axis]
                                   + height * fp16_to_real(got_direction[indices[k]][axis]));
          if (!skip_face[2 * axis] && point < real'(got_leaf[leaf][21 * axis +: 21]) - CONTAINMENT_SLACK) begin
            failures++;
            containment_misses++;
            if (failures <= 3)
              fail($sformatf("set %s result %0d triangle %0d leaf %0d axis %0d: point %f below the box minimum %0d",
                             set_name, output_index, n, leaf, axis, point, got_leaf[leaf][21 * axis +: 21]));
          end
          if (!skip_face[2 * axis + 1] && point > real'(got_leaf[leaf][63 + 21 * axis +: 21]) + CONTAINMENT_SLACK)
          begin
            failures++;
            containment_misses++;
            if (failures <= 3)
              fail($sformatf("set %s result %0d triangle %0d leaf %0d axis %0d: point %f above the box maximum %0d",
                             set_name, output_index, n, leaf, axis, point, got_leaf[leaf][63 + 21 * axis +: 21]));
          end
        end
      end
    end
  endfunction

  // core reset: ports quiet from the fourth clk edge on, and changes only at clk edges
  int core_reset_edges = 0;
  int apb_reset_edges = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      core_reset_edges++;
      if (core_reset_edges >= 5 && $realtime > 20.0) begin
        if (vtx_ready)
          fail($sformatf("vtx_ready high %0d clk edges into the core reset", core_reset_edges - 1));
        if (tri_ready)
          fail($sformatf("tri_ready high %0d clk edges into the core reset", core_reset_edges - 1));
        if (res_valid)
          fail($sformatf("res_valid high %0d clk edges into the core reset", core_reset_edges - 1));
      end
    end else begin
      core_reset_edges = 0;
    end
  end

  always @(posedge pclk) begin
    if (!presetn) begin
      apb_reset_edges++;
      if (apb_reset_edges >= 5 && apb_pready)
        fail($sformatf("apb_pready high %0d pclk edges into the APB reset", apb_reset_edges - 1));
    end else begin
      apb_reset_edges = 0;
    end
  end

  always @(vtx_ready or tri_ready or res_valid or res_data)
    if ($realtime > 0 && $realtime != last_clk_rise)
      fail("a stream output changed between clk edges");

  always @(apb_pready or apb_pslverr or apb_prdata)
    if ($realtime > 0 && $realtime != last_pclk_rise)
      fail("an APB output changed between pclk edges");

  // APB master
  event apb_setup;
  bit apb_aborted;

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
    -> apb_setup;
    @(posedge pclk);
    if (!presetn) begin
      apb_aborted = 1'b1;
      apb_psel <= 1'b0;
      return;
    end
    apb_penable <= 1'b1;
    forever begin
      @(posedge pclk);
      if (!presetn) begin
        apb_aborted = 1'b1;
        break;
      end
      if (apb_pready)
        break;
      wait_states++;
      if (wait_states > 400) begin
        fail($sformatf("APB access to 0x%03h never completes", address));
        break;
      end
    end
    read_data = apb_prdata;
    error = apb_pslverr;
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    bit error;
    int wait_states;
    apb_access(1'b0, address, 32'h0, data, error, wait_states);
    if (apb_aborted)
      fail($sformatf("APB read of 0x%03h abandoned", address));
    else if (error)
      fail($sformatf("APB read of 0x%03h answered with an error", address));
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    bit error;
    int wait_states;
    logic [31:0] unused;
    apb_access(1'b1, address, data, unused, error, wait_states);
    if (apb_aborted)
      fail($sformatf("APB write of 0x%03h abandoned", address));
    else if (error)
      fail($sformatf("APB write of 0x%03h answered with an error", address));
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] value,
                                 input string what);
    logic [31:0] data;
    apb_read(address, data);
    if ((data & mask) != (value & mask))
      fail($sformatf("%s: register 0x%03h reads 0x%08h, expected 0x%08h under mask 0x%08h", what, address, data,
                     value, mask));
  endtask

  task automatic wait_core_out_of_reset();
    logic [31:0] status;
    int polls;
    polls = 0;
    do begin
      apb_read(ADDR_STATUS, status);
      polls++;
    end while (status[2] && polls < 100);
    if (status[2])
      fail("STATUS.core_in_reset stays set");
  endtask

  // resets
  task automatic apply_resets(input bit core, input bit apb, input real length_ns);
    #($urandom_range(900) / 1000.0);
    if (core)
      rst_n = 1'b0;
    if (apb)
      presetn = 1'b0;
    #(length_ns);
    if (core)
      rst_n = 1'b1;
    if (apb)
      presetn = 1'b1;
  endtask

  // after a core reset every started cluster and the cluster in flight are lost
  function automatic void forget_clusters();
    vertex_started.delete();
    triangle_started.delete();
    current_output = -1;
    ends_since_reset = 0;
    errors_seen = 0;
  endfunction

  always @(posedge rst_n)
    if ($realtime > 0)
      forget_clusters();

  // traffic
  task automatic set_traffic(input int vertex_gap, input int triangle_gap, input int sink_stall);
    vtx_gap_percent = vertex_gap;
    tri_gap_percent = triangle_gap;
    sink_stall_percent = sink_stall;
  endtask

  task automatic start_streams(input int clusters);
    vtx_sent = 0;
    tri_sent = 0;
    vtx_limit = vertex_position_of_cluster(clusters);
    tri_limit = triangle_position_of_cluster(clusters);
    vtx_run = 1'b1;
    tri_run = 1'b1;
  endtask

  task automatic start_set_once();
    vtx_sent = 0;
    tri_sent = 0;
    vtx_limit = set_vtx_beats;
    tri_limit = set_tri_beats;
    vtx_run = 1'b1;
    tri_run = 1'b1;
  endtask

  task automatic wait_drained(input int limit_cycles);
    longint start;
    start = cycle;
    while (!(vtx_sent >= vtx_limit && tri_sent >= tri_limit && !vtx_valid && !tri_valid && pairs_pending() == 0
             && current_output == -1)) begin
      @(posedge clk);
      if (cycle - start > limit_cycles) begin
        fail($sformatf("set %s: not drained after %0d cycles (vertex beats %0d of %0d, triangle beats %0d of %0d, pairs pending %0d, result %0d at record %0d)",
                       set_name, limit_cycles, vtx_sent, vtx_limit, tri_sent, tri_limit, pairs_pending(),
                       current_output, record_index));
        return;
      end
    end
    repeat (300) @(posedge clk);
  endtask

  task automatic play_set_once(input string name, input int limit_cycles);
    int previous;
    load_set(name);
    previous = outputs_done;
    start_set_once();
    wait_drained(limit_cycles);
    if (outputs_done - previous != set_outputs)
      fail($sformatf("set %s: %0d results received, model sends %0d", name, outputs_done - previous, set_outputs));
  endtask

  // cluster period check against T + max(D(N), V(N+1)) + S
  int shell_lanes = 2;
  localparam int FILL = 12;

  function automatic int predicted_period(int output_index, int next_output);
    int vertices;
    int triangles;
    int next_vertices;
    int shell;
    vertices = v_count[o_vertex[output_index]];
    triangles = t_triangles[o_triangle[output_index]];
    next_vertices = next_output >= 0 ? v_count[o_vertex[next_output]] + 1 : 0;
    shell = 3 * ((triangles + shell_lanes - 1) / shell_lanes);
    return (triangles + FILL) + (vertices + FILL > next_vertices ? vertices + FILL : next_vertices) + (shell + FILL);
  endfunction

  task automatic check_periods(input int first, input int tolerance, input string what);
    int measured;
    int predicted;
    int worst;
    worst = 0;
    for (int k = first + 1; k < end_cycle.size(); k++) begin
      measured = int'(end_cycle[k] - end_cycle[k - 1]);
      predicted = predicted_period(end_output[k], k + 1 < end_cycle.size() ? end_output[k + 1] : -1);
      note($sformatf("%s: result %0d period %0d cycles, formula %0d", what, end_output[k], measured, predicted));
      if (measured - predicted > tolerance || predicted - measured > tolerance)
        fail($sformatf("%s: result %0d period %0d cycles, formula T + max(D, V) + S gives %0d", what,
                       end_output[k], measured, predicted));
    end
  endtask

  function automatic int planned_period(int lanes);
    return 1150 - 350 * (lanes - 1) + 100 * (lanes - 1) * (lanes - 2);
  endfunction

  // tests
  task automatic initial_reset();
    rst_n = 1'b0;
    presetn = 1'b0;
    #100;
    rst_n = 1'b1;
    presetn = 1'b1;
    sink_started = 1'b1;
    wait_core_out_of_reset();
    read_lanes();
  endtask

  task automatic read_lanes();
    logic [31:0] status;
    apb_read(ADDR_STATUS, status);
    shell_lanes = int'(status[5:4]);
    if (shell_lanes < 1 || shell_lanes > 3) begin
      fail($sformatf("STATUS.SHELL_LANES reads %0d", shell_lanes));
      shell_lanes = 2;
    end
  endtask

  // Clock gates that ran in a watched stretch; each bound monitor reports its
  // gate. Sign-off's runs bind no monitor, since its bench may not reach inside
  // the design; +watch_gates makes a run without one fail.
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

  task automatic test_workload();
    int clusters;
    int periods [$];
    int median;
    string text;
    realtime load_start;
    realtime load_end;
    realtime idle_start;
    realtime idle_end;
    logic [31:0] status;
    $display("FIGURE shell_lanes %0d", shell_lanes);
    load_set("full");
    set_traffic(0, 0, 0);
    clusters = 12;
    end_cycle.delete();
    end_output.delete();
    end_time.delete();
    start_streams(clusters);
    wait_drained(clusters * 2000);
    if (end_cycle.size() != clusters)
      fail($sformatf("workload: %0d end records, %0d clusters sent", end_cycle.size(), clusters));
    if (end_cycle.size() >= 5) begin
      // the median over the clusters after the first two
      for (int k = 2; k < end_cycle.size(); k++)
        periods.push_back(int'(end_cycle[k] - end_cycle[k - 1]));
      periods.sort();
      median = periods[periods.size() / 2];
      for (int k = 0; k < periods.size(); k++)
        text = $sformatf("%s %0d", text, periods[k]);
      note($sformatf("workload periods, sorted:%s", text));
      $display("FIGURE cluster_cycles %0d", median);
      if (real'(median) > 1.05 * planned_period(shell_lanes))
        fail($sformatf("workload: %0d cycles a cluster, the goal is at most %0.1f", median,
                       1.05 * planned_period(shell_lanes)));
      load_start = end_time[2];
      load_end = end_time[end_time.size() - 1];
      $display("FIGURE load_start_ns %0d", int'(load_start));
      $display("FIGURE load_end_ns %0d", int'(load_end));
    end
    repeat (200) @(posedge clk);
    apb_read(ADDR_STATUS, status);
    if (status[0] || !status[1])
      fail($sformatf("workload: STATUS 0x%08h after the load, expected busy 0 and idle 1", status));
    repeat (20) @(posedge clk);
    idle_start = $realtime;
    // the gate monitors watch from the next edge on, away from the race with this one
    @(negedge clk);
    gate_watch = WATCH_IDLE;
    repeat (4000) @(posedge clk);
    gate_watch = WATCH_NONE;
    idle_end = $realtime;
    $display("FIGURE idle_start_ns %0d", int'(idle_start));
    $display("FIGURE idle_end_ns %0d", int'(idle_end));
    check_gate_watch("idle stretch");
    expect_register(ADDR_CLUSTERS, 32'hFFFF_FFFF, clusters, "CLUSTERS after the workload");
  endtask

  task automatic test_stalls();
    load_set("full");
    set_traffic(35, 45, 40);
    start_streams(8);
    wait_drained(40000);
    hold_sink_on_single = 1'b1;
    set_traffic(20, 20, 30);
    play_set_once("mixed", 40000);
    hold_sink_on_single = 1'b0;
    set_traffic(60, 10, 70);
    play_set_once("alternate", 60000);
  endtask

  task automatic test_throughput();
    set_traffic(0, 0, 0);
    end_cycle.delete();
    end_output.delete();
    play_set_once("alternate", 20000);
    check_periods(0, 16, "alternating 32-vertex and full clusters");
    end_cycle.delete();
    end_output.delete();
    play_set_once("torus", 20000);
    check_periods(0, 16, "torus and grid strides");
    for (int k = 1; k < end_cycle.size(); k++)
      if (real'(end_cycle[k] - end_cycle[k - 1]) > 1.05 * planned_period(shell_lanes))
        fail($sformatf("torus result %0d: period %0d cycles above the goal %0.1f", end_output[k],
                       end_cycle[k] - end_cycle[k - 1], 1.05 * planned_period(shell_lanes)));
  endtask

  task automatic test_directed();
    set_traffic(10, 10, 10);
    play_set_once("offgrid", 20000);
    play_set_once("leafface", 20000);
    play_set_once("gridface", 20000);
    play_set_once("precision", 20000);
    starved_triangle_pass();
  endtask

  // One full cluster whose triangle stream stops halfway for 400 cycles. Once
  // the pass has drained what it took, no unit has work, and only the gates
  // that run in idle and those of the memory groups that the pass owns may
  // clock.
  task automatic starved_triangle_pass();
    int previous;
    load_set("full");
    previous = outputs_done;
    set_traffic(0, 0, 0);
    vtx_sent = 0;
    tri_sent = 0;
    vtx_limit = vertex_position_of_cluster(1);
    tri_limit = triangle_position_of_cluster(0) + t_beats[0] / 2;
    vtx_run = 1'b1;
    tri_run = 1'b1;
    while (tri_sent < tri_limit || tri_valid)
      @(posedge clk);
    repeat (100) @(posedge clk);
    @(negedge clk);
    gate_watch = WATCH_STARVED;
    repeat (400) @(posedge clk);
    gate_watch = WATCH_NONE;
    check_gate_watch("triangle pass waiting for triangles");
    tri_limit = triangle_position_of_cluster(1);
    wait_drained(20000);
    if (outputs_done - previous != 1)
      fail($sformatf("starved triangle pass: %0d results received, expected 1", outputs_done - previous));
  endtask

  task automatic test_errors();
    logic [31:0] errors;
    int expected;
    set_traffic(15, 15, 15);
    play_set_once("errors", 40000);
    expected = set_errors_expected;
    expect_register(ADDR_ERRORS, 32'h1FF, expected, "ERRORS after the error clusters");
    apb_write(ADDR_ERRORS, 32'h1FF);
    expect_register(ADDR_ERRORS, 32'h1FF, 0, "ERRORS after clearing every bit");
    play_set_once("mismatch", 40000);
    expect_register(ADDR_ERRORS, 32'h1FF, set_errors_expected, "ERRORS after the mismatched clusters");
    if (drops_seen == 0)
      fail("mismatch set: the bench paired no cluster away");
    apb_read(ADDR_ERRORS, errors);
    apb_write(ADDR_ERRORS, 32'h100);
    expect_register(ADDR_ERRORS, 32'h1FF, errors & ~32'h100, "ERRORS after clearing bit 8 alone");

    // clears while end records keep setting bits: a bit set after the clear is never lost
    fork
      play_set_once("errors", 40000);
      clear_errors_while_running();
    join
  endtask

  task automatic clear_errors_while_running();
    logic [31:0] data;
    int write_start;
    int write_end;
    int read_start;
    int read_end;
    int must;
    int may;
    localparam int RECORD_BITS = 32'h0DF;
    while (outputs_done == 0 || current_output != -1 || pairs_pending() != 0 || vtx_sent < vtx_limit) begin
      write_start = end_errors.size();
      apb_write(ADDR_ERRORS, RECORD_BITS);
      write_end = end_errors.size();
      repeat ($urandom_range(3)) @(posedge pclk);
      read_start = end_errors.size();
      apb_read(ADDR_ERRORS, data);
      read_end = end_errors.size();
      must = 0;
      may = 0;
      for (int k = write_end; k < read_start; k++)
        must |= end_errors[k];
      for (int k = write_start; k < read_end; k++)
        may |= end_errors[k];
      if ((data & must & RECORD_BITS) != (must & RECORD_BITS))
        fail($sformatf("ERRORS reads 0x%03h after a clear, but end records sent after the clear set 0x%03h",
                       data & RECORD_BITS, must & RECORD_BITS));
      if ((data & ~may & RECORD_BITS) != 0)
        fail($sformatf("ERRORS reads 0x%03h after a clear, but end records since the clear set only 0x%03h",
                       data & RECORD_BITS, may & RECORD_BITS));
      repeat ($urandom_range(40)) @(posedge pclk);
    end
  endtask

  // one core reset in a chosen phase of a full cluster, with the sources and the sink running
  task automatic core_reset_in_phase(input string phase, input real length_ns);
    int target;
    int count;
    int ends_before;
    longint start;
    start = cycle;
    case (phase)
      "T": begin
        target = 2 + $urandom_range(240);
        wait (tri_current >= 0 && tri_beat_in_cluster == target);
      end
      "D": begin
        target = 1 + $urandom_range(120);
        wait (current_output >= 0 && record_index == target);
      end
      "S": begin
        wait (current_output >= 0 && record_index == v_count[o_vertex[current_output]]);
        repeat ($urandom_range(250)) @(posedge clk);
        if (!(current_output >= 0 && record_index == v_count[o_vertex[current_output]]))
          note("S: the leaf readout started before the reset");
      end
      default: begin
        target = 1 + $urandom_range(60);
        wait (current_output >= 0 && record_index == v_count[o_vertex[current_output]] + target);
      end
    endcase
    note($sformatf("core reset in phase %s for %0.1f ns", phase, length_ns));
    fork
      apply_resets(1'b1, 1'b0, length_ns);
      if (length_ns >= 120.0)
        status_during_core_reset();
    join
    fork
      first_access_after_core_reset();
    join_none
    ends_before = outputs_done;
    while (outputs_done < ends_before + 1 && cycle - start < 20000)
      @(posedge clk);
    if (outputs_done < ends_before + 1)
      fail($sformatf("no whole cluster after the core reset in phase %s", phase));
  endtask

  task automatic status_during_core_reset();
    logic [31:0] status;
    logic [31:0] data;
    bit error;
    int wait_states;
    repeat (5) @(posedge pclk);
    if (!rst_n) begin
      apb_read(ADDR_STATUS, status);
      if (status[2] != 1'b1 || status[31:6] != 0 || status[3] != 1'b0 || int'(status[5:4]) != shell_lanes)
        fail($sformatf("STATUS reads 0x%08h during a core reset", status));
    end

    // core-register accesses that start while the core is seen in reset end with an error
    for (int write = 0; write < 2; write++) begin
      if (!rst_n) begin
        apb_access(write == 1, ADDR_CONTROL, 32'h0, data, error, wait_states);
        if (!error)
          fail($sformatf("CONTROL %s started in a core reset ended OKAY", write ? "write" : "read"));
        else if (wait_states != 0)
          fail($sformatf("CONTROL %s started in a core reset took %0d wait states", write ? "write" : "read",
                         wait_states));
        else
          note($sformatf("CONTROL %s started in a core reset ended with pslverr", write ? "write" : "read"));
      end
    end
  endtask

  task automatic first_access_after_core_reset();
    logic [31:0] data;
    bit error;
    int wait_states;
    apb_access(1'b0, ADDR_STATUS, 32'h0, data, error, wait_states);
    if (error || apb_aborted)
      fail("STATUS read in the first pclk cycle after the core reset failed");
    apb_access(1'b0, ADDR_CONTROL, 32'h0, data, error, wait_states);
    if (!error && data[0] != 1'b1)
      fail($sformatf("CONTROL reads 0x%08h right after the core reset", data));
  endtask

  task automatic test_core_reset();
    string phases [4] = '{"T", "D", "S", "L"};
    load_set("full");
    set_traffic(10, 10, 5);
    start_streams(400);
    for (int round = 0; round < 2; round++)
      for (int p = 0; p < 4; p++)
        core_reset_in_phase(phases[p], round == 0 ? 60.0 : 160.0 + $urandom_range(140));

    // idle sources that raise valid at each clk edge after the reset falls
    for (int k = 0; k < 8; k++) begin
      repeat (200 + $urandom_range(600)) @(posedge clk);
      // a source that holds a beat the block cannot take yet keeps it through the reset
      sources_paused = 1'b1;
      for (int wait_cycles = 0; wait_cycles < 300 && (vtx_valid || tri_valid); wait_cycles++)
        @(posedge clk);
      fork
        apply_resets(1'b1, 1'b0, 60.0);
        begin
          @(negedge rst_n);
          repeat (k) @(posedge clk);
          sources_paused = 1'b0;
        end
      join
      note($sformatf("core reset with the sources raising valid at clk edge %0d after it fell", k));
      wait_whole_cluster($sformatf("sources raising valid at edge %0d", k));
    end
    stop_at_cluster_boundary();
    wait_drained(20000);
    expect_register(ADDR_CONTROL, 32'h3, 32'h1, "CONTROL after the core resets");
  endtask

  // end the streams at the next cluster start on each side
  task automatic stop_at_cluster_boundary();
    int k;
    k = 0;
    while (vertex_position_of_cluster(k) <= vtx_sent)
      k++;
    vtx_limit = vertex_position_of_cluster(k);
    k = 0;
    while (triangle_position_of_cluster(k) <= tri_sent)
      k++;
    tri_limit = triangle_position_of_cluster(k);
  endtask

  // R5: each reset alone in each pclk cycle of a core-register write and read
  task automatic test_apb_reset();
    logic [31:0] data;
    bit error;
    int wait_states;
    int write_cycles;
    int read_cycles;
    load_set("full");
    set_traffic(5, 5, 5);
    start_streams(400);

    // handshake lengths
    apb_access(1'b1, ADDR_CONTROL, 32'h1, data, error, write_cycles);
    apb_access(1'b0, ADDR_CLUSTERS, 32'h0, data, error, read_cycles);
    note($sformatf("core-register write takes %0d wait states, read %0d", write_cycles, read_cycles));

    // APB reset alone: the core keeps running and loses nothing
    for (int write = 1; write >= 0; write--)
      for (int k = 0; k <= (write ? write_cycles : read_cycles) + 2; k++)
        apb_reset_in_cycle(write, k);
    expect_register(ADDR_CONTROL, 32'h3, 32'h1, "CONTROL after the APB resets");

    // core reset alone, with the streams stopped
    stop_at_cluster_boundary();
    wait_drained(20000);
    for (int write = 1; write >= 0; write--)
      for (int k = 0; k <= (write ? write_cycles : read_cycles) + 2; k++)
        core_reset_in_cycle(write, k);

    // the next clusters match the model
    start_streams(3);
    wait_drained(8000);
  endtask

  task automatic apb_reset_in_cycle(input bit write, input int k);
    logic [31:0] data;
    bit error;
    int wait_states;
    bit completed;
    logic [31:0] control;
    fork
      begin
        apb_access(write, write ? ADDR_CONTROL : ADDR_CLUSTERS, 32'h0, data, error, wait_states);
        completed = !apb_aborted;
      end
      begin
        @(apb_setup);
        repeat (k) @(posedge pclk);
        #2.7;
        presetn = 1'b0;
        #60;
        presetn = 1'b1;
      end
    join

    note($sformatf("APB reset in pclk cycle %0d of a %s: the access %0s", k, write ? "write" : "read",
                   completed ? (error ? "ended with pslverr" : "ended OKAY") : "was abandoned"));

    // an access in the first pclk cycle after the release completes normally
    apb_access(1'b0, ADDR_ID, 32'h0, data, error, wait_states);
    if (apb_aborted || error || data != ID_VALUE)
      fail($sformatf("APB reset in cycle %0d of a %s: ID read right after the release gives 0x%08h error %0d",
                     k, write ? "write" : "read", data, error));
    apb_read(ADDR_CONTROL, control);
    if (write && completed && !error && control[0] != 1'b0)
      fail($sformatf("APB reset in cycle %0d: a write answered OKAY was not applied", k));
    if (control[0] != 1'b1)
      apb_write(ADDR_CONTROL, 32'h1);
  endtask

  task automatic core_reset_in_cycle(input bit write, input int k);
    logic [31:0] data;
    bit error;
    int wait_states;
    bit completed;
    longint fall_edge;
    longint done_edge;
    fork
      begin
        apb_access(write, write ? ADDR_CONTROL : ADDR_CLUSTERS, 32'h0, data, error, wait_states);
        done_edge = pclk_count;
        completed = !apb_aborted;
      end
      begin
        @(apb_setup);
        repeat (k) @(posedge pclk);
        #2.7;
        fall_edge = pclk_count;
        rst_n = 1'b0;
        #60;
        rst_n = 1'b1;
      end
    join
    note($sformatf("core reset in pclk cycle %0d of a %s: the access ended %0s %0d pclk edges after the reset fell",
                   k, write ? "write" : "read", !completed ? "abandoned" : error ? "with pslverr" : "OKAY",
                   done_edge - fall_edge));
    if (completed && !error && done_edge >= fall_edge + 6)
      fail($sformatf("core reset in cycle %0d of a %s: the access ended OKAY %0d pclk edges after the reset fell",
                     k, write ? "write" : "read", done_edge - fall_edge));
    wait_core_out_of_reset();
    expect_register(ADDR_CONTROL, 32'h3, 32'h1,
                    $sformatf("CONTROL after a core reset in cycle %0d of a %s", k, write ? "write" : "read"));
    expect_register(ADDR_CLUSTERS, 32'hFFFF_FFFF, 32'h0, "CLUSTERS after a core reset");
  endtask

  // both resets at the minimum length, alone and together, and streams that resume on different clusters
  task automatic test_reset_both();
    logic [31:0] data;
    bit error;
    int wait_states;
    int ends_before;
    load_set("full");
    set_traffic(10, 10, 10);
    start_streams(64);

    // both together at the minimum length, mid-traffic
    repeat (1500) @(posedge clk);
    note("both resets together for 60 ns");
    apply_resets(1'b1, 1'b1, 60.0);
    apb_access(1'b0, ADDR_ID, 32'h0, data, error, wait_states);
    if (error || apb_aborted || data != ID_VALUE)
      fail("ID read in the first cycle after both resets failed");
    wait_core_out_of_reset();
    expect_register(ADDR_CONTROL, 32'h3, 32'h1, "CONTROL after both resets");
    expect_register(ADDR_ERRORS, 32'h0FF, 32'h0, "ERRORS after both resets (resynchronizing discards set no flag)");
    expect_register(ADDR_CLUSTERS, 32'hFFFF_FFFF, 32'h0, "CLUSTERS after both resets");
    wait_whole_cluster("both resets");

    // overlapping, released in either order
    note("core reset, then APB reset, core released first");
    rst_n = 1'b0;
    #17;
    presetn = 1'b0;
    #60;
    rst_n = 1'b1;
    #23;
    presetn = 1'b1;
    wait_core_out_of_reset();
    wait_whole_cluster("overlapping resets, core released first");
    note("APB reset, then core reset, APB released first");
    presetn = 1'b0;
    #13;
    rst_n = 1'b0;
    #60;
    presetn = 1'b1;
    #31;
    rst_n = 1'b1;
    wait_core_out_of_reset();
    wait_whole_cluster("overlapping resets, APB released first");

    // APB reset alone: nothing lost on the streams
    note("APB reset alone for 60 ns");
    ends_before = ends_since_reset;
    apply_resets(1'b0, 1'b1, 60.0);
    apb_access(1'b0, ADDR_CLUSTERS, 32'h0, data, error, wait_states);
    if (error || apb_aborted)
      fail("CLUSTERS read in the first cycle after the APB reset failed");
    else if (int'(data) < ends_before)
      fail($sformatf("CLUSTERS reads %0d after an APB reset, %0d end records were sent", data, ends_before));

    // core reset alone, and the vertex source resumes one cluster ahead
    note("core reset alone; the vertex stream resumes one cluster ahead");
    apply_resets(1'b1, 1'b0, 60.0);
    skip_vertex_cluster(1);
    wait_core_out_of_reset();
    wait_whole_cluster("vertex stream ahead");
    expect_register(ADDR_ERRORS, 32'h100, 32'h100, "ERRORS.cluster_dropped after the streams realigned");

    // and the triangle source resumes two clusters ahead
    note("core reset alone; the triangle stream resumes two clusters ahead");
    apply_resets(1'b1, 1'b0, 60.0);
    skip_triangle_cluster(2);
    wait_core_out_of_reset();
    wait_whole_cluster("triangle stream ahead");
    expect_register(ADDR_ERRORS, 32'h100, 32'h100, "ERRORS.cluster_dropped after the streams realigned");

    stop_at_cluster_boundary();
    wait_drained(20000);
  endtask

  task automatic skip_vertex_cluster(input int skip);
    int k;
    k = 0;
    while (vertex_position_of_cluster(k) <= vtx_sent)
      k++;
    vtx_jump = vertex_position_of_cluster(k + skip);
    vtx_limit = vtx_limit + (vtx_jump - vertex_position_of_cluster(k));
  endtask

  task automatic skip_triangle_cluster(input int skip);
    int k;
    k = 0;
    while (triangle_position_of_cluster(k) <= tri_sent)
      k++;
    tri_jump = triangle_position_of_cluster(k + skip);
    tri_limit = tri_limit + (tri_jump - triangle_position_of_cluster(k));
  endtask

  task automatic wait_whole_cluster(input string what);
    int previous;
    longint start;
    previous = ends_since_reset;
    start = cycle;
    while (ends_since_reset < previous + 1 && cycle - start < 20000)
      @(posedge clk);
    if (ends_since_reset < previous + 1)
      fail($sformatf("%s: no whole cluster followed", what));
  endtask

  // register map, write-one-to-clear, unmapped addresses, CLUSTERS while counting, flush and enable
  task automatic test_apb();
    logic [31:0] data;
    logic [31:0] previous [5];
    logic [31:0] after;
    bit error;
    int wait_states;
    int low;
    int high;
    logic [11:0] registers [5] = '{ADDR_ID, ADDR_CONTROL, ADDR_STATUS, ADDR_ERRORS, ADDR_CLUSTERS};

    // reset values and the local registers' zero wait states
    apb_access(1'b0, ADDR_ID | 12'h3, 32'h0, data, error, wait_states);
    if (data != ID_VALUE || error || wait_states != 0)
      fail($sformatf("ID reads 0x%08h error %0d after %0d wait states", data, error, wait_states));
    apb_access(1'b0, ADDR_STATUS, 32'h0, data, error, wait_states);
    if (error || wait_states != 0 || data[2:0] != 3'b010)
      fail($sformatf("STATUS reads 0x%08h error %0d after %0d wait states, expected idle", data, error,
                     wait_states));
    expect_register(ADDR_CONTROL, 32'hFFFF_FFFF, 32'h1, "CONTROL reset value");
    expect_register(ADDR_ERRORS, 32'hFFFF_FFFF, 32'h0, "ERRORS reset value");
    expect_register(ADDR_CLUSTERS, 32'hFFFF_FFFF, 32'h0, "CLUSTERS reset value");

    // CONTROL write and read back, flush reads 0 and is ignored while enabled
    apb_write(ADDR_CONTROL, 32'h0);
    expect_register(ADDR_CONTROL, 32'hFFFF_FFFF, 32'h0, "CONTROL after writing 0");
    apb_write(ADDR_CONTROL | 12'h2, 32'h3);
    expect_register(ADDR_CONTROL, 32'hFFFF_FFFF, 32'h1, "CONTROL after writing enable and flush");

    // unmapped addresses answer with an error and change nothing
    foreach (registers[r])
      apb_read(registers[r], previous[r]);
    foreach (registers[r])
      if (registers[r] == ADDR_STATUS)
        previous[r] = previous[r] & 32'h30;
    for (int n = 0; n < 6; n++) begin
      logic [11:0] address;
      address = n == 0 ? 12'h014 : n == 1 ? 12'h018 : n == 2 ? 12'h100 : n == 3 ? 12'h800 : n == 4 ? 12'hFFC
              : 12'h7F0;
      apb_access(1'b1, address, 32'hFFFF_FFFF, data, error, wait_states);
      if (!error)
        fail($sformatf("write to unmapped address 0x%03h answered OKAY", address));
      apb_access(1'b0, address, 32'h0, data, error, wait_states);
      if (!error)
        fail($sformatf("read of unmapped address 0x%03h answered OKAY", address));
    end
    foreach (registers[r]) begin
      apb_read(registers[r], after);
      if (registers[r] == ADDR_STATUS)
        after = after & 32'h30;
      if (after != previous[r])
        fail($sformatf("register 0x%03h changed from 0x%08h to 0x%08h after unmapped writes", registers[r],
                       previous[r], after));
    end

    // writes to read-only registers complete without error and change nothing
    apb_access(1'b1, ADDR_ID, 32'h0, data, error, wait_states);
    if (error)
      fail("write to ID answered with an error");
    apb_access(1'b1, ADDR_STATUS, 32'hFFFF_FFFF, data, error, wait_states);
    if (error)
      fail("write to STATUS answered with an error");
    apb_access(1'b1, ADDR_CLUSTERS, 32'h1234, data, error, wait_states);
    if (error)
      fail("write to CLUSTERS answered with an error");
    expect_register(ADDR_ID, 32'hFFFF_FFFF, ID_VALUE, "ID after a write");
    expect_register(ADDR_STATUS, 32'hFFFF_FFCF, 32'h2, "STATUS after a write");
    expect_register(ADDR_CLUSTERS, 32'hFFFF_FFFF, 32'h0, "CLUSTERS after a write");

    // reserved bits read 0 and ignore writes
    apb_write(ADDR_CONTROL, 32'hFFFF_FFF9);
    expect_register(ADDR_CONTROL, 32'hFFFF_FFFF, 32'h1, "CONTROL after writing ones to reserved bits");
    apb_write(ADDR_ERRORS, 32'hFFFF_FE00);
    expect_register(ADDR_ERRORS, 32'hFFFF_FFFF, 32'h0, "ERRORS after writing ones to reserved bits");

    // CLUSTERS while it counts: the value lies between the end records seen before and after the access
    load_set("full");
    set_traffic(0, 0, 0);
    start_streams(8);
    while (vtx_run && (vtx_sent < vtx_limit || current_output != -1 || pairs_pending() != 0)) begin
      low = ends_since_reset;
      apb_access(1'b0, ADDR_CLUSTERS, 32'h0, data, error, wait_states);
      high = ends_since_reset;
      if (error || int'(data) < low || int'(data) > high)
        fail($sformatf("CLUSTERS reads %0d (error %0d) while %0d to %0d end records were sent", data, error, low,
                       high));
      if (tri_sent >= tri_limit && pairs_pending() == 0 && current_output == -1)
        break;
    end
    wait_drained(20000);
    expect_register(ADDR_CLUSTERS, 32'hFFFF_FFFF, ends_since_reset, "CLUSTERS after eight clusters");
    apb_access(1'b0, ADDR_STATUS, 32'h0, data, error, wait_states);
    if (data[1:0] != 2'b10)
      fail($sformatf("STATUS 0x%08h after the traffic, expected idle", data));

    // write-one-to-clear, after the error clusters have set several bits
    set_traffic(10, 10, 10);
    play_set_once("errors", 40000);
    apb_read(ADDR_ERRORS, data);
    if (data[8:0] != set_errors_expected[8:0])
      fail($sformatf("ERRORS reads 0x%03h after the error clusters, expected 0x%03h", data[8:0],
                     set_errors_expected[8:0]));
    apb_write(ADDR_ERRORS, 32'h005);
    expect_register(ADDR_ERRORS, 32'h1FF, set_errors_expected & ~32'h005, "ERRORS after clearing bits 0 and 2");
    apb_write(ADDR_ERRORS, 32'h000);
    expect_register(ADDR_ERRORS, 32'h1FF, set_errors_expected & ~32'h005, "ERRORS after writing zero");
    apb_write(ADDR_ERRORS, 32'hFFFF_FFFF);
    expect_register(ADDR_ERRORS, 32'hFFFF_FFFF, 32'h0, "ERRORS after clearing all");

    test_enable_and_flush();
  endtask

  task automatic test_enable_and_flush();
    logic [31:0] status;
    int ends_before;
    int outputs_before;
    load_set("full");
    set_traffic(0, 0, 0);

    // enable 0 while a cluster runs: it finishes, nothing new starts
    start_streams(4);
    wait (triangle_started.size() > 0 && tri_beat_in_cluster > 100);
    apb_write(ADDR_CONTROL, 32'h0);
    ends_before = ends_since_reset;
    repeat (4000) @(posedge clk);
    if (ends_since_reset != ends_before + 1)
      fail($sformatf("enable 0: %0d clusters completed after the write, expected the running one only",
                     ends_since_reset - ends_before));
    ends_before = ends_since_reset;
    repeat (3000) @(posedge clk);
    if (ends_since_reset != ends_before)
      fail("enable 0: a new cluster ran");
    apb_read(ADDR_STATUS, status);
    if (status[0])
      fail("enable 0: STATUS.busy stays set");
    apb_write(ADDR_CONTROL, 32'h1);
    wait_drained(20000);

    // flush: drops a loaded vertex cluster and a partial one, then both streams wait for a first beat
    vtx_sent = 0;
    tri_sent = 0;
    vtx_limit = vertex_position_of_cluster(1) + 11;
    tri_limit = 0;
    vtx_run = 1'b1;
    tri_run = 1'b1;
    wait (vtx_sent == vtx_limit);
    repeat (50) @(posedge clk);
    apb_write(ADDR_CONTROL, 32'h0);
    apb_read(ADDR_STATUS, status);
    if (status[0] || status[1])
      fail($sformatf("before the flush STATUS reads 0x%08h, expected neither busy nor idle", status));
    apb_write(ADDR_CONTROL, 32'h2);
    repeat (20) @(posedge clk);
    vertex_started.delete();
    triangle_started.delete();
    apb_read(ADDR_STATUS, status);
    if (!status[1])
      fail($sformatf("after the flush STATUS reads 0x%08h, expected idle", status));
    apb_write(ADDR_CONTROL, 32'h1);

    // the rest of the partial cluster is discarded; clusters 2 and 3 run
    outputs_before = outputs_done;
    vtx_limit = vertex_position_of_cluster(4);
    tri_sent = triangle_position_of_cluster(2);
    tri_limit = triangle_position_of_cluster(4);
    wait_drained(20000);
    if (outputs_done - outputs_before != 2)
      fail($sformatf("after the flush %0d clusters ran, expected 2", outputs_done - outputs_before));
    expect_register(ADDR_ERRORS, 32'h1FF, 32'h0, "ERRORS after the flush and its discards");
  endtask

  // watchdog
  int watchdog_us = 400;

  initial begin
    int seed;
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("watchdog_us=%d", watchdog_us));
    void'($value$plusargs("print_mismatches=%d", max_printed_mismatches));
    for (int axis = 0; axis < 3; axis++) begin
      ed_worst[axis] = 0.0;
      ed_sum[axis] = 0.0;
    end
    note($sformatf("test %s, clk %0.3f ns, pclk %0.1f ns", test_name, clk_period, pclk_period));
    initial_reset();
    case (test_name)
      "workload": test_workload();
      "stalls": test_stalls();
      "throughput": test_throughput();
      "directed": test_directed();
      "errors": test_errors();
      "core_reset": test_core_reset();
      "apb_reset": test_apb_reset();
      "reset_both": test_reset_both();
      "apb": test_apb();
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

  task automatic finish_run();
    if (ed_values > 0) begin
      note($sformatf("direction error over %0d vertices: worst ED %g %g %g, MED %g %g %g", ed_values, ed_worst[0],
                     ed_worst[1], ed_worst[2], ed_sum[0] / ed_values, ed_sum[1] / ed_values, ed_sum[2] / ed_values));
      for (int axis = 0; axis < 3; axis++)
        if (ed_sum[axis] / ed_values > BOUND_MED)
          fail($sformatf("mean direction error %g on axis %0d above the bound %g", ed_sum[axis] / ed_values, axis,
                         BOUND_MED));
    end
    note($sformatf("%0d results, %0d records, %0d contained points checked, %0d triangles skipped, %0d drops",
                   outputs_done, records_received, containment_points, containment_skipped, drops_seen));
    note($sformatf("misses: %0d records, %0d contained points, %0d direction components over the bound",
                   record_mismatches, containment_misses, bound_misses));
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", error_count);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

endmodule
