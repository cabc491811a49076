module dmm_tri_intake (
  input  logic        clk,
  input  logic        rst,
  input  logic        test_mode,
  input  logic        rst_port,
  // the unit bench leaves the gate open
  input  logic        unit_enable = 1'b1,

  input  logic        tri_valid,
  output logic        tri_ready,
  input  logic [63:0] tri_data,

  input  logic        flush,
  output logic        head_valid,
  output logic [2:0]  head_cluster,
  input  logic        head_drop,
  input  logic        pass_start,
  input  logic        pass_slot,
  input  logic [7:0]  pass_count,

  output logic        ts_write,
  output logic [7:0]  ts_address,
  output logic [63:0] ts_write_data,

  output logic        vs_read,
  output logic [7:0]  vs_address_a,
  output logic [7:0]  vs_address_b,
  output logic [7:0]  vs_address_c,
  output logic        reads_done,

  output logic        pass_end,
  output logic [8:0]  pass_triangles,
  output logic        pass_index_error,
  output logic        pass_overflow,
  output logic        pass_framing,
  output logic        pass_displacement,
  output logic        stray_beat,
  output logic        skid_empty,

  output logic        tri_valid_out,
  input  logic        tri_ready_out,
  output logic [6:0]  tri_index0,
  output logic [6:0]  tri_index1,
  output logic [6:0]  tri_index2
);

  // port skid buffer: the beat entry is the head, the spare entry holds a beat taken while the head waits
  logic        port_reset;
  logic        beat_valid;
  logic [63:0] beat_data;
  logic        spare_valid;
  logic [63:0] spare_data;
  logic        beat_taken;
  logic        beat_pop;
  logic        beat_load;
  logic        port_clk;

  assign port_reset = rst_port | rst;
  assign beat_taken = tri_valid & tri_ready;
  assign beat_load = (~beat_valid | beat_pop | flush) & (spare_valid | beat_taken);
  assign skid_empty = ~beat_valid & ~spare_valid;

  // ready rises on the first edge after reset, when no beat moves
  dmm_icg u_port_gate (
    .clk(clk),
    .enable(port_reset | beat_taken | beat_pop | (~tri_ready & ~spare_valid) | (flush & ~skid_empty)),
    .test_enable(test_mode),
    .gated_clk(port_clk)
  );

  // The flush pulse empties the buffer, so every beat taken up to the edge at
  // which the core applied the write is discarded. A beat taken at the end of
  // the pulse is kept.
  always_ff @(posedge port_clk) begin
    if (port_reset) begin
      tri_ready <= 1'b0;
      beat_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else if (flush) begin
      tri_ready <= 1'b1;
      beat_valid <= beat_taken;
      spare_valid <= 1'b0;
    end else begin
      tri_ready <= ~((spare_valid | (beat_taken & beat_valid)) & ~beat_pop);
      beat_valid <= (beat_valid & ~beat_pop) | spare_valid | beat_taken;
      spare_valid <= (spare_valid | (beat_taken & beat_valid)) & ~beat_pop;
    end
  end

  always_ff @(posedge port_clk) begin
    if (beat_load) begin
      beat_data <= spare_valid ? spare_data : tri_data;
    end
    if (beat_taken & beat_valid & ~beat_pop) begin
      spare_data <= tri_data;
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

  // beat fields
  logic       beat_first;
  logic       beat_last;
  logic [6:0] beat_index0;
  logic [6:0] beat_index1;
  logic [6:0] beat_index2;
  logic       bias_special;
  logic       scale_special;

  assign beat_first = beat_data[63];
  assign beat_last = beat_data[62];
  assign beat_index0 = beat_data[6:0];
  assign beat_index1 = beat_data[13:7];
  assign beat_index2 = beat_data[20:14];
  assign bias_special = &beat_data[35:31];
  assign scale_special = &beat_data[51:47];

  // pass parameters
  logic       slot;
  logic [7:0] vertex_count;
  logic       pass_clk;

  dmm_icg u_pass_gate (
    .clk(unit_clk),
    .enable(rst | pass_start),
    .test_enable(test_mode),
    .gated_clk(pass_clk)
  );

  always_ff @(posedge pass_clk) begin
    slot <= pass_slot;
    vertex_count <= pass_count;
  end

  // framing
  logic framed;
  logic passing;
  logic dropping;
  logic overflow;
  logic index_error;
  logic discard;
  logic triangle_pop;
  logic pass_last;
  logic control_clk;

  assign head_valid = beat_offered & beat_first & ~passing & ~dropping;
  assign head_cluster = beat_data[61:59];
  assign overflow = pass_triangles[8];
  assign index_error = ({1'b0, beat_index0} >= vertex_count) | ({1'b0, beat_index1} >= vertex_count) | ({1'b0, beat_index2} >= vertex_count);
  assign discard = beat_offered & ~beat_first & ~passing & ~dropping;
  assign tri_valid_out = beat_offered & passing & ~overflow & ~index_error;
  assign triangle_pop = beat_offered & passing & (overflow | index_error | tri_ready_out);
  assign beat_pop = discard | triangle_pop | (beat_offered & dropping);
  assign pass_last = triangle_pop & beat_last;

  dmm_icg u_control_gate (
    .clk(unit_clk),
    .enable(rst | flush | beat_pop | pass_start | head_drop | pass_end | stray_beat),
    .test_enable(test_mode),
    .gated_clk(control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (rst | flush) begin
      framed <= 1'b0;
      passing <= 1'b0;
      dropping <= 1'b0;
      reads_done <= 1'b1;
      pass_end <= 1'b0;
      stray_beat <= 1'b0;
    end else begin
      framed <= framed | pass_start | head_drop;
      passing <= pass_start | (passing & ~pass_last);
      dropping <= head_drop | (dropping & ~(beat_offered & beat_last));
      reads_done <= pass_last | (reads_done & ~pass_start);
      pass_end <= pass_last;
      stray_beat <= discard & framed;
    end
  end

  // triangle count and cluster flags, valid with pass_end
  logic count_clk;

  dmm_icg u_count_gate (
    .clk(unit_clk),
    .enable(rst | pass_start | triangle_pop),
    .test_enable(test_mode),
    .gated_clk(count_clk)
  );

  always_ff @(posedge count_clk) begin
    if (rst | pass_start) begin
      pass_triangles <= 9'd0;
      pass_index_error <= 1'b0;
      pass_overflow <= 1'b0;
      pass_framing <= 1'b0;
      pass_displacement <= 1'b0;
    end else begin
      pass_triangles <= pass_triangles + {8'd0, ~overflow};
      pass_index_error <= pass_index_error | (~overflow & index_error);
      pass_overflow <= pass_overflow | overflow;
      pass_framing <= pass_framing | (~overflow & beat_first & (pass_triangles != 9'd0));
      pass_displacement <= pass_displacement | (~overflow & (bias_special | scale_special));
    end
  end

  // triangle store word: a bias or scale that is not finite is stored as zero
  assign ts_write = triangle_pop & ~overflow;
  assign ts_address = pass_triangles[7:0];
  assign ts_write_data = {4'd0, index_error, beat_data[58:53],
                          scale_special ? 16'd0 : beat_data[52:37],
                          bias_special ? 16'd0 : beat_data[36:21],
                          beat_data[20:0]};

  // position reads, issued in the cycle of the handover
  assign vs_read = tri_valid_out & tri_ready_out;
  assign vs_address_a = {slot, beat_index0};
  assign vs_address_b = {slot, beat_index1};
  assign vs_address_c = {slot, beat_index2};
  assign tri_index0 = beat_index0;
  assign tri_index1 = beat_index1;
  assign tri_index2 = beat_index2;

endmodule
