`timescale 1ns/1ps

module dmm_spass_leaf_tb;

  import dmm_pkg::*;

  localparam int SYSTEMS = 3;

  logic clk = 1'b0;
  logic rst;

  always #0.5555 clk = ~clk;

  int errors = 0;

  task automatic fail(input string text);
    errors++;
    if (errors <= 20) begin
      $display("ERROR %0t: %s", $time, text);
    end
  endtask

  // cluster under test
  int vertex_count;
  int triangle_count;
  logic slot;
  logic [20:0] grid [128][3];
  logic inexact [128][3];
  logic [14:0] direction [128][3];
  logic [63:0] triangle [256];

  // stimulus shared by the three systems
  logic loading;
  logic ts_load;
  logic [7:0] ts_load_address;
  logic [63:0] ts_load_data;
  logic vs_load;
  logic [7:0] vs_load_address;
  logic [127:0] vs_load_data;
  logic [ACC_BANKS-1:0] acc_load;
  logic [4:0] acc_load_address;
  logic [45:0] acc_load_data;
  logic pass_start;
  logic [8:0] pass_triangles;
  logic readout_start;
  int ready_share;

  // results of each system
  logic [SYSTEMS-1:0] pass_end;
  logic [SYSTEMS-1:0][5:0] pass_faces;
  int pass_cycles [SYSTEMS];
  int pass_ends [SYSTEMS];
  int records [SYSTEMS];
  int readout_ends [SYSTEMS];
  int back_to_back [SYSTEMS];
  int two_apart [SYSTEMS];
  int box_waits [SYSTEMS];
  int last_wait [SYSTEMS];
  logic [127:0] expected_record [64];
  logic [5:0] expected_faces;
  logic checking;

  for (genvar system = 0; system < SYSTEMS; system++) begin : g_system
    localparam int LANES = system + 1;

    // device under test
    logic ts_read;
    logic [7:0] ts_address;
    logic [63:0] ts_read_data;
    logic [LANES-1:0] vs_read;
    logic [LANES-1:0][7:0] vs_address;
    logic [LANES-1:0][127:0] vs_read_data;
    logic [ACC_BANKS-1:0] read_enable_lo;
    logic [ACC_BANKS-1:0][4:0] read_address_lo;
    logic [ACC_BANKS-1:0] read_enable_hi;
    logic [ACC_BANKS-1:0][4:0] read_address_hi;
    logic [ACC_BANKS-1:0][45:0] read_data_lo;
    logic [ACC_BANKS-1:0][45:0] read_data_hi;
    logic [LANES-1:0] box_valid;
    logic [LANES-1:0] box_ready;
    logic [LANES-1:0][5:0] box_leaf;
    logic [LANES-1:0][62:0] box_min;
    logic [LANES-1:0][62:0] box_max;
    logic [LANES-1:0][5:0] box_faces;
    logic merge_idle;
    logic record_valid;
    logic record_ready;
    logic [127:0] record_data;
    logic readout_end;
    logic leaf_read_enable;
    logic [5:0] leaf_read_address;
    logic [63:0] leaf_read_data_min;
    logic [63:0] leaf_read_data_max;
    logic leaf_write_enable;
    logic [5:0] leaf_write_address;
    logic [63:0] leaf_write_data_min;
    logic [63:0] leaf_write_data_max;

    dmm_spass #(
      .LANES(LANES)
    ) u_spass (
      .clk(clk),
      .rst(rst),
      .test_mode(1'b0),
      .pass_start(pass_start),
      .pass_slot(slot),
      .pass_triangles(pass_triangles),
      .ts_read(ts_read),
      .ts_address(ts_address),
      .ts_read_data(ts_read_data),
      .vs_read(vs_read),
      .vs_address(vs_address),
      .vs_read_data(vs_read_data),
      .bank_read_enable_lo(read_enable_lo),
      .bank_read_address_lo(read_address_lo),
      .bank_read_enable_hi(read_enable_hi),
      .bank_read_address_hi(read_address_hi),
      .bank_read_data_lo(read_data_lo),
      .bank_read_data_hi(read_data_hi),
      .box_valid(box_valid),
      .box_ready(box_ready),
      .box_leaf(box_leaf),
      .box_min(box_min),
      .box_max(box_max),
      .box_faces(box_faces),
      .pass_end(pass_end[system]),
      .pass_faces(pass_faces[system])
    );

    dmm_leaf #(
      .LANES(LANES)
    ) u_leaf (
      .clk(clk),
      .rst(rst),
      .test_mode(1'b0),
      .box_valid(box_valid),
      .box_ready(box_ready),
      .box_leaf(box_leaf),
      .box_min(box_min),
      .box_max(box_max),
      .box_faces(box_faces),
      .merge_idle(merge_idle),
      .readout_start(readout_start),
      .record_valid(record_valid),
      .record_ready(record_ready),
      .record_data(record_data),
      .readout_end(readout_end),
      .leaf_read_enable(leaf_read_enable),
      .leaf_read_address(leaf_read_address),
      .leaf_read_data_min(leaf_read_data_min),
      .leaf_read_data_max(leaf_read_data_max),
      .leaf_write_enable(leaf_write_enable),
      .leaf_write_address(leaf_write_address),
      .leaf_write_data_min(leaf_write_data_min),
      .leaf_write_data_max(leaf_write_data_max)
    );

    // memories, written by the bench between passes
    dmm_sram_256x64 u_tstore (
      .clk(clk),
      .enable(loading ? ts_load : ts_read),
      .write(loading),
      .address(loading ? ts_load_address : ts_address),
      .write_data(ts_load_data),
      .read_data(ts_read_data)
    );

    for (genvar replica = 0; replica < LANES; replica++) begin : g_replica
      dmm_sram_256x128 u_vstore (
        .clk(clk),
        .test_mode(1'b0),
        .enable(loading ? vs_load : vs_read[replica]),
        .write(loading),
        .address(loading ? vs_load_address : vs_address[replica]),
        .write_data(vs_load_data),
        .read_data(vs_read_data[replica])
      );
    end

    for (genvar bank = 0; bank < ACC_BANKS; bank++) begin : g_bank
      dmm_rf_32x46 u_accmem_lo (
        .clk(clk),
        .read_enable(read_enable_lo[bank]),
        .read_address(read_address_lo[bank]),
        .read_data(read_data_lo[bank]),
        .write_enable(acc_load[bank]),
        .write_address(acc_load_address),
        .write_data(acc_load_data)
      );

      dmm_rf_32x46 u_accmem_hi (
        .clk(clk),
        .read_enable(read_enable_hi[bank]),
        .read_address(read_address_hi[bank]),
        .read_data(read_data_hi[bank]),
        .write_enable(acc_load[bank]),
        .write_address(acc_load_address),
        .write_data(acc_load_data)
      );
    end

    dmm_rf_64x64 u_leafmem_min (
      .clk(clk),
      .read_enable(leaf_read_enable),
      .read_address(leaf_read_address),
      .read_data(leaf_read_data_min),
      .write_enable(leaf_write_enable),
      .write_address(leaf_write_address),
      .write_data(leaf_write_data_min)
    );

    dmm_rf_64x64 u_leafmem_max (
      .clk(clk),
      .read_enable(leaf_read_enable),
      .read_address(leaf_read_address),
      .read_data(leaf_read_data_max),
      .write_enable(leaf_write_enable),
      .write_address(leaf_write_address),
      .write_data(leaf_write_data_max)
    );

    // sink of leaf records
    always @(posedge clk) begin
      record_ready <= $urandom_range(0, 99) < ready_share;
    end

    // merges of one leaf from two lanes in consecutive cycles, and two cycles apart
    logic [1:0] taken_recent;
    logic [1:0][5:0] taken_leaf;
    logic [1:0][1:0] taken_lane;

    always @(posedge clk) begin
      logic taken;
      logic [5:0] leaf;
      logic [1:0] lane;
      taken = 1'b0;
      leaf = '0;
      lane = '0;
      for (int index = 0; index < LANES; index++) begin
        if (box_valid[index] && box_ready[index]) begin
          taken = 1'b1;
          leaf = box_leaf[index];
          lane = 2'(index);
        end
      end
      if (checking && taken) begin
        if (taken_recent[0] && taken_leaf[0] == leaf && taken_lane[0] != lane) back_to_back[system]++;
        if (taken_recent[1] && taken_leaf[1] == leaf && taken_lane[1] != lane) two_apart[system]++;
      end
      taken_recent <= {taken_recent[0], taken};
      taken_leaf <= {taken_leaf[0], leaf};
      taken_lane <= {taken_lane[0], lane};
    end

    // checks
    always @(posedge clk) begin
      if (checking) begin
        if (pass_ends[system] == 0) pass_cycles[system]++;
        // a box offered while the leaf unit serves another lane
        if ((box_valid & ~box_ready) != '0) begin
          box_waits[system]++;
          last_wait[system] = pass_cycles[system];
        end
        if (pass_end[system]) begin
          pass_ends[system]++;
          if (box_valid != '0) begin
            fail($sformatf("%0d lanes: pass end while lanes %b still offer a box", LANES, box_valid));
          end
          if (pass_faces[system] != expected_faces) begin
            fail($sformatf("%0d lanes: pass faces %b, expected %b", LANES, pass_faces[system], expected_faces));
          end
        end
        if (record_valid && record_ready) begin
          if (records[system] >= 64) begin
            fail($sformatf("%0d lanes: record past the 64th", LANES));
          end else if (record_data != expected_record[records[system]]) begin
            fail($sformatf("%0d lanes: leaf %0d record %h, expected %h", LANES, records[system], record_data, expected_record[records[system]]));
          end
          records[system]++;
        end
        if (readout_end) begin
          readout_ends[system]++;
          if (records[system] != 64) fail($sformatf("%0d lanes: readout end after %0d records", LANES, records[system]));
        end
      end
    end
  end

  // exact reference

  // FP16 value times 2^24, signed
  function automatic longint fp16_fixed(input logic [15:0] value);
    longint magnitude;
    if (value[14:10] == 5'd0) magnitude = longint'(value[9:0]);
    else magnitude = longint'({1'b1, value[9:0]}) <<< (value[14:10] - 1);
    return value[15] ? -magnitude : magnitude;
  endfunction

  // floor and ceiling of x / 2^48
  function automatic logic signed [95:0] floor48(input logic signed [95:0] x);
    return x >>> 48;
  endfunction

  function automatic logic signed [95:0] ceil48(input logic signed [95:0] x);
    logic signed [95:0] negated;
    negated = -x;
    return -(negated >>> 48);
  endfunction

  function automatic logic [20:0] clamp(input longint value);
    if (value < 0) return 21'd0;
    if (value > GRID_MAX) return 21'(GRID_MAX);
    return 21'(value);
  endfunction

  task automatic compute_reference();
    longint low [64][3];
    longint high [64][3];
    logic used [64];
    logic [5:0] faces;
    logic [62:0] box_min;
    logic [62:0] box_max;
    for (int leaf = 0; leaf < 64; leaf++) used[leaf] = 1'b0;
    for (int index = 0; index < triangle_count; index++) begin
      logic [63:0] word;
      int leaf;
      longint bias;
      longint scale;
      word = triangle[index];
      if (word[59]) continue;
      leaf = int'(word[58:53]);
      bias = fp16_fixed(word[36:21]);
      scale = fp16_fixed(word[52:37]);
      for (int corner = 0; corner < 3; corner++) begin
        int vertex;
        vertex = int'(word[corner * 7 +: 7]);
        for (int axis = 0; axis < 3; axis++) begin
          logic signed [95:0] inner;
          logic signed [95:0] outer;
          longint d;
          longint point_low;
          longint point_high;
          d = fp16_fixed({direction[vertex][axis][14], 1'b0, direction[vertex][axis][13:0]});
          inner = 96'(bias) * 96'(d);
          outer = 96'(bias + scale) * 96'(d);
          point_low = longint'(grid[vertex][axis]) + longint'(floor48(inner < outer ? inner : outer));
          point_high = longint'(grid[vertex][axis]) + longint'(inexact[vertex][axis]) + longint'(ceil48(inner < outer ? outer : inner));
          if (!used[leaf] || point_low < low[leaf][axis]) low[leaf][axis] = point_low;
          if (!used[leaf] || point_high > high[leaf][axis]) high[leaf][axis] = point_high;
        end
        used[leaf] = 1'b1;
      end
    end
    expected_faces = 6'd0;
    for (int leaf = 0; leaf < 64; leaf++) begin
      faces = 6'd0;
      if (used[leaf]) begin
        for (int axis = 0; axis < 3; axis++) begin
          faces[2 * axis] = low[leaf][axis] < 0 || high[leaf][axis] < 0;
          faces[2 * axis + 1] = low[leaf][axis] > GRID_MAX || high[leaf][axis] > GRID_MAX;
          box_min[axis * 21 +: 21] = clamp(low[leaf][axis]);
          box_max[axis * 21 +: 21] = clamp(high[leaf][axis]);
        end
      end else begin
        box_min = {3{21'(GRID_MAX)}};
        box_max = '0;
      end
      expected_faces |= faces;
      expected_record[leaf] = {faces != 6'd0 ? REC_LEAF_UNBOUNDED : REC_LEAF, box_max, box_min};
    end
  endtask

  // cluster generation

  function automatic logic [14:0] random_direction();
    logic [3:0] exponent;
    case ($urandom_range(0, 9))
      0: return 15'd0;
      1: return {1'($urandom), 4'd15, 10'd0};
      2: return {1'($urandom), 4'd0, 10'($urandom)};
      default: begin
        exponent = 4'($urandom_range(1, 14));
        return {1'($urandom), exponent, 10'($urandom)};
      end
    endcase
  endfunction

  function automatic logic [15:0] random_height(input int largest_exponent);
    case ($urandom_range(0, 9))
      0: return {1'($urandom), 15'd0};
      1: return {1'($urandom), 5'd0, 10'($urandom)};
      2: return {1'($urandom), 5'd30, 10'($urandom)};
      default: return {1'($urandom), 5'($urandom_range(1, largest_exponent)), 10'($urandom)};
    endcase
  endfunction

  function automatic logic [63:0] make_triangle(input int index0, input int index1, input int index2, input logic [15:0] bias, input logic [15:0] scale, input int leaf);
    return {4'b0000, 1'b0, 6'(leaf), scale, bias, 7'(index2), 7'(index1), 7'(index0)};
  endfunction

  task automatic random_vertices(input int edge_share);
    for (int vertex = 0; vertex < 128; vertex++) begin
      for (int axis = 0; axis < 3; axis++) begin
        case ($urandom_range(0, 99) < edge_share ? $urandom_range(0, 3) : 4)
          0: grid[vertex][axis] = 21'd0;
          1: grid[vertex][axis] = 21'(GRID_MAX);
          2: grid[vertex][axis] = 21'($urandom_range(0, 200));
          3: grid[vertex][axis] = 21'(GRID_MAX - $urandom_range(0, 200));
          default: grid[vertex][axis] = 21'($urandom_range(1000, GRID_MAX - 1000));
        endcase
        inexact[vertex][axis] = grid[vertex][axis] == 21'(GRID_MAX) ? 1'b0 : 1'($urandom);
        direction[vertex][axis] = random_direction();
      end
    end
  endtask

  task automatic random_cluster();
    int leaf;
    int run;
    int largest_exponent;
    vertex_count = $urandom_range(0, 3) == 0 ? $urandom_range(1, 16) : $urandom_range(1, 128);
    triangle_count = $urandom_range(0, 3) == 0 ? $urandom_range(1, 12) : $urandom_range(1, 256);
    slot = 1'($urandom);
    largest_exponent = $urandom_range(0, 1) ? 18 : 29;
    random_vertices(10);
    leaf = $urandom_range(0, 63);
    run = 0;
    for (int index = 0; index < triangle_count; index++) begin
      if (run == 0) begin
        leaf = $urandom_range(0, 3) == 0 ? leaf : $urandom_range(0, 63);
        run = $urandom_range(1, 8);
      end
      run--;
      triangle[index] = make_triangle($urandom_range(0, vertex_count - 1), $urandom_range(0, vertex_count - 1), $urandom_range(0, vertex_count - 1), random_height(largest_exponent), random_height(largest_exponent), leaf);
      // index error: a vertex at or above the count, and bit 59
      if ($urandom_range(0, 19) == 0) begin
        triangle[index][59] = 1'b1;
        triangle[index][13:7] = 7'($urandom_range(vertex_count, 127));
      end
    end
  endtask

  // one leaf whose four triangles each set one face alone, their boxes sent by
  // different lanes in consecutive cycles
  task automatic leaf_face_cluster(input int lanes);
    int per_lane;
    int leaf_of [256];
    int vertex;
    per_lane = lanes == 1 ? 8 : 4;
    triangle_count = per_lane * lanes;
    vertex_count = 3 * triangle_count;
    slot = 1'($urandom);
    random_vertices(0);
    for (int index = 0; index < triangle_count; index++) begin
      leaf_of[index] = 20 + index / per_lane;
    end
    for (int face = 0; face < 4; face++) begin
      leaf_of[(face % lanes) * per_lane + 2 * (face / lanes)] = 5;
    end
    for (int index = 0; index < triangle_count; index++) begin
      int face;
      face = -1;
      vertex = 3 * index;
      for (int candidate = 0; candidate < 4; candidate++) begin
        if ((candidate % lanes) * per_lane + 2 * (candidate / lanes) == index) face = candidate;
      end
      if (face >= 0) begin
        // a shell point 30 steps out along one axis sets this face alone
        for (int corner = 0; corner < 3; corner++) begin
          for (int axis = 0; axis < 3; axis++) begin
            grid[vertex + corner][axis] = 21'(5000 + $urandom_range(0, 8));
            inexact[vertex + corner][axis] = 1'($urandom);
            direction[vertex + corner][axis] = 15'd0;
          end
          direction[vertex + corner][face / 2] = {face % 2 == 0, 4'd15, 10'd0};
        end
        triangle[index] = make_triangle(vertex, vertex + 1, vertex + 2, 16'h4900, 16'h4d00, 5);
      end else begin
        triangle[index] = make_triangle(vertex, vertex + 1, vertex + 2, random_height(12), random_height(12), leaf_of[index]);
      end
    end
  endtask

  // A cluster in which boxes of the third lane wait at the leaf unit. Each
  // lane's triangles read vertices of a bank of its own, except the first
  // triangle of every lane, whose vertices all lie in bank 3. The third lane
  // then finds both macros of that bank busy and slips one cycle, so that it
  // offers its boxes in the same cycles as the first lane, one leaf behind it.
  // It has one triangle fewer, and the two also offer their last boxes
  // together. Two lanes never make a box wait, since each offers boxes only in
  // its own cycle of three.
  task automatic waiting_box_cluster();
    int bank_vertex [ACC_BANKS][$];
    int corner_vertex [3];
    int lane;
    int bank;
    vertex_count = 128;
    triangle_count = 23;
    slot = 1'($urandom);
    random_vertices(0);
    for (int vertex = 0; vertex < 128; vertex++) begin
      bank_vertex[acc_bank(7'(vertex))].push_back(vertex);
    end
    for (int index = 0; index < triangle_count; index++) begin
      lane = index / 8;
      bank = index % 8 == 0 ? 3 : lane;
      for (int corner = 0; corner < 3; corner++) begin
        corner_vertex[corner] = bank_vertex[bank][$urandom_range(0, bank_vertex[bank].size() - 1)];
      end
      triangle[index] = make_triangle(corner_vertex[0], corner_vertex[1], corner_vertex[2], random_height(12), random_height(12), index % 16);
    end
  endtask

  // a vertex on each grid face, displaced outward, one leaf a face; and two
  // that reach the edge exactly, which sets no flag
  task automatic grid_face_cluster();
    slot = 1'($urandom);
    random_vertices(0);
    vertex_count = 24;
    triangle_count = 8;
    for (int face = 0; face < 8; face++) begin
      int axis;
      logic high_side;
      axis = (face % 6) / 2;
      high_side = face % 2 == 1;
      for (int corner = 0; corner < 3; corner++) begin
        int vertex;
        vertex = 3 * face + corner;
        for (int other = 0; other < 3; other++) begin
          grid[vertex][other] = 21'(10000 + $urandom_range(0, 50));
          direction[vertex][other] = 15'd0;
        end
        inexact[vertex][axis] = 1'b0;
        if (face < 6) begin
          // on the face, or 100 steps inside it with a displacement of 150
          grid[vertex][axis] = corner == 0 ? (high_side ? 21'(GRID_MAX) : 21'd0) : (high_side ? 21'(GRID_MAX - 100) : 21'd100);
        end else begin
          // 100 steps inside, displaced by exactly 100
          grid[vertex][axis] = high_side ? 21'(GRID_MAX - 100) : 21'd100;
        end
        direction[vertex][axis] = {~high_side, 4'd15, 10'd0};
      end
      // bias 50, scale 100 (faces 0 to 5); bias 40, scale 60 (the exact ones)
      if (face < 6) triangle[face] = make_triangle(3 * face, 3 * face + 1, 3 * face + 2, 16'h5240, 16'h5640, 40 + face);
      else triangle[face] = make_triangle(3 * face, 3 * face + 1, 3 * face + 2, 16'h5100, 16'h5380, 40 + face);
    end
  endtask

  // load the memories of every system
  task automatic load_cluster();
    loading <= 1'b1;
    for (int index = 0; index < 256; index++) begin
      ts_load <= index < triangle_count;
      ts_load_address <= 8'(index);
      ts_load_data <= index < triangle_count ? triangle[index] : 64'($urandom);
      vs_load <= 1'b1;
      vs_load_address <= 8'(index);
      if (index < 128 && slot == 1'b0 || index >= 128 && slot == 1'b1) begin
        int vertex;
        vertex = index % 128;
        vs_load_data <= {61'd0, 1'b0, inexact[vertex][2], inexact[vertex][1], inexact[vertex][0], grid[vertex][2], grid[vertex][1], grid[vertex][0]};
      end else begin
        vs_load_data <= {$urandom, $urandom, $urandom, $urandom};
      end
      if (index < 128) begin
        acc_load <= 4'b0001 << acc_bank(7'(index));
        acc_load_address <= acc_word(7'(index));
        acc_load_data <= {1'b1, direction[index][2], direction[index][1], direction[index][0]};
      end else begin
        acc_load <= 4'b0000;
      end
      @(negedge clk);
    end
    loading <= 1'b0;
    ts_load <= 1'b0;
    vs_load <= 1'b0;
    acc_load <= 4'b0000;
    @(negedge clk);
  endtask

  task automatic run_cluster(input string name, input int share);
    int cycles;
    int limit;
    compute_reference();
    load_cluster();
    ready_share = share;
    for (int system = 0; system < SYSTEMS; system++) begin
      back_to_back[system] = 0;
      two_apart[system] = 0;
      box_waits[system] = 0;
      last_wait[system] = -1;
      pass_cycles[system] = 0;
      pass_ends[system] = 0;
      records[system] = 0;
      readout_ends[system] = 0;
    end
    checking <= 1'b1;
    pass_triangles <= 9'(triangle_count);
    pass_start <= 1'b1;
    @(negedge clk);
    pass_start <= 1'b0;
    pass_triangles <= 9'($urandom);
    cycles = 0;
    while ((pass_ends[0] == 0 || pass_ends[1] == 0 || pass_ends[2] == 0) && cycles < 2000) begin
      @(negedge clk);
      cycles++;
    end
    for (int system = 0; system < SYSTEMS; system++) begin
      // three pair-cycles a triangle, plus the fill; the third lane may wait on
      // the other two in every cycle in which they read its bank
      limit = (system == 2 ? 6 : 3) * ((triangle_count + system) / (system + 1)) + 16;
      if (pass_ends[system] != 1) fail($sformatf("%s, %0d lanes: %0d pass ends", name, system + 1, pass_ends[system]));
      else if (pass_cycles[system] > limit) fail($sformatf("%s, %0d lanes: pass took %0d cycles, limit %0d", name, system + 1, pass_cycles[system], limit));
    end
    $display("%s: %0d vertices, %0d triangles, pass cycles %0d %0d %0d", name, vertex_count, triangle_count, pass_cycles[0], pass_cycles[1], pass_cycles[2]);
    readout_start <= 1'b1;
    @(negedge clk);
    readout_start <= 1'b0;
    cycles = 0;
    while ((readout_ends[0] == 0 || readout_ends[1] == 0 || readout_ends[2] == 0) && cycles < 2000) begin
      @(negedge clk);
      cycles++;
    end
    repeat (4) @(negedge clk);
    checking <= 1'b0;
    for (int system = 0; system < SYSTEMS; system++) begin
      if (readout_ends[system] != 1 || records[system] != 64) fail($sformatf("%s, %0d lanes: %0d records, %0d readout ends", name, system + 1, records[system], readout_ends[system]));
    end
  endtask

  initial begin
    rst <= 1'b1;
    checking <= 1'b0;
    loading <= 1'b0;
    ts_load <= 1'b0;
    vs_load <= 1'b0;
    acc_load <= '0;
    pass_start <= 1'b0;
    pass_triangles <= '0;
    readout_start <= 1'b0;
    ready_share = 100;
    repeat (5) @(negedge clk);
    rst <= 1'b0;
    @(negedge clk);

    for (int lanes = 1; lanes <= 3; lanes++) begin
      leaf_face_cluster(lanes);
      run_cluster($sformatf("leaf faces for %0d lanes", lanes), 100);
      $display("  merges of one leaf from two lanes: %0d %0d %0d in consecutive cycles, %0d %0d %0d two cycles apart", back_to_back[0], back_to_back[1], back_to_back[2], two_apart[0], two_apart[1], two_apart[2]);
      if (lanes > 1 && back_to_back[lanes - 1] == 0) fail($sformatf("leaf faces for %0d lanes: no merge of one leaf from two lanes in consecutive cycles", lanes));
      if (lanes > 2 && two_apart[lanes - 1] == 0) fail($sformatf("leaf faces for %0d lanes: no merge of one leaf from two lanes two cycles apart", lanes));
    end
    waiting_box_cluster();
    run_cluster("waiting boxes", 100);
    $display("  cycles with a box waiting: %0d %0d %0d, the last %0d %0d %0d cycles into the pass", box_waits[0], box_waits[1], box_waits[2], last_wait[0], last_wait[1], last_wait[2]);
    if (box_waits[2] == 0) fail("waiting boxes: no box of the three lanes waited");
    else if (pass_cycles[2] - last_wait[2] > 4) fail($sformatf("waiting boxes: the last wait of the three lanes is %0d cycles before the pass end", pass_cycles[2] - last_wait[2]));
    grid_face_cluster();
    run_cluster("grid faces", 100);
    if (expected_faces != 6'b111111) fail("grid-face cluster does not flag every face");
    // reset in mid-pass, then whole clusters: every lane and the leaf-valid vector start clean
    random_cluster();
    load_cluster();
    pass_triangles <= 9'(triangle_count);
    pass_start <= 1'b1;
    @(negedge clk);
    pass_start <= 1'b0;
    repeat ($urandom_range(20, 120)) @(negedge clk);
    rst <= 1'b1;
    repeat (2) @(negedge clk);
    rst <= 1'b0;
    @(negedge clk);
    random_cluster();
    run_cluster("after a reset in mid-pass", 100);

    for (int cluster = 0; cluster < 120; cluster++) begin
      random_cluster();
      run_cluster($sformatf("random cluster %0d", cluster), cluster % 2 == 0 ? 100 : 40);
    end

    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

  initial begin
    #5ms;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
