module dmm_spass
  import dmm_pkg::*;
#(
  parameter int LANES = SHELL_LANES
) (
  input  logic                         clk,
  input  logic                         rst,
  input  logic                         test_mode,
  input  logic                         pass_start,
  input  logic                         pass_slot,
  input  logic [8:0]                   pass_triangles,
  output logic                         ts_read,
  output logic [7:0]                   ts_address,
  input  logic [63:0]                  ts_read_data,
  output logic [LANES-1:0]             vs_read,
  output logic [LANES-1:0][7:0]        vs_address,
  input  logic [LANES-1:0][127:0]      vs_read_data,
  output logic [ACC_BANKS-1:0]         bank_read_enable_lo,
  output logic [ACC_BANKS-1:0][4:0]    bank_read_address_lo,
  output logic [ACC_BANKS-1:0]         bank_read_enable_hi,
  output logic [ACC_BANKS-1:0][4:0]    bank_read_address_hi,
  input  logic [ACC_BANKS-1:0][45:0]   bank_read_data_lo,
  input  logic [ACC_BANKS-1:0][45:0]   bank_read_data_hi,
  output logic [LANES-1:0]             box_valid,
  input  logic [LANES-1:0]             box_ready,
  output logic [LANES-1:0][5:0]        box_leaf,
  output logic [LANES-1:0][62:0]       box_min,
  output logic [LANES-1:0][62:0]       box_max,
  output logic [LANES-1:0][5:0]        box_faces,
  output logic                         pass_end,
  output logic [5:0]                   pass_faces
);

  // contiguous triangle ranges: lane k takes [k c, (k + 1) c) with c = ceil(t / LANES)
  // For three lanes, floor(x / 3) = floor(171 x / 512) holds for every x below 512.
  logic [8:0] share;
  logic [LANES-1:0][8:0] range_first;
  logic [LANES-1:0][8:0] range_end;

  always_comb begin
    if (LANES == 1) begin
      share = pass_triangles;
    end else if (LANES == 2) begin
      share = 9'((10'(pass_triangles) + 10'd1) >> 1);
    end else begin
      share = 9'(((18'(pass_triangles) + 18'd2) * 18'd171) >> 9);
    end
  end

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      range_first[lane] = 11'(lane) * 11'(share) < 11'(pass_triangles) ? 9'(lane * share) : pass_triangles;
      range_end[lane] = 11'(lane + 1) * 11'(share) < 11'(pass_triangles) ? 9'((lane + 1) * share) : pass_triangles;
    end
  end

  // triangle-store schedule: lane k reads in cycles k of every three
  logic running;
  logic [1:0] phase;
  logic [LANES-1:0] lane_ts_read;
  logic [LANES-1:0][7:0] lane_ts_address;
  logic [LANES-1:0] lane_idle;
  logic box_taken;
  logic [5:0] taken_faces;
  logic schedule_clk;

  dmm_icg u_schedule_gate (
    .clk(clk),
    .enable(rst | pass_start | running | pass_end | box_taken),
    .test_enable(test_mode),
    .gated_clk(schedule_clk)
  );

  always_ff @(posedge schedule_clk) begin
    if (rst) begin
      running <= 1'b0;
      phase <= 2'd0;
      pass_end <= 1'b0;
      pass_faces <= 6'd0;
    end else begin
      if (pass_start) begin
        running <= 1'b1;
        phase <= 2'd0;
        pass_faces <= 6'd0;
      end else begin
        if (running & (&lane_idle)) begin
          running <= 1'b0;
        end
        phase <= phase == 2'd2 ? 2'd0 : phase + 2'd1;
        pass_faces <= pass_faces | taken_faces;
      end
      pass_end <= running & (&lane_idle) & ~pass_start;
    end
  end

  assign box_taken = |(box_valid & box_ready);

  always_comb begin
    taken_faces = 6'd0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (box_valid[lane] & box_ready[lane]) begin
        taken_faces = taken_faces | box_faces[lane];
      end
    end
  end

  always_comb begin
    ts_read = 1'b0;
    ts_address = lane_ts_address[0];
    for (int lane = 0; lane < LANES; lane++) begin
      ts_read = ts_read | lane_ts_read[lane];
      if (phase == 2'(lane)) begin
        ts_address = lane_ts_address[lane];
      end
    end
  end

  // accumulator macros: lane 0 reads the low macro of its bank, lane 1 the high
  // one, lane 2 whichever the other two leave free, and it waits when both are busy
  logic [LANES-1:0] acc_request;
  logic [LANES-1:0][1:0] acc_request_bank;
  logic [LANES-1:0][4:0] acc_request_word;
  logic [LANES-1:0] acc_grant;
  logic [LANES-1:0] acc_grant_hi;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      acc_grant[lane] = 1'b1;
      acc_grant_hi[lane] = lane == 1;
    end
    if (LANES == 3) begin
      acc_grant_hi[LANES - 1] = acc_request[0] & (acc_request_bank[0] == acc_request_bank[LANES - 1]);
      acc_grant[LANES - 1] = ~acc_grant_hi[LANES - 1] | ~(acc_request[1] & (acc_request_bank[1] == acc_request_bank[LANES - 1]));
    end
  end

  always_comb begin
    for (int bank = 0; bank < ACC_BANKS; bank++) begin
      bank_read_enable_lo[bank] = 1'b0;
      bank_read_address_lo[bank] = acc_request_word[0];
      bank_read_enable_hi[bank] = 1'b0;
      bank_read_address_hi[bank] = acc_request_word[LANES - 1];
      for (int lane = 0; lane < LANES; lane++) begin
        if (acc_request[lane] & acc_grant[lane] & (acc_request_bank[lane] == 2'(bank))) begin
          if (acc_grant_hi[lane]) begin
            bank_read_enable_hi[bank] = 1'b1;
            bank_read_address_hi[bank] = acc_request_word[lane];
          end else begin
            bank_read_enable_lo[bank] = 1'b1;
            bank_read_address_lo[bank] = acc_request_word[lane];
          end
        end
      end
    end
  end

  // lanes
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    dmm_shell #(
      .WAITS(lane == 2)
    ) u_lane (
      .clk(clk),
      .rst(rst),
      .test_mode(test_mode),
      .pass_start(pass_start),
      .pass_slot(pass_slot),
      .range_first(range_first[lane]),
      .range_end(range_end[lane]),
      .ts_slot(running & (phase == 2'(lane))),
      .ts_read(lane_ts_read[lane]),
      .ts_address(lane_ts_address[lane]),
      .ts_read_data(ts_read_data),
      .acc_request(acc_request[lane]),
      .acc_request_bank(acc_request_bank[lane]),
      .acc_request_word(acc_request_word[lane]),
      .acc_grant(acc_grant[lane]),
      .acc_grant_hi(acc_grant_hi[lane]),
      .acc_data_lo(bank_read_data_lo),
      .acc_data_hi(bank_read_data_hi),
      .vs_read(vs_read[lane]),
      .vs_address(vs_address[lane]),
      .vs_read_data(vs_read_data[lane]),
      .box_valid(box_valid[lane]),
      .box_ready(box_ready[lane]),
      .box_leaf(box_leaf[lane]),
      .box_min(box_min[lane]),
      .box_max(box_max[lane]),
      .box_faces(box_faces[lane]),
      .idle(lane_idle[lane])
    );
  end

endmodule
