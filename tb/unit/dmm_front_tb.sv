`timescale 1ns / 1ps

module dmm_front_tb;

  localparam real PERIOD = 1.111;
  localparam int GRID_MAX = (1 << 21) - 1;

  logic clk = 1'b0;
  always #(PERIOD / 2.0) clk = ~clk;

  int cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endtask

  // reset copies: the port reset is the undelayed one, the unit reset follows one edge later
  logic rst_port = 1'b1;
  logic rst = 1'b1;
  logic test_mode = 1'b0;

  always @(posedge clk) rst <= rst_port;

  // vertex intake
  logic         vtx_valid = 1'b0;
  logic         vtx_ready;
  logic [127:0] vtx_data = '0;
  logic         enable = 1'b1;
  logic         flush = 1'b0;
  logic         load_slot = 1'b0;
  logic         load_slot_free = 1'b1;
  logic         write_allow = 1'b1;
  logic         vs_write;
  logic [7:0]   vs_write_address;
  logic [127:0] vs_write_data;
  logic         header_taken;
  logic [2:0]   header_cluster;
  logic [7:0]   header_count;
  logic         header_error;
  logic         load_busy;
  logic         load_done;
  logic         load_off_grid;
  logic         load_framing;
  logic         vertex_stray;
  logic         vertex_skid_empty;

  dmm_intake u_intake (
    .clk(clk),
    .rst(rst),
    .test_mode(test_mode),
    .rst_port(rst_port),
    .vtx_valid(vtx_valid),
    .vtx_ready(vtx_ready),
    .vtx_data(vtx_data),
    .enable(enable),
    .flush(flush),
    .load_slot(load_slot),
    .load_slot_free(load_slot_free),
    .write_allow(write_allow),
    .vs_write(vs_write),
    .vs_address(vs_write_address),
    .vs_write_data(vs_write_data),
    .header_taken(header_taken),
    .header_cluster(header_cluster),
    .header_count(header_count),
    .header_error(header_error),
    .load_busy(load_busy),
    .load_done(load_done),
    .load_off_grid(load_off_grid),
    .load_framing(load_framing),
    .stray_beat(vertex_stray),
    .skid_empty(vertex_skid_empty)
  );

  // triangle intake
  logic        tri_valid = 1'b0;
  logic        tri_ready;
  logic [63:0] tri_data = '0;
  logic        head_valid;
  logic [2:0]  head_cluster;
  logic        head_drop = 1'b0;
  logic        pass_start = 1'b0;
  logic        pass_slot = 1'b0;
  logic [7:0]  pass_count = 8'd1;
  logic        ts_write;
  logic [7:0]  ts_address;
  logic [63:0] ts_write_data;
  logic        vs_read;
  logic [7:0]  vs_address_a;
  logic [7:0]  vs_address_b;
  logic [7:0]  vs_address_c;
  logic        reads_done;
  logic        pass_end;
  logic [8:0]  pass_triangles;
  logic        pass_index_error;
  logic        pass_overflow;
  logic        pass_framing;
  logic        pass_displacement;
  logic        triangle_stray;
  logic        triangle_skid_empty;
  logic        handover_valid;
  logic        handover_ready;
  logic [6:0]  handover_index0;
  logic [6:0]  handover_index1;
  logic [6:0]  handover_index2;

  dmm_tri_intake u_tri_intake (
    .clk(clk),
    .rst(rst),
    .test_mode(test_mode),
    .rst_port(rst_port),
    .tri_valid(tri_valid),
    .tri_ready(tri_ready),
    .tri_data(tri_data),
    .flush(flush),
    .head_valid(head_valid),
    .head_cluster(head_cluster),
    .head_drop(head_drop),
    .pass_start(pass_start),
    .pass_slot(pass_slot),
    .pass_count(pass_count),
    .ts_write(ts_write),
    .ts_address(ts_address),
    .ts_write_data(ts_write_data),
    .vs_read(vs_read),
    .vs_address_a(vs_address_a),
    .vs_address_b(vs_address_b),
    .vs_address_c(vs_address_c),
    .reads_done(reads_done),
    .pass_end(pass_end),
    .pass_triangles(pass_triangles),
    .pass_index_error(pass_index_error),
    .pass_overflow(pass_overflow),
    .pass_framing(pass_framing),
    .pass_displacement(pass_displacement),
    .stray_beat(triangle_stray),
    .skid_empty(triangle_skid_empty),
    .tri_valid_out(handover_valid),
    .tri_ready_out(handover_ready),
    .tri_index0(handover_index0),
    .tri_index1(handover_index1),
    .tri_index2(handover_index2)
  );

  // vertex store: the intake writes all three replicas, the triangle pass reads one each
  logic         owner_triangles = 1'b0;
  logic [127:0] position_a;
  logic [127:0] position_b;
  logic [127:0] position_c;

  dmm_sram_256x128 u_vstore_a (
    .clk(clk),
    .test_mode(test_mode),
    .enable(owner_triangles ? vs_read : vs_write),
    .write(~owner_triangles & vs_write),
    .address(owner_triangles ? vs_address_a : vs_write_address),
    .write_data(vs_write_data),
    .read_data(position_a)
  );

  dmm_sram_256x128 u_vstore_b (
    .clk(clk),
    .test_mode(test_mode),
    .enable(owner_triangles ? vs_read : vs_write),
    .write(~owner_triangles & vs_write),
    .address(owner_triangles ? vs_address_b : vs_write_address),
    .write_data(vs_write_data),
    .read_data(position_b)
  );

  dmm_sram_256x128 u_vstore_c (
    .clk(clk),
    .test_mode(test_mode),
    .enable(owner_triangles ? vs_read : vs_write),
    .write(~owner_triangles & vs_write),
    .address(owner_triangles ? vs_address_c : vs_write_address),
    .write_data(vs_write_data),
    .read_data(position_c)
  );

  // face normal
  logic        update_valid;
  logic        update_ready = 1'b1;
  logic [6:0]  update_index0;
  logic [6:0]  update_index1;
  logic [6:0]  update_index2;
  logic [25:0] update_mantissa_x;
  logic [25:0] update_mantissa_y;
  logic [25:0] update_mantissa_z;
  logic [5:0]  update_exponent;
  logic        fnorm_empty;

  dmm_fnorm u_fnorm (
    .clk(clk),
    .rst(rst),
    .test_mode(test_mode),
    .tri_valid(handover_valid),
    .tri_ready(handover_ready),
    .tri_index0(handover_index0),
    .tri_index1(handover_index1),
    .tri_index2(handover_index2),
    .position_a(position_a),
    .position_b(position_b),
    .position_c(position_c),
    .update_valid(update_valid),
    .update_ready(update_ready),
    .update_index0(update_index0),
    .update_index1(update_index1),
    .update_index2(update_index2),
    .update_mantissa_x(update_mantissa_x),
    .update_mantissa_y(update_mantissa_y),
    .update_mantissa_z(update_mantissa_z),
    .update_exponent(update_exponent),
    .empty(fnorm_empty)
  );

  // FP32 helpers: fields to value, and value x 2^power to bits (truncated to 24 significant bits)
  function automatic real power_of_two(input int exponent);
    real value;
    value = 1.0;
    for (int step = 0; step < (exponent < 0 ? -exponent : exponent); step++) begin
      value = exponent < 0 ? value / 2.0 : value * 2.0;
    end
    return value;
  endfunction

  function automatic real fp32_value(input logic [31:0] bits);
    real magnitude;
    int  exponent;
    exponent = bits[30:23] == 8'd0 ? -149 : int'(bits[30:23]) - 150;
    magnitude = real'({bits[30:23] != 8'd0, bits[22:0]}) * power_of_two(exponent);
    return bits[31] ? -magnitude : magnitude;
  endfunction

  function automatic logic [31:0] make_fp32(input longint value, input int power);
    logic   sign;
    longint magnitude;
    int     exponent;
    int     shift;
    sign = value < 0;
    magnitude = sign ? -value : value;
    if (magnitude == 0) begin
      return {sign, 31'd0};
    end
    exponent = power;
    while (magnitude >= (64'sd1 <<< 24)) begin
      magnitude = magnitude >>> 1;
      exponent++;
    end
    while (magnitude < (64'sd1 <<< 23)) begin
      magnitude = magnitude <<< 1;
      exponent--;
    end
    if (exponent + 150 >= 255) begin
      return {sign, 8'hff, 23'd0};
    end
    if (exponent + 150 <= 0) begin
      shift = 1 - (exponent + 150);
      return (shift > 24) ? {sign, 31'd0} : {sign, 8'd0, 23'(magnitude >>> shift)};
    end
    return {sign, 8'(exponent + 150), magnitude[22:0]};
  endfunction

  // reference: O = floor(origin / 2^e); not finite or beyond 32 bits gives O = 0 and an error
  function automatic void origin_reference(input logic [31:0] bits, input int step, output longint origin, output logic error);
    real scaled;
    real lower;
    origin = 0;
    error = 1'b1;
    if (bits[30:23] == 8'hff) begin
      return;
    end
    scaled = fp32_value(bits) / power_of_two(step);
    lower = $floor(scaled);
    if (lower < -2147483648.0 || lower > 2147483647.0) begin
      return;
    end
    origin = longint'(lower);
    error = lower != scaled;
  endfunction

  // reference: G = floor(c / 2^e) - O with X, clamped off the grid
  function automatic void snap_reference(input logic [31:0] bits, input int step, input longint origin,
                                         output logic [20:0] grid, output logic inexact, output logic clamped);
    real    scaled;
    real    lower;
    longint offset;
    grid = 21'd0;
    inexact = 1'b0;
    clamped = 1'b1;
    if (bits[30:23] == 8'hff) begin
      if (bits[22:0] == 23'd0 && !bits[31]) begin
        grid = 21'(GRID_MAX);
      end
      return;
    end
    scaled = fp32_value(bits) / power_of_two(step);
    lower = $floor(scaled);
    if (lower < -1.0e15) begin
      return;
    end
    if (lower > 1.0e15) begin
      grid = 21'(GRID_MAX);
      return;
    end
    offset = longint'(lower) - origin;
    if (offset < 0) begin
      return;
    end
    if (offset + longint'(lower != scaled) > GRID_MAX) begin
      grid = 21'(GRID_MAX);
      return;
    end
    grid = offset[20:0];
    inexact = lower != scaled;
    clamped = 1'b0;
  endfunction

  // vertex stream source and expected results
  typedef struct {
    int           cluster;
    logic [6:0]   index;
    logic [127:0] word;
  } vertex_write_t;

  typedef struct {
    logic [2:0] cluster;
    logic [7:0] count;
    logic       error;
  } header_t;

  typedef struct {
    logic off_grid;
    logic framing;
  } load_t;

  // case counts, printed at the end to show what the random stimulus reached
  int count_subnormal = 0;
  int count_not_finite = 0;
  int count_below = 0;
  int count_above = 0;
  int count_inexact = 0;
  int count_exact = 0;
  int count_header_error = 0;
  int count_shift[11] = '{default: 0};
  int count_wide = 0;

  logic [127:0]  vertex_beats[$];
  vertex_write_t expected_writes[$];
  header_t       expected_headers[$];
  load_t         expected_loads[$];
  logic          slot_of_cluster[$];
  int            clusters_sent = 0;
  int            vertex_gap = 0;
  int            vertex_strays_expected = 0;
  int            vertex_strays_seen = 0;
  logic [127:0]  vertex_store[256];
  logic          vertex_transfer = 1'b0;

  always @(negedge clk) begin
    if (vertex_transfer) begin
      void'(vertex_beats.pop_front());
    end
    if (!(vtx_valid && !vertex_transfer)) begin
      vtx_valid = vertex_beats.size() != 0 && $urandom_range(99) >= vertex_gap;
      vtx_data = (vertex_beats.size() != 0) ? vertex_beats[0] : '0;
    end
    vertex_transfer = vtx_valid && vtx_ready;
  end

  function automatic logic [31:0] random_origin(input int step, input int kind);
    case (kind)
      0: return make_fp32(0, 0);
      1: return make_fp32(longint'($urandom_range(1 << 22)) - (1 << 21), step);
      2: return make_fp32((longint'($urandom_range(1 << 22)) << 2) + 1, step - 2);
      3: return $urandom_range(1) ? 32'h7f800000 : 32'h7fc00001;
      4: return make_fp32(-(64'sd1 <<< 31), step);
      5: return make_fp32(64'sd1 <<< 31, step);
      6: return make_fp32(64'sd1 <<< 40, step);
      7: return make_fp32(-(longint'($urandom_range(1 << 20)) << 2) - 3, step - 2);
      default: return $urandom();
    endcase
  endfunction

  function automatic logic [31:0] random_coordinate(input int step, input longint origin);
    longint grid;
    case ($urandom_range(11))
      0: return make_fp32(origin + longint'($urandom_range(GRID_MAX)), step);
      1: return make_fp32((origin + longint'($urandom_range(GRID_MAX))) * 4 + $urandom_range(3), step - 2);
      2: begin
        grid = origin + longint'($urandom_range(4)) - 2;
        return make_fp32(grid * 8 + $urandom_range(7), step - 3);
      end
      3: begin
        grid = origin + GRID_MAX - 2 + longint'($urandom_range(4));
        return make_fp32(grid * 8 + $urandom_range(7), step - 3);
      end
      4: return $urandom();
      5: case ($urandom_range(7))
        0: return 32'h00000000;
        1: return 32'h80000000;
        2: return 32'h7f800000;
        3: return 32'hff800000;
        4: return {$urandom_range(1) == 1, 8'hff, 23'($urandom_range(1, (1 << 23) - 1))};
        5: return {$urandom_range(1) == 1, 8'h00, 23'($urandom_range(1, (1 << 23) - 1))};
        6: return {$urandom_range(1) == 1, 8'h01, 23'($urandom())};
        default: return {$urandom_range(1) == 1, 8'hfe, 23'($urandom())};
      endcase
      6: return make_fp32(-longint'($urandom_range(1000)), step - 4);
      7: return make_fp32((origin + longint'($urandom_range(GRID_MAX))) * 1024 + $urandom_range(1023), step - 10);
      8: return make_fp32(origin + longint'($urandom_range(1, 1 << 30)) + GRID_MAX, step);
      9: return make_fp32(origin - longint'($urandom_range(1, 1 << 30)), step);
      10: return make_fp32(64'sd3 <<< 31, step);
      default: return make_fp32(-(64'sd3 <<< 31), step);
    endcase
  endfunction

  // one cluster on the vertex stream; framing_rate is the share of vertex beats with bit 127 set
  logic [2:0][31:0] given[128];
  logic             use_given = 1'b0;

  task automatic send_vertex_cluster(input int count, input int step, input int origin_kind, input int framing_rate,
                                     input int strays_before);
    logic [2:0][31:0] origin_bits;
    longint           origin[3];
    logic [2:0]       origin_error;
    logic [127:0]     beat;
    logic [2:0][31:0] coordinate;
    logic [20:0]      grid[3];
    logic             inexact[3];
    logic             clamped[3];
    logic             off_grid;
    logic             framing;
    vertex_write_t    write;

    for (int stray = 0; stray < strays_before; stray++) begin
      vertex_beats.push_back({1'b0, 127'($urandom())});
    end
    vertex_strays_expected += strays_before;

    for (int axis = 0; axis < 3; axis++) begin
      origin_bits[axis] = random_origin(step, origin_kind);
      origin_reference(origin_bits[axis], step, origin[axis], origin_error[axis]);
    end
    beat = {1'b1, 3'(clusters_sent), 13'($urandom()), 7'(count - 1), 8'(step), origin_bits};
    vertex_beats.push_back(beat);
    expected_headers.push_back('{cluster: 3'(clusters_sent), count: 8'(count), error: |origin_error});
    count_header_error += |origin_error;

    off_grid = 1'b0;
    framing = 1'b0;
    for (int index = 0; index < count; index++) begin
      for (int axis = 0; axis < 3; axis++) begin
        coordinate[axis] = use_given ? given[index][axis] : random_coordinate(step, origin[axis]);
        snap_reference(coordinate[axis], step, origin[axis], grid[axis], inexact[axis], clamped[axis]);
        count_subnormal += coordinate[axis][30:23] == 8'd0 && coordinate[axis][22:0] != 23'd0;
        count_not_finite += coordinate[axis][30:23] == 8'hff;
        count_below += clamped[axis] && grid[axis] == 21'd0;
        count_above += clamped[axis] && grid[axis] != 21'd0;
        count_inexact += inexact[axis];
        count_exact += !inexact[axis] && !clamped[axis];
      end
      beat = {$urandom_range(99) < framing_rate, 31'($urandom()), coordinate};
      framing |= beat[127];
      off_grid |= clamped[0] | clamped[1] | clamped[2];
      write.cluster = clusters_sent;
      write.index = 7'(index);
      write.word = {61'd0, clamped[0] | clamped[1] | clamped[2], inexact[2], inexact[1], inexact[0], grid[2], grid[1], grid[0]};
      vertex_beats.push_back(beat);
      expected_writes.push_back(write);
    end
    expected_loads.push_back('{off_grid: off_grid, framing: framing});
    clusters_sent++;
  endtask

  // vertex monitors, sampled after the drivers have settled
  int header_seen = 0;
  int headers_checked = 0;
  int writes_checked = 0;

  always @(negedge clk) begin
    #0.2;
    if (!rst) begin
      if (header_taken) begin
        if (expected_headers.size() == 0) begin
          fail("header_taken with no header expected");
        end else begin
          if (header_cluster !== expected_headers[0].cluster || header_count !== expected_headers[0].count
              || header_error !== expected_headers[0].error) begin
            fail($sformatf("header %0d: cluster %0d count %0d error %0d, expected %0d %0d %0d", header_seen,
                           header_cluster, header_count, header_error, expected_headers[0].cluster,
                           expected_headers[0].count, expected_headers[0].error));
          end
          void'(expected_headers.pop_front());
        end
        slot_of_cluster.push_back(load_slot);
        load_slot = ~load_slot;
        header_seen++;
        headers_checked++;
      end
      if (vs_write) begin
        if (expected_writes.size() == 0) begin
          fail("vertex write with none expected");
        end else if (expected_writes[0].cluster >= slot_of_cluster.size()) begin
          fail("vertex write before its header was reported");
        end else begin
          if (vs_write_address !== {slot_of_cluster[expected_writes[0].cluster], expected_writes[0].index}
              || vs_write_data !== expected_writes[0].word) begin
            fail($sformatf("vertex %0d of cluster %0d: address %h word %h, expected address %h word %h",
                           expected_writes[0].index, expected_writes[0].cluster, vs_write_address, vs_write_data,
                           {slot_of_cluster[expected_writes[0].cluster], expected_writes[0].index}, expected_writes[0].word));
          end
          vertex_store[vs_write_address] = vs_write_data;
          writes_checked++;
          void'(expected_writes.pop_front());
        end
      end
      if (load_done && load_busy) begin
        fail("load_busy high after the last vertex");
      end
      if (load_done) begin
        if (expected_loads.size() == 0) begin
          fail("load_done with no cluster expected");
        end else begin
          if (load_off_grid !== expected_loads[0].off_grid || load_framing !== expected_loads[0].framing) begin
            fail($sformatf("load flags off-grid %0d framing %0d, expected %0d %0d", load_off_grid, load_framing,
                           expected_loads[0].off_grid, expected_loads[0].framing));
          end
          void'(expected_loads.pop_front());
        end
      end
      if (vertex_stray) begin
        vertex_strays_seen++;
      end
    end
  end

  // no control output is unknown once the units have left reset
  always @(negedge clk) begin
    #0.2;
    if (!rst && $isunknown({vtx_ready, vs_write, header_taken, load_busy, load_done, vertex_stray, vertex_skid_empty,
                            tri_ready, head_valid, ts_write, vs_read, reads_done, pass_end, triangle_stray,
                            triangle_skid_empty, handover_valid, handover_ready, update_valid, fnorm_empty})) begin
      fail("a control output is unknown");
    end
  end

  // the bench's slot table: the next header goes to the other slot
  always @(negedge clk) begin
    if (rst) begin
      load_slot = 1'b0;
    end
  end

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_vertices_written(input int limit);
    int waited = 0;
    while ((expected_writes.size() != 0 || expected_loads.size() != 0 || vertex_beats.size() != 0) && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (waited >= limit) begin
      fail($sformatf("vertex traffic not drained: %0d writes, %0d beats left", expected_writes.size(), vertex_beats.size()));
    end
    wait_cycles(4);
  endtask

  task automatic reset_block(input int length);
    @(negedge clk);
    rst_port = 1'b1;
    wait_cycles(length);
    rst_port = 1'b0;
    wait_cycles(2);
  endtask

  // snap: every origin kind and step range, with back-pressure and write windows
  task automatic test_snap();
    int steps[10] = '{0, 0, 3, -7, 20, -20, 127, -128, 100, -100};
    $display("snap: %0d clusters", 40);
    for (int cluster = 0; cluster < 40; cluster++) begin
      send_vertex_cluster((cluster % 5 == 0) ? $urandom_range(1, 3) : $urandom_range(1, 128),
                          steps[cluster % 10], cluster % 9, 2, 0);
    end
    vertex_gap = 20;
    for (int cycle_count = 0; cycle_count < 6000; cycle_count++) begin
      @(negedge clk);
      write_allow = $urandom_range(99) < 70;
      load_slot_free = $urandom_range(99) < 90;
      if (expected_writes.size() == 0 && vertex_beats.size() == 0) begin
        break;
      end
    end
    write_allow = 1'b1;
    load_slot_free = 1'b1;
    vertex_gap = 0;
    wait_vertices_written(2000);
  endtask

  // exact grid points, subnormals and the grid edges on directed clusters
  task automatic test_snap_directed();
    use_given = 1'b1;
    for (int index = 0; index < 128; index++) begin
      for (int axis = 0; axis < 3; axis++) begin
        given[index][axis] = {index[0], 8'h00, 23'(index * 65537 + axis)};
      end
    end
    send_vertex_cluster(128, -128, 0, 0, 0);
    for (int index = 0; index < 128; index++) begin
      given[index][0] = make_fp32(longint'(index) - 2, 0);
      given[index][1] = make_fp32(longint'(GRID_MAX) - 2 + longint'(index % 5), 0);
      given[index][2] = make_fp32(longint'(GRID_MAX) * 2 - 4 + longint'(index % 9), -1);
    end
    send_vertex_cluster(128, 0, 0, 0, 0);
    use_given = 1'b0;
    wait_vertices_written(2000);
  endtask

  // framing: discards after reset and flush are silent, discards between clusters are counted
  task automatic test_vertex_framing();
    int strays_before;
    $display("vertex framing");
    vertex_strays_expected = 0;
    vertex_strays_seen = 0;
    send_vertex_cluster(5, 0, 0, 0, 3);
    send_vertex_cluster(9, 0, 1, 50, 2);
    send_vertex_cluster(1, 0, 1, 100, 1);
    send_vertex_cluster(1, 0, 1, 0, 0);
    send_vertex_cluster(2, 0, 0, 0, 4);
    wait_vertices_written(1000);
    if (vertex_strays_seen != vertex_strays_expected) begin
      fail($sformatf("vertex strays %0d, expected %0d", vertex_strays_seen, vertex_strays_expected));
    end

    // a header waits while the block is disabled or the slot is not free
    enable = 1'b0;
    send_vertex_cluster(4, 0, 1, 0, 0);
    wait_cycles(30);
    if (header_seen != clusters_sent - 1) begin
      fail("header taken while disabled");
    end
    if (vtx_ready) begin
      fail("vtx_ready high with a held header and a full skid buffer");
    end
    load_slot_free = 1'b0;
    enable = 1'b1;
    wait_cycles(30);
    if (header_seen != clusters_sent - 1) begin
      fail("header taken while the slot is not free");
    end
    load_slot_free = 1'b1;
    wait_vertices_written(1000);

    // flush after a part of a cluster: the rest of it is discarded without a stray count
    strays_before = vertex_strays_seen;
    send_vertex_cluster(10, 0, 1, 0, 0);
    repeat (6) begin
      void'(vertex_beats.pop_back());
      void'(expected_writes.pop_back());
    end
    void'(expected_loads.pop_back());
    wait_vertices_written(1000);
    if (!load_busy) begin
      fail("load_busy low in a part-loaded cluster");
    end
    enable = 1'b0;
    @(negedge clk);
    flush = 1'b1;
    @(negedge clk);
    flush = 1'b0;
    if (load_busy) begin
      fail("load_busy high after flush");
    end
    for (int stray = 0; stray < 3; stray++) begin
      vertex_beats.push_back({1'b0, 127'($urandom())});
    end
    wait_cycles(10);
    enable = 1'b1;
    send_vertex_cluster(3, 0, 1, 0, 0);
    wait_vertices_written(1000);
    if (vertex_strays_seen != strays_before) begin
      fail($sformatf("%0d stray beats counted after flush", vertex_strays_seen - strays_before));
    end
  endtask

  // triangle stream source and expected results
  typedef struct {
    logic [7:0]  address;
    logic [63:0] word;
  } triangle_write_t;

  typedef struct {
    logic [6:0]  index[3];
    logic [25:0] mantissa[3];
    logic [5:0]  exponent;
  } update_t;

  typedef struct {
    logic       drop;
    logic [8:0] triangles;
    logic       index_error;
    logic       overflow;
    logic       framing;
    logic       displacement;
  } pass_t;

  logic [63:0]     triangle_beats[$];
  triangle_write_t expected_triangle_writes[$];
  update_t         expected_updates[$];
  pass_t           expected_passes[$];
  int              triangle_gap = 0;
  int              update_stall = 0;
  int              triangle_strays_expected = 0;
  int              triangle_strays_seen = 0;
  logic            triangle_transfer = 1'b0;
  logic            cluster_slot = 1'b0;
  logic [7:0]      cluster_count = 8'd1;
  int              passes_seen = 0;
  int              first_write_cycle = 0;
  int              last_write_cycle = 0;
  int              updates_seen = 0;

  always @(negedge clk) begin
    if (triangle_transfer) begin
      void'(triangle_beats.pop_front());
    end
    if (!(tri_valid && !triangle_transfer)) begin
      tri_valid = triangle_beats.size() != 0 && $urandom_range(99) >= triangle_gap;
      tri_data = (triangle_beats.size() != 0) ? triangle_beats[0] : '0;
    end
    triangle_transfer = tri_valid && tri_ready;
    update_ready = $urandom_range(99) >= update_stall;
  end

  // reference face normal of one triangle from the stored words
  function automatic update_t normal_reference(input logic [6:0] index[3]);
    longint  point[3][3];
    longint  edge_vector[2][3];
    longint  rounded[2][3];
    longint  largest;
    longint  magnitude;
    longint  normal[3];
    int      length;
    int      shift[2];
    logic    narrow;
    int      exponent;
    int      left;
    update_t update;
    for (int vertex = 0; vertex < 3; vertex++) begin
      for (int axis = 0; axis < 3; axis++) begin
        point[vertex][axis] = 2 * longint'(vertex_store[{cluster_slot, index[vertex]}][21 * axis +: 21])
                              + longint'(vertex_store[{cluster_slot, index[vertex]}][63 + axis]);
      end
    end
    for (int side = 0; side < 2; side++) begin
      largest = 0;
      for (int axis = 0; axis < 3; axis++) begin
        edge_vector[side][axis] = point[side + 1][axis] - point[0][axis];
        magnitude = edge_vector[side][axis] < 0 ? -edge_vector[side][axis] : edge_vector[side][axis];
        largest = magnitude > largest ? magnitude : largest;
      end
      length = 0;
      while ((64'sd1 <<< length) <= largest) begin
        length++;
      end
      shift[side] = length > 12 ? length - 12 : 0;
      count_shift[shift[side]]++;
      for (int axis = 0; axis < 3; axis++) begin
        magnitude = edge_vector[side][axis] < 0 ? -edge_vector[side][axis] : edge_vector[side][axis];
        if (shift[side] > 0) begin
          magnitude = (magnitude + (64'sd1 <<< (shift[side] - 1))) >>> shift[side];
        end
        rounded[side][axis] = edge_vector[side][axis] < 0 ? -magnitude : magnitude;
      end
    end
    normal[0] = rounded[0][1] * rounded[1][2] - rounded[0][2] * rounded[1][1];
    normal[1] = rounded[0][2] * rounded[1][0] - rounded[0][0] * rounded[1][2];
    normal[2] = rounded[0][0] * rounded[1][1] - rounded[0][1] * rounded[1][0];
    narrow = 1'b1;
    for (int axis = 0; axis < 3; axis++) begin
      if (normal[axis] < -(64'sd1 <<< 25) || normal[axis] >= (64'sd1 <<< 25)) begin
        narrow = 1'b0;
      end
    end
    exponent = shift[0] + shift[1];
    if (!narrow) begin
      for (int axis = 0; axis < 3; axis++) begin
        normal[axis] = normal[axis] >>> 1;
      end
      exponent++;
    end
    largest = 0;
    for (int axis = 0; axis < 3; axis++) begin
      magnitude = normal[axis] < 0 ? -normal[axis] : normal[axis];
      if (magnitude > largest) begin
        largest = magnitude;
      end
    end
    length = 0;
    while (length < 64 && (largest >>> length) != 0) begin
      length++;
    end
    left = 25 - length;
    if (left > exponent) begin
      left = exponent;
    end
    if (left < 0) begin
      left = 0;
    end
    for (int axis = 0; axis < 3; axis++) begin
      update.index[axis] = index[axis];
      update.mantissa[axis] = 26'(normal[axis] <<< left);
    end
    update.exponent = 6'(exponent - left);
    count_wide += !narrow;
    return update;
  endfunction

  // one triangle cluster; index_error_rate and special_rate are percentages
  task automatic send_triangle_cluster(input int count, input bit drop, input int index_error_rate, input int special_rate,
                                       input int framing_rate, input int strays_before, input int group_size);
    logic [63:0]     beat;
    logic [6:0]      index[3];
    logic [15:0]     bias;
    logic [15:0]     scale;
    logic            error;
    logic            special_bias;
    logic            special_scale;
    int              base;
    pass_t           pass;
    triangle_write_t write;

    for (int stray = 0; stray < strays_before; stray++) begin
      triangle_beats.push_back({1'b0, 63'($urandom())});
    end
    triangle_strays_expected += strays_before;

    pass = '{drop: drop, triangles: 9'd0, index_error: 1'b0, overflow: 1'b0, framing: 1'b0, displacement: 1'b0};
    for (int number = 0; number < count; number++) begin
      base = $urandom_range(int'(cluster_count) - 1) / group_size * group_size;
      for (int vertex = 0; vertex < 3; vertex++) begin
        index[vertex] = 7'((base + $urandom_range(group_size - 1)) % int'(cluster_count));
      end
      if ($urandom_range(99) < index_error_rate) begin
        index[$urandom_range(2)] = 7'($urandom_range(int'(cluster_count), 127));
      end
      bias = 16'($urandom());
      scale = 16'($urandom());
      if ($urandom_range(99) < special_rate) begin
        bias[14:10] = 5'h1f;
      end
      if ($urandom_range(99) < special_rate) begin
        scale[14:10] = 5'h1f;
      end
      beat = {number == 0 || $urandom_range(99) < framing_rate, number == count - 1, 3'($urandom()), 6'($urandom()),
              scale, bias, index[2], index[1], index[0]};
      triangle_beats.push_back(beat);
      if (drop || number >= 256) begin
        pass.overflow |= number >= 256;
        continue;
      end
      error = index[0] >= cluster_count || index[1] >= cluster_count || index[2] >= cluster_count;
      special_bias = &bias[14:10];
      special_scale = &scale[14:10];
      write.address = 8'(number);
      write.word = {4'd0, error, beat[58:53], special_scale ? 16'd0 : scale, special_bias ? 16'd0 : bias, beat[20:0]};
      expected_triangle_writes.push_back(write);
      pass.triangles++;
      pass.index_error |= error;
      pass.framing |= number != 0 && beat[63];
      pass.displacement |= special_bias | special_scale;
      if (!error) begin
        expected_updates.push_back(normal_reference(index));
      end
    end
    expected_passes.push_back(pass);
  endtask

  // the bench's sequencer: start or drop each waiting cluster in order, one pass at a time
  logic pass_running = 1'b0;

  always @(negedge clk) begin
    pass_start = 1'b0;
    head_drop = 1'b0;
    if (!rst && head_valid && !pass_running && expected_passes.size() != 0 && owner_triangles) begin
      if (expected_passes[0].drop) begin
        head_drop = 1'b1;
        void'(expected_passes.pop_front());
      end else begin
        pass_start = 1'b1;
        pass_slot = cluster_slot;
        pass_count = cluster_count;
        pass_running = 1'b1;
      end
    end
  end

  always @(negedge clk) begin
    #0.2;
    if (!rst) begin
      if (pass_start && !reads_done) begin
        fail("reads_done low before pass_start");
      end
      if (vs_read && reads_done) begin
        fail("reads_done high before the last position read");
      end
      if (ts_write) begin
        if (expected_triangle_writes.size() == 0) begin
          fail("triangle write with none expected");
        end else begin
          if (ts_address !== expected_triangle_writes[0].address || ts_write_data !== expected_triangle_writes[0].word) begin
            fail($sformatf("triangle write %h %h, expected %h %h", ts_address, ts_write_data,
                           expected_triangle_writes[0].address, expected_triangle_writes[0].word));
          end
          void'(expected_triangle_writes.pop_front());
        end
        if (ts_address == 8'd0) begin
          first_write_cycle = cycle;
        end
        last_write_cycle = cycle;
      end
      if (update_valid && update_ready) begin
        if (expected_updates.size() == 0) begin
          fail("update with none expected");
        end else begin
          if (update_index0 !== expected_updates[0].index[0] || update_index1 !== expected_updates[0].index[1]
              || update_index2 !== expected_updates[0].index[2]
              || update_mantissa_x !== expected_updates[0].mantissa[0] || update_mantissa_y !== expected_updates[0].mantissa[1]
              || update_mantissa_z !== expected_updates[0].mantissa[2] || update_exponent !== expected_updates[0].exponent) begin
            fail($sformatf("update %0d: %0d %0d %0d (%h %h %h) x 2^%0d, expected %0d %0d %0d (%h %h %h) x 2^%0d", updates_seen,
                           update_index0, update_index1, update_index2, update_mantissa_x, update_mantissa_y,
                           update_mantissa_z, update_exponent, expected_updates[0].index[0], expected_updates[0].index[1],
                           expected_updates[0].index[2], expected_updates[0].mantissa[0], expected_updates[0].mantissa[1],
                           expected_updates[0].mantissa[2], expected_updates[0].exponent));
          end
          void'(expected_updates.pop_front());
        end
        updates_seen++;
      end
      if (pass_end) begin
        if (!pass_running || expected_passes.size() == 0) begin
          fail("pass_end with no pass running");
        end else begin
          if (pass_triangles !== expected_passes[0].triangles || pass_index_error !== expected_passes[0].index_error
              || pass_overflow !== expected_passes[0].overflow || pass_framing !== expected_passes[0].framing
              || pass_displacement !== expected_passes[0].displacement) begin
            fail($sformatf("pass end: %0d triangles, flags %b%b%b%b, expected %0d, %b%b%b%b", pass_triangles,
                           pass_index_error, pass_overflow, pass_framing, pass_displacement, expected_passes[0].triangles,
                           expected_passes[0].index_error, expected_passes[0].overflow, expected_passes[0].framing,
                           expected_passes[0].displacement));
          end
          if (!reads_done) begin
            fail("reads_done low at pass_end");
          end
          void'(expected_passes.pop_front());
        end
        pass_running = 1'b0;
        passes_seen++;
      end
      if (triangle_stray) begin
        triangle_strays_seen++;
      end
    end
  end

  task automatic wait_triangles_done(input int limit);
    int waited = 0;
    while ((expected_passes.size() != 0 || expected_updates.size() != 0 || triangle_beats.size() != 0 || !fnorm_empty)
           && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (waited >= limit) begin
      fail($sformatf("triangle traffic not drained: %0d passes, %0d updates, %0d beats left", expected_passes.size(),
                     expected_updates.size(), triangle_beats.size()));
    end
    wait_cycles(4);
  endtask

  // load a cluster whose vertices sit in groups of growing spread, so every block shift is reached;
  // the last twelve are directed: cross products of exactly 2^25 on each axis and edges across the whole grid
  longint directed_point[12][3] = '{'{0, 0, 8191}, '{0, 8191, 0}, '{0, 8191, 16382}, '{0, 0, 0},
                                    '{4194302, 4194302, 4194302}, '{4194301, 0, 4194301}, '{0, 4194302, 1},
                                    '{8191, 8191, 8191}, '{0, 8191, 16382}, '{16382, 8191, 16382},
                                    '{16382, 0, 8191}, '{16382, 16382, 8191}};

  task automatic load_positions(input int count);
    longint corner;
    int     spread;
    for (int index = 0; index < count; index++) begin
      spread = 1 + (index / 5) % 22;
      for (int axis = 0; axis < 3; axis++) begin
        corner = (index / 8) * 1000 + axis * 77;
        given[index][axis] = make_fp32((corner + longint'($urandom_range((1 << spread) - 1))) * 2 + $urandom_range(1), -1);
        if (index >= count - 12) begin
          given[index][axis] = make_fp32(directed_point[index - count + 12][axis], -1);
        end
      end
    end
    cluster_slot = load_slot;
    cluster_count = 8'(count);
    owner_triangles = 1'b0;
    use_given = 1'b1;
    send_vertex_cluster(count, 0, 0, 0, 0);
    use_given = 1'b0;
    wait_vertices_written(1000);
    owner_triangles = 1'b1;
  endtask

  // triangles on the directed vertices
  task automatic send_directed_triangles();
    int          corner[12][3] = '{'{0, 1, 2}, '{0, 2, 1}, '{3, 4, 5}, '{4, 3, 6}, '{3, 5, 6}, '{7, 3, 1},
                                   '{6, 4, 3}, '{5, 6, 4}, '{2, 0, 1}, '{1, 2, 0}, '{7, 8, 9}, '{7, 10, 11}};
    logic [6:0]  index[3];
    logic [63:0] beat;
    for (int number = 0; number < 12; number++) begin
      for (int vertex = 0; vertex < 3; vertex++) begin
        index[vertex] = 7'(int'(cluster_count) - 12 + corner[number][vertex]);
      end
      beat = {number == 0, number == 11, 3'd0, 6'd0, 16'd0, 16'd0, index[2], index[1], index[0]};
      triangle_beats.push_back(beat);
      expected_triangle_writes.push_back('{address: 8'(number), word: {43'd0, beat[20:0]}});
      expected_updates.push_back(normal_reference(index));
    end
    expected_passes.push_back('{drop: 1'b0, triangles: 9'd12, index_error: 1'b0, overflow: 1'b0, framing: 1'b0,
                                displacement: 1'b0});
  endtask

  // triangle pass: full rate, stalls, index errors, specials, overflow, drops and stray beats
  task automatic test_triangles();
    int cycles;
    $display("triangles");
    load_positions(120);
    send_triangle_cluster(256, 0, 0, 0, 0, 3, 8);
    wait_triangles_done(2000);
    cycles = last_write_cycle - first_write_cycle;
    $display("full cluster: 256 triangles written in %0d cycles", cycles + 1);
    if (cycles != 255) begin
      fail($sformatf("triangle pass took %0d cycles for 256 triangles", cycles + 1));
    end
    if (triangle_strays_seen != 0) begin
      fail("stray beats counted before the first cluster");
    end
    triangle_strays_expected = 0;

    triangle_gap = 10;
    update_stall = 40;
    send_triangle_cluster(200, 0, 10, 10, 5, 2, 128);
    send_triangle_cluster(1, 0, 0, 0, 0, 1, 4);
    send_triangle_cluster(20, 1, 0, 0, 0, 0, 4);
    send_triangle_cluster(300, 0, 5, 5, 0, 0, 32);
    send_triangle_cluster(50, 0, 100, 0, 0, 4, 16);
    send_directed_triangles();
    wait_triangles_done(6000);

    load_positions(17);
    update_stall = 80;
    triangle_gap = 0;
    send_triangle_cluster(256, 0, 20, 0, 0, 1, 8);
    send_triangle_cluster(3, 0, 0, 0, 100, 0, 8);
    wait_triangles_done(6000);
    update_stall = 0;
    if (triangle_strays_seen != triangle_strays_expected) begin
      fail($sformatf("triangle strays %0d, expected %0d", triangle_strays_seen, triangle_strays_expected));
    end

    // after a flush the discards before the next first beat are not counted
    enable = 1'b0;
    @(negedge clk);
    flush = 1'b1;
    @(negedge clk);
    flush = 1'b0;
    enable = 1'b1;
    send_triangle_cluster(40, 0, 0, 0, 0, 5, 8);
    triangle_strays_expected -= 5;
    wait_triangles_done(2000);
    if (triangle_strays_seen != triangle_strays_expected) begin
      fail($sformatf("%0d triangle strays counted after flush", triangle_strays_seen - triangle_strays_expected));
    end
  endtask

  // core reset during a triangle pass with stalls: the rest of the cluster is discarded, the next one runs
  task automatic test_reset_triangles();
    int strays_before;
    $display("reset in a triangle pass");
    update_stall = 30;
    send_triangle_cluster(256, 0, 0, 0, 0, 0, 8);
    while (expected_updates.size() > 150) begin
      @(negedge clk);
    end
    rst_port = 1'b1;
    @(negedge clk);
    if (tri_ready) begin
      fail("tri_ready high after the first edge of the port reset");
    end
    wait_cycles(3);
    rst_port = 1'b0;
    expected_triangle_writes.delete();
    expected_updates.delete();
    expected_passes.delete();
    pass_running = 1'b0;
    strays_before = triangle_strays_seen;
    wait_cycles(2);
    send_triangle_cluster(100, 0, 0, 0, 0, 0, 16);
    wait_triangles_done(3000);
    if (triangle_strays_seen != strays_before) begin
      fail("stray beats counted for the triangle discards after reset");
    end
    update_stall = 0;
    owner_triangles = 1'b0;
  endtask

  // core reset in the middle of a cluster: ready drops on the first edge and rises after the unit reset
  task automatic test_reset();
    $display("reset in traffic");
    send_vertex_cluster(100, 0, 1, 0, 0);
    while (expected_writes.size() > 60) begin
      @(negedge clk);
    end
    write_allow = 1'b0;
    rst_port = 1'b1;
    @(negedge clk);
    if (vtx_ready || tri_ready) begin
      fail("ready high after the first edge of the port reset");
    end
    wait_cycles(3);
    rst_port = 1'b0;
    @(negedge clk);
    if (vtx_ready || tri_ready) begin
      fail("ready high while the unit is still in reset");
    end
    expected_writes.delete();
    expected_headers.delete();
    expected_loads.delete();
    slot_of_cluster.delete();
    clusters_sent = 0;
    header_seen = 0;
    @(negedge clk);
    if (!vtx_ready || !tri_ready) begin
      fail("ready low after the unit left reset");
    end
    write_allow = 1'b1;
    send_vertex_cluster(20, 0, 1, 0, 0);
    wait_vertices_written(2000);
    if (vertex_strays_seen != vertex_strays_expected) begin
      fail("stray beats counted for the discards after reset");
    end
  endtask

  initial begin
    int seed;
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    reset_block(6);
    test_snap();
    test_snap_directed();
    test_vertex_framing();
    vertex_strays_expected = vertex_strays_seen;
    test_triangles();
    test_reset_triangles();
    test_reset();
    $display("coordinates: %0d subnormal, %0d not finite, %0d below, %0d above, %0d inexact, %0d exact; %0d header errors",
             count_subnormal, count_not_finite, count_below, count_above, count_inexact, count_exact, count_header_error);
    $display("edge shifts 0 to 10: %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d; %0d normals shifted by one place",
             count_shift[0], count_shift[1], count_shift[2], count_shift[3], count_shift[4], count_shift[5],
             count_shift[6], count_shift[7], count_shift[8], count_shift[9], count_shift[10], count_wide);
    $display("checked %0d headers, %0d vertex writes, %0d triangle passes, %0d updates", headers_checked, writes_checked,
             passes_seen, updates_seen);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin
    #200000;
    $display("watchdog expired");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
