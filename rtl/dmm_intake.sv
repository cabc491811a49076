module dmm_intake (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_mode,
  input  logic         rst_port,
  // the unit bench leaves the gate open
  input  logic         unit_enable = 1'b1,

  input  logic         vtx_valid,
  output logic         vtx_ready,
  input  logic [127:0] vtx_data,

  input  logic         enable,
  input  logic         flush,
  input  logic         load_slot,
  input  logic         load_slot_free,
  input  logic         write_allow,

  output logic         vs_write,
  output logic [7:0]   vs_address,
  output logic [127:0] vs_write_data,

  output logic         header_taken,
  output logic [2:0]   header_cluster,
  output logic [7:0]   header_count,
  output logic         header_error,

  output logic         load_busy,
  output logic         load_done,
  output logic         load_off_grid,
  output logic         load_framing,
  output logic         stray_beat,
  output logic         skid_empty,
  output logic         busy
);

  // port skid buffer: the beat entry is the head, the spare entry holds a beat taken while the head waits
  logic         port_reset;
  logic         beat_valid;
  logic [127:0] beat_data;
  logic         spare_valid;
  logic [127:0] spare_data;
  logic         beat_taken;
  logic         beat_pop;
  logic         beat_load;
  logic         port_clk;

  assign port_reset = rst_port | rst;
  assign beat_taken = vtx_valid & vtx_ready;
  assign beat_load = (~beat_valid | beat_pop | flush) & (spare_valid | beat_taken);
  assign skid_empty = ~beat_valid & ~spare_valid;

  // ready rises on the first edge after reset, when no beat moves
  dmm_icg u_port_gate (
    .clk(clk),
    .enable(port_reset | beat_taken | beat_pop | (~vtx_ready & ~spare_valid) | (flush & ~skid_empty)),
    .test_enable(test_mode),
    .gated_clk(port_clk)
  );

  // The flush pulse empties the buffer, so every beat taken up to the edge at
  // which the core applied the write is discarded. A beat taken at the end of
  // the pulse is kept.
  always_ff @(posedge port_clk) begin
    if (port_reset) begin
      vtx_ready <= 1'b0;
      beat_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else if (flush) begin
      vtx_ready <= 1'b1;
      beat_valid <= beat_taken;
      spare_valid <= 1'b0;
    end else begin
      vtx_ready <= ~((spare_valid | (beat_taken & beat_valid)) & ~beat_pop);
      beat_valid <= (beat_valid & ~beat_pop) | spare_valid | beat_taken;
      spare_valid <= (spare_valid | (beat_taken & beat_valid)) & ~beat_pop;
    end
  end

  always_ff @(posedge port_clk) begin
    if (beat_load) begin
      beat_data <= spare_valid ? spare_data : vtx_data;
    end
    if (beat_taken & beat_valid & ~beat_pop) begin
      spare_data <= vtx_data;
    end
  end

  // unit gate: every register below this point is clocked through it
  logic unit_clk;
  logic beat_offered;

  dmm_icg u_unit_gate (
    .clk(clk),
    .enable(unit_enable),
    .test_enable(test_mode),
    .gated_clk(unit_clk)
  );

  assign beat_offered = beat_valid & unit_enable;

  // framing
  logic       beat_first;
  logic       framed;
  logic       in_cluster;
  logic [6:0] vertex_index;
  logic       header_pending;
  logic       advance;
  logic       discard;
  logic       header_go;
  logic       vertex_go;
  logic       last_vertex;
  logic       header_slot;
  logic [7:0] header_exponent;
  logic       control_clk;

  assign beat_first = beat_data[127];
  assign discard = beat_offered & ~in_cluster & ~beat_first;
  assign header_go = beat_offered & ~in_cluster & beat_first & enable & load_slot_free & ~header_pending & advance;
  assign vertex_go = beat_offered & in_cluster & advance;
  assign beat_pop = discard | header_go | vertex_go;
  assign last_vertex = ({1'b0, vertex_index} + 8'd1) == header_count;

  dmm_icg u_control_gate (
    .clk(unit_clk),
    .enable(rst | flush | beat_pop | stray_beat),
    .test_enable(test_mode),
    .gated_clk(control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (rst | flush) begin
      framed <= 1'b0;
      in_cluster <= 1'b0;
      vertex_index <= 7'd0;
      stray_beat <= 1'b0;
    end else begin
      framed <= framed | header_go;
      in_cluster <= header_go | (in_cluster & ~(vertex_go & last_vertex));
      vertex_index <= header_go ? 7'd0 : vertex_index + 7'(vertex_go);
      stray_beat <= discard & framed;
    end
  end

  // header fields
  logic header_clk;

  dmm_icg u_header_gate (
    .clk(unit_clk),
    .enable(rst | header_go),
    .test_enable(test_mode),
    .gated_clk(header_clk)
  );

  always_ff @(posedge header_clk) begin
    header_exponent <= beat_data[103:96];
    header_count <= {1'b0, beat_data[110:104]} + 8'd1;
    header_cluster <= beat_data[126:124];
    header_slot <= load_slot;
  end

  // pipeline control
  logic unpack_load;
  logic unpack_valid;
  logic unpack_header;
  logic shifted_valid;
  logic shifted_header;
  logic offset_valid;
  logic write_valid;
  logic header_report;
  logic valid_clk;

  assign unpack_load = header_go | vertex_go;
  assign advance = ~write_valid | write_allow;
  assign header_report = advance & shifted_valid & shifted_header;

  dmm_icg u_valid_gate (
    .clk(unit_clk),
    .enable(rst | flush | (advance & (unpack_load | unpack_valid | shifted_valid | offset_valid | write_valid))),
    .test_enable(test_mode),
    .gated_clk(valid_clk)
  );

  always_ff @(posedge valid_clk) begin
    if (rst | flush) begin
      unpack_valid <= 1'b0;
      unpack_header <= 1'b0;
      shifted_valid <= 1'b0;
      shifted_header <= 1'b0;
      offset_valid <= 1'b0;
      write_valid <= 1'b0;
    end else begin
      unpack_valid <= unpack_load;
      unpack_header <= header_go;
      shifted_valid <= unpack_valid;
      shifted_header <= unpack_header;
      offset_valid <= shifted_valid & ~shifted_header;
      write_valid <= offset_valid;
    end
  end

  // header report: the next header waits for the pulse so that load_slot and load_slot_free have seen it
  logic report_clk;

  dmm_icg u_report_gate (
    .clk(unit_clk),
    .enable(rst | flush | header_go | header_report | header_taken),
    .test_enable(test_mode),
    .gated_clk(report_clk)
  );

  always_ff @(posedge report_clk) begin
    if (rst | flush) begin
      header_taken <= 1'b0;
      header_pending <= 1'b0;
    end else begin
      header_taken <= header_report;
      header_pending <= header_go | (header_pending & ~header_taken);
    end
  end

  // unpack: shift from the 24-bit significand to grid steps, t = e + 159 - biased exponent
  logic [7:0]       step_exponent;
  logic [2:0][7:0]  beat_biased;
  logic [2:0][9:0]  beat_shift;
  logic [2:0]       unpack_sign;
  logic [2:0][23:0] unpack_mantissa;
  logic [2:0][5:0]  unpack_shift;
  logic [2:0]       unpack_big;
  logic [2:0]       unpack_special;
  logic [7:0]       unpack_address;
  logic             unpack_last;
  logic             unpack_framing;
  logic             unpack_clk;

  assign step_exponent = in_cluster ? header_exponent : beat_data[103:96];

  always_comb begin
    for (int axis = 0; axis < 3; axis++) begin
      beat_biased[axis] = beat_data[32 * axis + 23 +: 8];
      beat_shift[axis] = {{2{step_exponent[7]}}, step_exponent} + 10'd159 - {2'b00, beat_biased[axis] | {7'd0, beat_biased[axis] == 8'd0}};
    end
  end

  dmm_icg u_unpack_gate (
    .clk(unit_clk),
    .enable(rst | unpack_load),
    .test_enable(test_mode),
    .gated_clk(unpack_clk)
  );

  always_ff @(posedge unpack_clk) begin
    for (int axis = 0; axis < 3; axis++) begin
      unpack_sign[axis] <= beat_data[32 * axis + 31];
      unpack_mantissa[axis] <= {beat_biased[axis] != 8'd0, beat_data[32 * axis +: 23]};
      unpack_shift[axis] <= (beat_shift[axis][8:0] > 9'd33) ? 6'd33 : beat_shift[axis][5:0];
      unpack_big[axis] <= beat_shift[axis][9];
      unpack_special[axis] <= beat_biased[axis] == 8'hff;
    end
    unpack_address <= {header_slot, vertex_index};
    unpack_last <= last_vertex;
    unpack_framing <= beat_first;
  end

  // shift: integer part and inexact bit of |c| / 2^e
  logic [2:0][32:0] window;
  logic [2:0][23:0] sticky_mask;
  logic [2:0]       shifted_sign;
  logic [2:0][32:0] shifted_integer;
  logic [2:0]       shifted_inexact;
  logic [2:0]       shifted_big;
  logic [2:0]       shifted_special;
  logic [2:0]       shifted_nan;
  logic [7:0]       shifted_address;
  logic             shifted_last;
  logic             shifted_framing;
  logic             shift_clk;

  always_comb begin
    for (int axis = 0; axis < 3; axis++) begin
      window[axis] = {unpack_mantissa[axis], 9'd0} >> unpack_shift[axis];
      for (int position = 0; position < 24; position++) begin
        sticky_mask[axis][position] = unpack_shift[axis] > 6'(position + 9);
      end
    end
  end

  dmm_icg u_shift_gate (
    .clk(unit_clk),
    .enable(rst | (advance & unpack_valid)),
    .test_enable(test_mode),
    .gated_clk(shift_clk)
  );

  always_ff @(posedge shift_clk) begin
    for (int axis = 0; axis < 3; axis++) begin
      shifted_sign[axis] <= unpack_sign[axis];
      shifted_integer[axis] <= window[axis];
      shifted_inexact[axis] <= |(unpack_mantissa[axis] & sticky_mask[axis]);
      shifted_big[axis] <= unpack_big[axis];
      shifted_special[axis] <= unpack_special[axis];
      shifted_nan[axis] <= unpack_special[axis] & (unpack_mantissa[axis][22:0] != 23'd0);
    end
    shifted_address <= unpack_address;
    shifted_last <= unpack_last;
    shifted_framing <= unpack_framing;
  end

  // offset: D = floor(c / 2^e) - O for a vertex, and -O = -floor(origin / 2^e) for a header
  logic [2:0][32:0] grid_offset;
  logic [2:0]       offset_carry;
  logic [2:0][34:0] offset_sum;
  logic [2:0]       origin_invalid;
  logic [2:0]       origin_error;

  always_comb begin
    for (int axis = 0; axis < 3; axis++) begin
      offset_carry[axis] = shifted_header ? (~shifted_sign[axis] | shifted_inexact[axis]) : (shifted_sign[axis] & ~shifted_inexact[axis]);
      offset_sum[axis] = ((shifted_sign[axis] ^ shifted_header) ? ~{2'b00, shifted_integer[axis]} : {2'b00, shifted_integer[axis]})
                         + (shifted_header ? 35'd0 : {{2{grid_offset[axis][32]}}, grid_offset[axis]})
                         + {34'd0, offset_carry[axis]};
      origin_invalid[axis] = shifted_special[axis] | shifted_big[axis] | shifted_integer[axis][32]
                             | (shifted_integer[axis][31] & (~shifted_sign[axis] | shifted_inexact[axis] | (shifted_integer[axis][30:0] != 31'd0)));
      origin_error[axis] = origin_invalid[axis] | shifted_inexact[axis];
    end
  end

  // an origin that is not finite or does not fit is taken as zero
  logic origin_clk;

  dmm_icg u_origin_gate (
    .clk(unit_clk),
    .enable(rst | header_report),
    .test_enable(test_mode),
    .gated_clk(origin_clk)
  );

  always_ff @(posedge origin_clk) begin
    for (int axis = 0; axis < 3; axis++) begin
      grid_offset[axis] <= origin_invalid[axis] ? 33'd0 : offset_sum[axis][32:0];
    end
    header_error <= |origin_error;
  end

  logic [2:0][34:0] offset_value;
  logic [2:0]       offset_sign;
  logic [2:0]       offset_inexact;
  logic [2:0]       offset_saturate;
  logic [2:0]       offset_nan;
  logic [7:0]       offset_address;
  logic             offset_last;
  logic             offset_framing;
  logic             offset_clk;

  dmm_icg u_offset_gate (
    .clk(unit_clk),
    .enable(rst | (advance & shifted_valid & ~shifted_header)),
    .test_enable(test_mode),
    .gated_clk(offset_clk)
  );

  always_ff @(posedge offset_clk) begin
    for (int axis = 0; axis < 3; axis++) begin
      offset_value[axis] <= offset_sum[axis];
      offset_sign[axis] <= shifted_sign[axis];
      offset_inexact[axis] <= shifted_inexact[axis];
      offset_saturate[axis] <= shifted_special[axis] | shifted_big[axis];
      offset_nan[axis] <= shifted_nan[axis];
    end
    offset_address <= shifted_address;
    offset_last <= shifted_last;
    offset_framing <= shifted_framing;
  end

  // clamp to the grid: G < 0, G + X > 2^21 - 1 or not finite
  logic [2:0] below;
  logic [2:0] above;

  always_comb begin
    for (int axis = 0; axis < 3; axis++) begin
      below[axis] = offset_nan[axis]
                    | (offset_saturate[axis] & offset_sign[axis])
                    | (~offset_saturate[axis] & offset_value[axis][34]);
      above[axis] = ~offset_nan[axis] & ((offset_saturate[axis] & ~offset_sign[axis])
                    | (~offset_saturate[axis] & ~offset_value[axis][34]
                       & ((offset_value[axis][33:21] != 13'd0) | (&offset_value[axis][20:0] & offset_inexact[axis]))));
    end
  end

  // vertex-store word
  logic [2:0][20:0] write_grid;
  logic [2:0]       write_inexact;
  logic             write_clamped;
  logic             write_last;
  logic             write_framing;
  logic             write_clk;

  dmm_icg u_write_gate (
    .clk(unit_clk),
    .enable(rst | (advance & offset_valid)),
    .test_enable(test_mode),
    .gated_clk(write_clk)
  );

  always_ff @(posedge write_clk) begin
    for (int axis = 0; axis < 3; axis++) begin
      write_grid[axis] <= above[axis] ? 21'h1fffff : (below[axis] ? 21'd0 : offset_value[axis][20:0]);
      write_inexact[axis] <= offset_inexact[axis] & ~below[axis] & ~above[axis];
    end
    write_clamped <= |(below | above);
    vs_address <= offset_address;
    write_last <= offset_last;
    write_framing <= offset_framing;
  end

  assign vs_write = write_valid & write_allow;
  assign vs_write_data = {61'd0, write_clamped, write_inexact, write_grid};

  // activity for the unit gate's enable
  assign busy = ~skid_empty | stray_beat | header_pending | header_taken
              | unpack_valid | shifted_valid | offset_valid | write_valid | load_done;

  // load status, kept per cluster
  logic write_first;
  logic status_clk;

  assign write_first = vs_address[6:0] == 7'd0;

  dmm_icg u_status_gate (
    .clk(unit_clk),
    .enable(rst | flush | vs_write | load_done),
    .test_enable(test_mode),
    .gated_clk(status_clk)
  );

  always_ff @(posedge status_clk) begin
    if (rst | flush) begin
      load_done <= 1'b0;
      load_busy <= 1'b0;
      load_off_grid <= 1'b0;
      load_framing <= 1'b0;
    end else begin
      load_done <= vs_write & write_last;
      if (vs_write) begin
        load_busy <= ~write_last;
        load_off_grid <= (load_off_grid & ~write_first) | write_clamped;
        load_framing <= (load_framing & ~write_first) | write_framing;
      end
    end
  end

endmodule
