module dmm_leaf
  import dmm_pkg::*;
#(
  parameter int LANES = SHELL_LANES
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   test_mode,
  input  logic [LANES-1:0]       box_valid,
  output logic [LANES-1:0]       box_ready,
  input  logic [LANES-1:0][5:0]  box_leaf,
  input  logic [LANES-1:0][62:0] box_min,
  input  logic [LANES-1:0][62:0] box_max,
  input  logic [LANES-1:0][5:0]  box_faces,
  output logic                   merge_idle,
  input  logic                   readout_start,
  output logic                   record_valid,
  input  logic                   record_ready,
  output logic [127:0]           record_data,
  output logic                   readout_end,
  output logic                   leaf_read_enable,
  output logic [5:0]             leaf_read_address,
  input  logic [63:0]            leaf_read_data_min,
  input  logic [63:0]            leaf_read_data_max,
  output logic                   leaf_write_enable,
  output logic [5:0]             leaf_write_address,
  output logic [63:0]            leaf_write_data_min,
  output logic [63:0]            leaf_write_data_max
);

  localparam logic [62:0] EMPTY_MIN = {3{GRID_BITS'(GRID_MAX)}};
  localparam logic [62:0] EMPTY_MAX = '0;

  // round-robin arbitration, so that a waiting lane is served within LANES cycles
  logic [1:0] first_lane;
  logic [LANES-1:0] grant;
  logic [1:0] granted_lane;
  logic granted;
  logic [2:0] lane;

  always_comb begin
    grant = '0;
    granted_lane = 2'd0;
    for (int offset = LANES - 1; offset >= 0; offset--) begin
      lane = 3'(first_lane) + 3'(offset);
      if (lane >= 3'(LANES)) begin
        lane = lane - 3'(LANES);
      end
      // the bound keeps the index inside the port even from a start state that reset never reaches
      if (lane < 3'(LANES) && box_valid[lane[1:0]]) begin
        grant = '0;
        grant[lane[1:0]] = 1'b1;
        granted_lane = lane[1:0];
      end
    end
  end

  assign granted = |grant;
  assign box_ready = grant;

  logic arbiter_clk;

  dmm_icg u_arbiter_gate (
    .clk(clk),
    .enable(rst | granted),
    .test_enable(test_mode),
    .gated_clk(arbiter_clk)
  );

  always_ff @(posedge arbiter_clk) begin
    if (rst) begin
      first_lane <= 2'd0;
    end else begin
      first_lane <= granted_lane == 2'(LANES - 1) ? 2'd0 : granted_lane + 2'd1;
    end
  end

  // selected box
  logic [5:0] select_leaf;
  logic [62:0] select_min;
  logic [62:0] select_max;
  logic select_unbounded;

  // lane 0 unless another lane holds the grant; no index passes the port
  always_comb begin
    select_leaf = box_leaf[0];
    select_min = box_min[0];
    select_max = box_max[0];
    select_unbounded = |box_faces[0];
    for (int index = 1; index < LANES; index++) begin
      if (granted_lane == 2'(index)) begin
        select_leaf = box_leaf[index];
        select_min = box_min[index];
        select_max = box_max[index];
        select_unbounded = |box_faces[index];
      end
    end
  end

  // leaf-valid vector
  logic [LEAVES-1:0] leaf_valid;

  // merge stage: read data of the box read in the previous cycle
  logic merge_valid;
  logic [5:0] merge_leaf;
  logic [62:0] merge_box_min;
  logic [62:0] merge_box_max;
  logic merge_box_unbounded;
  logic merge_from_write;
  logic merge_from_written;
  logic merge_stored;

  // write stage: merged box, written in this cycle
  logic write_valid;
  logic [5:0] write_leaf;
  logic [62:0] write_min;
  logic [62:0] write_max;
  logic write_unbounded;

  // the box written in the previous cycle, which a read at that edge did not see
  logic [62:0] written_min;
  logic [62:0] written_max;
  logic written_unbounded;

  // forwarding compare, registered a cycle early
  logic merge_clk;

  dmm_icg u_merge_gate (
    .clk(clk),
    .enable(rst | granted),
    .test_enable(test_mode),
    .gated_clk(merge_clk)
  );

  always_ff @(posedge merge_clk) begin
    merge_leaf <= select_leaf;
    merge_box_min <= select_min;
    merge_box_max <= select_max;
    merge_box_unbounded <= select_unbounded;
    merge_from_write <= merge_valid & (merge_leaf == select_leaf);
    merge_from_written <= write_valid & (write_leaf == select_leaf);
    merge_stored <= leaf_valid[select_leaf];
  end

  // merge
  logic [62:0] partial_min;
  logic [62:0] partial_max;
  logic partial_unbounded;
  logic partial_valid;
  logic [62:0] merged_min;
  logic [62:0] merged_max;

  always_comb begin
    partial_valid = 1'b1;
    if (merge_from_write) begin
      partial_min = write_min;
      partial_max = write_max;
      partial_unbounded = write_unbounded;
    end else if (merge_from_written) begin
      partial_min = written_min;
      partial_max = written_max;
      partial_unbounded = written_unbounded;
    end else begin
      partial_min = leaf_read_data_min[62:0];
      partial_max = leaf_read_data_max[62:0];
      partial_unbounded = leaf_read_data_min[63];
      partial_valid = merge_stored;
    end
  end

  always_comb begin
    for (int axis = 0; axis < 3; axis++) begin
      if (partial_valid && partial_min[axis * GRID_BITS +: GRID_BITS] < merge_box_min[axis * GRID_BITS +: GRID_BITS]) begin
        merged_min[axis * GRID_BITS +: GRID_BITS] = partial_min[axis * GRID_BITS +: GRID_BITS];
      end else begin
        merged_min[axis * GRID_BITS +: GRID_BITS] = merge_box_min[axis * GRID_BITS +: GRID_BITS];
      end
      if (partial_valid && partial_max[axis * GRID_BITS +: GRID_BITS] > merge_box_max[axis * GRID_BITS +: GRID_BITS]) begin
        merged_max[axis * GRID_BITS +: GRID_BITS] = partial_max[axis * GRID_BITS +: GRID_BITS];
      end else begin
        merged_max[axis * GRID_BITS +: GRID_BITS] = merge_box_max[axis * GRID_BITS +: GRID_BITS];
      end
    end
  end

  logic write_clk;

  dmm_icg u_write_gate (
    .clk(clk),
    .enable(rst | merge_valid),
    .test_enable(test_mode),
    .gated_clk(write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_leaf <= merge_leaf;
    write_min <= merged_min;
    write_max <= merged_max;
    write_unbounded <= merge_box_unbounded | (partial_valid & partial_unbounded);
  end

  logic written_clk;

  dmm_icg u_written_gate (
    .clk(clk),
    .enable(rst | write_valid),
    .test_enable(test_mode),
    .gated_clk(written_clk)
  );

  always_ff @(posedge written_clk) begin
    written_min <= write_min;
    written_max <= write_max;
    written_unbounded <= write_unbounded;
  end

  logic merge_control_clk;

  dmm_icg u_merge_control_gate (
    .clk(clk),
    .enable(rst | granted | merge_valid | write_valid),
    .test_enable(test_mode),
    .gated_clk(merge_control_clk)
  );

  always_ff @(posedge merge_control_clk) begin
    if (rst) begin
      merge_valid <= 1'b0;
      write_valid <= 1'b0;
    end else begin
      merge_valid <= granted;
      write_valid <= merge_valid;
    end
  end

  assign merge_idle = ~merge_valid & ~write_valid;
  assign leaf_write_enable = write_valid;
  assign leaf_write_address = write_leaf;
  assign leaf_write_data_min = {write_unbounded, write_min};
  assign leaf_write_data_max = {1'b0, write_max};

  // readout
  // A read whose data finds the record register full is dropped and issued
  // again; the leaf words do not change during the readout.
  logic readout_active;
  logic read_pending;
  logic [5:0] read_next;
  logic flight_valid;
  logic [5:0] flight_leaf;
  logic flight_stored;
  logic record_free;
  logic record_load;
  logic flight_drop;
  logic read_valid;
  logic [5:0] read_leaf;
  logic record_taken;
  logic record_last;

  assign record_free = ~record_valid | record_ready;
  assign record_load = flight_valid & record_free;
  assign flight_drop = flight_valid & ~record_free;
  assign read_valid = flight_drop | (readout_active & read_pending & merge_idle);
  assign read_leaf = flight_drop ? flight_leaf : read_next;
  assign record_taken = record_valid & record_ready;

  assign leaf_read_enable = granted | read_valid;
  assign leaf_read_address = granted ? select_leaf : read_leaf;

  logic readout_clk;

  dmm_icg u_readout_gate (
    .clk(clk),
    .enable(rst | readout_start | read_valid | flight_valid | record_taken | readout_end),
    .test_enable(test_mode),
    .gated_clk(readout_clk)
  );

  always_ff @(posedge readout_clk) begin
    if (rst) begin
      readout_active <= 1'b0;
      read_pending <= 1'b0;
      read_next <= 6'd0;
      flight_valid <= 1'b0;
      readout_end <= 1'b0;
    end else begin
      if (readout_start) begin
        readout_active <= 1'b1;
        read_pending <= 1'b1;
        read_next <= 6'd0;
      end else if (record_taken & record_last) begin
        readout_active <= 1'b0;
      end
      if (read_valid) begin
        read_pending <= read_leaf != 6'(LEAVES - 1);
        read_next <= read_leaf + 6'd1;
      end
      flight_valid <= read_valid;
      readout_end <= record_taken & record_last;
    end
  end

  logic flight_clk;

  dmm_icg u_flight_gate (
    .clk(clk),
    .enable(rst | read_valid),
    .test_enable(test_mode),
    .gated_clk(flight_clk)
  );

  always_ff @(posedge flight_clk) begin
    flight_leaf <= read_leaf;
    flight_stored <= leaf_valid[read_leaf];
  end

  // leaf record
  logic [62:0] stored_min;
  logic [62:0] stored_max;
  logic stored_unbounded;

  assign stored_min = flight_stored ? leaf_read_data_min[62:0] : EMPTY_MIN;
  assign stored_max = flight_stored ? leaf_read_data_max[62:0] : EMPTY_MAX;
  assign stored_unbounded = flight_stored & leaf_read_data_min[63];

  logic record_clk;

  dmm_icg u_record_gate (
    .clk(clk),
    .enable(rst | record_load | record_taken),
    .test_enable(test_mode),
    .gated_clk(record_clk)
  );

  always_ff @(posedge record_clk) begin
    if (rst) begin
      record_valid <= 1'b0;
    end else begin
      record_valid <= record_load;
    end
    record_data <= {stored_unbounded ? REC_LEAF_UNBOUNDED : REC_LEAF, stored_max, stored_min};
    record_last <= flight_leaf == 6'(LEAVES - 1);
  end

  // leaf-valid bits: set by a merge write, cleared as the readout takes the leaf
  logic leaf_valid_clk;

  dmm_icg u_leaf_valid_gate (
    .clk(clk),
    .enable(rst | write_valid | record_load),
    .test_enable(test_mode),
    .gated_clk(leaf_valid_clk)
  );

  always_ff @(posedge leaf_valid_clk) begin
    if (rst) begin
      leaf_valid <= '0;
    end else begin
      if (write_valid) begin
        leaf_valid[write_leaf] <= 1'b1;
      end
      if (record_load) begin
        leaf_valid[flight_leaf] <= 1'b0;
      end
    end
  end

endmodule
