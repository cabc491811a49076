module dmm_seq
  import dmm_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         unit_reset,
  input  logic         test_mode,

  // vertex intake
  output logic         control_enable,
  output logic         flush,
  output logic         load_slot,
  output logic         load_slot_free,
  output logic         write_allow,
  input  logic         intake_vs_write,
  input  logic         intake_header_taken,
  input  logic [2:0]   intake_header_cluster,
  input  logic [7:0]   intake_header_count,
  input  logic         intake_header_error,
  input  logic         intake_load_busy,
  input  logic         intake_load_done,
  input  logic         intake_load_off_grid,
  input  logic         intake_load_framing,
  input  logic         intake_stray_beat,
  input  logic         intake_skid_empty,

  // triangle intake, face normal, accumulator
  input  logic         tri_head_valid,
  input  logic [2:0]   tri_head_cluster,
  output logic         head_drop,
  output logic         triangle_pass_start,
  input  logic         tri_reads_done,
  input  logic         tri_pass_end,
  input  logic [8:0]   tri_pass_triangles,
  input  logic         tri_pass_index_error,
  input  logic         tri_pass_overflow,
  input  logic         tri_pass_framing,
  input  logic         tri_pass_displacement,
  input  logic         tri_stray_beat,
  input  logic         tri_skid_empty,
  input  logic         fnorm_empty,
  input  logic         accum_empty,
  input  logic         accum_count_saturated,

  // direction, shell and leaf passes
  output logic         direction_pass_start,
  input  logic         direction_pass_end,
  output logic         shell_pass_start,
  input  logic         shell_pass_end,
  input  logic [5:0]   shell_pass_faces,
  input  logic         leaf_merge_idle,
  output logic         readout_start,
  input  logic         readout_end,

  // cluster in the triangle, direction and shell passes
  output logic         pass_slot,
  output logic [7:0]   pass_count,
  output logic [2:0]   pass_cluster,
  output logic [8:0]   pass_triangles,

  // end record
  output logic         end_valid,
  input  logic         end_ready,
  output logic [127:0] end_data,
  input  logic         end_sent,
  input  logic         result_empty,

  // memory owners
  output logic         vs_owner_intake,
  output logic         vs_owner_tri,
  output logic         vs_owner_shell,
  output logic         ts_owner_tri,
  output logic         ts_owner_shell,
  output logic         acc_owner_accum,
  output logic         acc_owner_dir,
  output logic         acc_owner_shell,

  // memory clock-gate enables
  output logic         unit_enable_tstore,
  output logic         unit_enable_accmem,
  output logic         unit_enable_leafmem,

  // unit activity, for the unit clock gates
  input  logic         vtx_taken,
  input  logic         intake_busy,
  input  logic         tri_taken,
  input  logic         triangle_valid,
  input  logic         update_valid,
  input  logic         dir_record_valid,
  input  logic         leaf_record_valid,

  // unit clock-gate enables
  output logic         unit_enable_intake,
  output logic         unit_enable_tri_intake,
  output logic         unit_enable_fnorm,
  output logic         unit_enable_accum,
  output logic         unit_enable_dir,
  output logic         unit_enable_spass,
  output logic         unit_enable_leaf,
  output logic         unit_enable_result,

  // core registers
  input  logic         creg_valid,
  input  logic         creg_write,
  input  logic [9:0]   creg_address,
  input  logic [31:0]  creg_write_data,
  output logic [31:0]  creg_read_data,
  output logic         creg_error,

  // status for the apb side
  output logic         status_busy,
  output logic         status_idle
);

  localparam logic [9:0] ADDRESS_CONTROL = 10'd1;
  localparam logic [9:0] ADDRESS_ERRORS = 10'd3;
  localparam logic [9:0] ADDRESS_CLUSTERS = 10'd4;

  // phase and retire state
  logic phase_t;
  logic phase_d;
  logic phase_s;
  logic phase_l;
  logic wait_d;
  logic wait_s;
  logic retire_pending;
  logic wait_l;
  logic tri_reading;
  logic triangles_sent;
  logic drained_last;
  logic [2:0] decision_hold;
  logic [8:0] errors;
  logic stopped;
  logic [31:0] clusters;

  // slot table: a slot is used from its header to the end of its shell pass,
  // and loaded from its last vertex to the start of its triangle pass
  logic [1:0] slot_used;
  logic [1:0] slot_loaded;
  logic [1:0][2:0] slot_cluster;
  logic [1:0][7:0] slot_count;
  logic [1:0] slot_header_error;
  logic [1:0] slot_off_grid;
  logic [1:0] slot_framing;
  logic head_slot;
  logic done_slot;

  // register access decode
  logic access_control;
  logic access_errors;
  logic access_clusters;
  logic write_control;
  logic [8:0] errors_cleared;
  logic stopped_cleared;

  assign access_control = creg_address == ADDRESS_CONTROL;
  assign access_errors = creg_address == ADDRESS_ERRORS;
  assign access_clusters = creg_address == ADDRESS_CLUSTERS;
  assign write_control = creg_valid & creg_write & access_control;
  assign errors_cleared = {9{creg_valid & creg_write & access_errors}} & creg_write_data[8:0];
  assign stopped_cleared = creg_valid & creg_write & access_errors & creg_write_data[9];

  // cluster activity
  logic core_free;
  logic busy;
  logic flush_request;

  assign core_free = ~(phase_t | wait_d | phase_d | wait_s | phase_s);
  assign busy = ~core_free | retire_pending;
  assign flush_request = write_control & creg_write_data[1] & ~creg_write_data[0] & ~busy;

  // cluster matching at the head
  // No decision is made at the edge at which a flush acts, nor in the cycle of
  // its pulse, because the pulse clears the slot table and the intakes under it.
  logic [2:0] head_vertex_cluster;
  logic [2:0] cluster_distance;
  logic head_ready;
  logic clusters_agree;
  logic vertex_behind;
  logic triangle_behind;
  logic start_t;
  logic drop_vertex;
  logic drop_triangle;

  assign head_vertex_cluster = slot_cluster[head_slot];
  assign cluster_distance = tri_head_cluster - head_vertex_cluster;
  assign head_ready = slot_loaded[head_slot] & tri_head_valid & control_enable & ~|decision_hold & ~flush & ~flush_request;
  assign clusters_agree = cluster_distance == 3'd0;
  assign vertex_behind = ~clusters_agree & (~cluster_distance[2] | cluster_distance[1:0] == 2'd0);
  assign triangle_behind = cluster_distance[2] & cluster_distance[1:0] != 2'd0;
  assign start_t = head_ready & clusters_agree & core_free;
  assign drop_vertex = head_ready & vertex_behind;
  assign drop_triangle = head_ready & triangle_behind;

  // phase ends and starts
  logic drained;
  logic end_t;
  logic start_d;
  logic end_d;
  logic start_s;
  logic end_s;
  logic start_l;
  logic end_l;
  logic end_taken;
  logic retired;

  assign drained = triangles_sent & fnorm_empty & accum_empty;
  assign end_t = phase_t & drained & drained_last;
  assign start_d = wait_d & ~retire_pending;
  assign end_d = phase_d & direction_pass_end;
  assign start_s = wait_s & ~intake_load_busy & ~intake_vs_write;
  assign end_s = phase_s & shell_pass_end;
  assign start_l = wait_l & leaf_merge_idle;
  assign end_l = phase_l & readout_end;
  assign end_taken = end_valid & end_ready;
  assign retired = retire_pending & end_sent;

  // next phase state
  logic phase_t_next;
  logic phase_d_next;
  logic phase_s_next;
  logic phase_l_next;
  logic wait_l_next;
  logic end_valid_next;
  logic retire_pending_next;
  logic tri_reading_next;

  assign phase_t_next = start_t | (phase_t & ~end_t);
  assign phase_d_next = start_d | (phase_d & ~end_d);
  assign phase_s_next = start_s | (phase_s & ~end_s);
  assign phase_l_next = start_l | (phase_l & ~end_l);
  assign wait_l_next = end_s | (wait_l & ~start_l);
  assign end_valid_next = end_l | (end_valid & ~end_taken);
  assign retire_pending_next = end_s | (retire_pending & ~retired);
  assign tri_reading_next = start_t | (tri_reading & ~(tri_reads_done & ~triangle_pass_start) & ~end_t);

  always_ff @(posedge clk) begin
    if (rst) begin
      phase_t <= 1'b0;
      wait_d <= 1'b0;
      phase_d <= 1'b0;
      wait_s <= 1'b0;
      phase_s <= 1'b0;
      wait_l <= 1'b0;
      phase_l <= 1'b0;
      end_valid <= 1'b0;
      retire_pending <= 1'b0;
      tri_reading <= 1'b0;
      triangles_sent <= 1'b0;
      drained_last <= 1'b0;
    end else begin
      phase_t <= phase_t_next;
      wait_d <= end_t | (wait_d & ~start_d);
      phase_d <= phase_d_next;
      wait_s <= end_d | (wait_s & ~start_s);
      phase_s <= phase_s_next;
      wait_l <= wait_l_next;
      phase_l <= phase_l_next;
      end_valid <= end_valid_next;
      retire_pending <= retire_pending_next;
      tri_reading <= tri_reading_next;
      triangles_sent <= (phase_t & tri_pass_end) | (triangles_sent & ~end_t);
      drained_last <= drained;
    end
  end

  // start pulses and decision hold-off
  // head_valid and the slot table answer a decision a few cycles late, so no
  // new decision is made for three cycles after one.
  always_ff @(posedge clk) begin
    if (rst) begin
      triangle_pass_start <= 1'b0;
      head_drop <= 1'b0;
      direction_pass_start <= 1'b0;
      shell_pass_start <= 1'b0;
      readout_start <= 1'b0;
      flush <= 1'b0;
      decision_hold <= '0;
    end else begin
      triangle_pass_start <= start_t;
      head_drop <= drop_triangle;
      direction_pass_start <= start_d;
      shell_pass_start <= start_s;
      readout_start <= start_l;
      flush <= flush_request;
      decision_hold <= {decision_hold[1:0], start_t | drop_vertex | drop_triangle | flush};
    end
  end

  // slot table
  // The intake may take the next header before the last vertex of a cluster
  // is written, so load_done names the oldest slot still loading (done_slot),
  // not the one before load_slot. A flush clears the table in the cycle of its
  // pulse, so that a load_done of that cycle is discarded with the slot.
  // A vertex cluster dropped while the other slot holds the running cluster
  // leaves its own slot as the only free one, so all three pointers go to it.
  logic other_running;

  assign other_running = ~core_free & pass_slot != head_slot;

  always_ff @(posedge clk) begin
    if (rst | flush) begin
      slot_used <= '0;
      slot_loaded <= '0;
      load_slot <= 1'b0;
      head_slot <= 1'b0;
      done_slot <= 1'b0;
    end else begin
      for (int s = 0; s < 2; s++) begin
        if ((end_s & pass_slot == 1'(s)) | (drop_vertex & head_slot == 1'(s))) begin
          slot_used[s] <= 1'b0;
          slot_loaded[s] <= 1'b0;
        end
        if (start_t & head_slot == 1'(s)) begin
          slot_loaded[s] <= 1'b0;
        end
        if (intake_header_taken & load_slot == 1'(s)) begin
          slot_used[s] <= 1'b1;
          slot_loaded[s] <= 1'b0;
        end
        if (intake_load_done & done_slot == 1'(s)) begin
          slot_loaded[s] <= 1'b1;
        end
      end
      if (drop_vertex & other_running) begin
        load_slot <= head_slot;
        done_slot <= head_slot;
      end else begin
        load_slot <= load_slot ^ intake_header_taken;
        done_slot <= done_slot ^ intake_load_done;
      end
      head_slot <= head_slot ^ start_t ^ (drop_vertex & ~other_running);
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      if (intake_header_taken & load_slot == 1'(s)) begin
        slot_cluster[s] <= intake_header_cluster;
        slot_count[s] <= intake_header_count;
        slot_header_error[s] <= intake_header_error;
      end
      if (intake_load_done & done_slot == 1'(s)) begin
        slot_off_grid[s] <= intake_load_off_grid;
        slot_framing[s] <= intake_load_framing;
      end
    end
  end

  assign load_slot_free = ~slot_used[load_slot];

  // active cluster, copied from its slot at the triangle-pass start
  logic active_clk;
  logic active_off_grid;
  logic active_header_error;
  logic active_vertex_framing;

  dmm_icg u_active_gate (
    .clk(clk),
    .enable(rst | start_t),
    .test_enable(test_mode),
    .gated_clk(active_clk)
  );

  always_ff @(posedge active_clk) begin
    if (rst) begin
      pass_slot <= 1'b0;
      pass_cluster <= '0;
      pass_count <= '0;
      active_off_grid <= 1'b0;
      active_header_error <= 1'b0;
      active_vertex_framing <= 1'b0;
    end else begin
      pass_slot <= head_slot;
      pass_cluster <= slot_cluster[head_slot];
      pass_count <= slot_count[head_slot];
      active_off_grid <= slot_off_grid[head_slot];
      active_header_error <= slot_header_error[head_slot];
      active_vertex_framing <= slot_framing[head_slot];
    end
  end

  // triangle-pass results, valid with pass_end
  logic triangle_result_clk;
  logic active_index_error;
  logic active_overflow;
  logic active_triangle_framing;
  logic active_displacement;

  dmm_icg u_triangle_result_gate (
    .clk(clk),
    .enable(rst | (phase_t & tri_pass_end)),
    .test_enable(test_mode),
    .gated_clk(triangle_result_clk)
  );

  always_ff @(posedge triangle_result_clk) begin
    if (rst) begin
      pass_triangles <= '0;
      active_index_error <= 1'b0;
      active_overflow <= 1'b0;
      active_triangle_framing <= 1'b0;
      active_displacement <= 1'b0;
    end else begin
      pass_triangles <= tri_pass_triangles;
      active_index_error <= tri_pass_index_error;
      active_overflow <= tri_pass_overflow;
      active_triangle_framing <= tri_pass_framing;
      active_displacement <= tri_pass_displacement;
    end
  end

  // end record, copied when the shell pass ends
  logic end_record_clk;
  logic [2:0] end_cluster;
  logic [7:0] end_vertex_count;
  logic [8:0] end_triangle_count;
  logic [5:0] end_faces;
  logic end_off_grid;
  logic end_header_error;
  logic end_index_error;
  logic end_count_saturated;
  logic end_overflow;
  logic end_framing;
  logic end_displacement;

  dmm_icg u_end_record_gate (
    .clk(clk),
    .enable(end_s),
    .test_enable(test_mode),
    .gated_clk(end_record_clk)
  );

  always_ff @(posedge end_record_clk) begin
    end_cluster <= pass_cluster;
    end_vertex_count <= pass_count;
    end_triangle_count <= pass_triangles;
    end_faces <= shell_pass_faces;
    end_off_grid <= active_off_grid;
    end_header_error <= active_header_error;
    end_index_error <= active_index_error;
    end_count_saturated <= accum_count_saturated;
    end_overflow <= active_overflow;
    end_framing <= active_vertex_framing | active_triangle_framing;
    end_displacement <= active_displacement;
  end

  assign end_data = {
    REC_END,
    end_cluster,
    end_vertex_count,
    end_triangle_count,
    end_faces,
    end_off_grid,
    end_header_error,
    end_index_error,
    end_count_saturated,
    end_overflow,
    end_framing,
    end_displacement,
    93'd0
  };

  // memory owners and memory gate enables, registered from the next phase state
  always_ff @(posedge clk) begin
    if (rst) begin
      vs_owner_intake <= 1'b1;
      unit_enable_tstore <= 1'b0;
      unit_enable_accmem <= 1'b0;
      unit_enable_leafmem <= 1'b0;
    end else begin
      vs_owner_intake <= ~tri_reading_next & ~phase_s_next;
      unit_enable_tstore <= phase_t_next | phase_s_next;
      unit_enable_accmem <= phase_t_next | phase_d_next | phase_s_next;
      unit_enable_leafmem <= phase_s_next | wait_l_next | phase_l_next;
    end
  end

  // unit clock-gate enables
  // Each enable is set from the cycle before the unit's first gated edge is
  // needed until the unit has drained, and while its reset copy is asserted:
  // unit_reset is the reset copies' own input, so the two rise together.
  // A stream-fed unit wakes at the edge that hands it a beat; its ready is
  // masked by the enable, so a beat offered to a sleeping unit waits a cycle.
  always_ff @(posedge clk) begin
    unit_enable_intake <= unit_reset | flush_request | vtx_taken | intake_busy;
    unit_enable_tri_intake <= unit_reset | flush_request | start_t | drop_triangle | tri_taken
                            | ~tri_skid_empty | tri_pass_end | tri_stray_beat;
    unit_enable_fnorm <= unit_reset | triangle_valid | ~fnorm_empty;
    unit_enable_accum <= unit_reset | start_t | update_valid | ~accum_empty;
    unit_enable_dir <= unit_reset | phase_d_next;
    unit_enable_spass <= unit_reset | phase_s_next;
    unit_enable_leaf <= unit_reset | phase_s_next | wait_l_next | phase_l_next;
    unit_enable_result <= unit_reset | phase_d_next | phase_l_next | end_valid_next | dir_record_valid
                        | leaf_record_valid | end_valid | ~result_empty | end_sent;
  end

  assign write_allow = vs_owner_intake;
  assign vs_owner_tri = tri_reading;
  assign vs_owner_shell = phase_s;
  assign ts_owner_tri = phase_t;
  assign ts_owner_shell = phase_s;
  assign acc_owner_accum = phase_t;
  assign acc_owner_dir = phase_d;
  assign acc_owner_shell = phase_s;

  // control and errors
  // a new error wins over a write-one-to-clear of the same bit in one cycle
  logic [8:0] errors_new;

  assign errors_new[0] = retired & end_off_grid;
  assign errors_new[1] = retired & end_header_error;
  assign errors_new[2] = retired & end_index_error;
  assign errors_new[3] = retired & end_count_saturated;
  assign errors_new[4] = retired & end_overflow;
  assign errors_new[5] = (retired & end_framing) | intake_stray_beat | tri_stray_beat;
  assign errors_new[6] = retired & end_displacement;
  assign errors_new[7] = retired & |end_faces;
  assign errors_new[8] = drop_vertex | drop_triangle;

  // stop on error: the edge that loads the end-record register of a cluster
  // with any flag set also clears enable, from the same flag inputs, so no
  // cluster starts after the flagged one; a control write at that edge takes
  // stop_on_error and loses enable to the stop
  logic control_stop_on_error;
  logic end_flagged;
  logic stop;

  assign end_flagged = active_off_grid | active_header_error | active_index_error | accum_count_saturated
                     | active_overflow | active_vertex_framing | active_triangle_framing
                     | active_displacement | |shell_pass_faces;
  assign stop = control_stop_on_error & end_s & end_flagged;

  always_ff @(posedge clk) begin
    if (rst) begin
      control_enable <= 1'b1;
      control_stop_on_error <= 1'b0;
      errors <= '0;
      stopped <= 1'b0;
    end else begin
      if (stop) begin
        control_enable <= 1'b0;
      end else if (write_control) begin
        control_enable <= creg_write_data[0];
      end
      if (write_control) begin
        control_stop_on_error <= creg_write_data[2];
      end
      errors <= (errors & ~errors_cleared) | errors_new;
      stopped <= stop | (stopped & ~stopped_cleared);
    end
  end

  // clusters counter
  logic clusters_clk;

  dmm_icg u_clusters_gate (
    .clk(clk),
    .enable(rst | retired),
    .test_enable(test_mode),
    .gated_clk(clusters_clk)
  );

  always_ff @(posedge clusters_clk) begin
    if (rst) begin
      clusters <= '0;
    end else begin
      clusters <= clusters + 32'd1;
    end
  end

  // register read
  assign creg_read_data = ({32{access_control}} & {29'd0, control_stop_on_error, 1'b0, control_enable})
                        | ({32{access_errors}} & {22'd0, stopped, errors})
                        | ({32{access_clusters}} & clusters);
  assign creg_error = ~(access_control | access_errors | access_clusters);

  // status
  logic idle;

  assign idle = ~busy & ~|slot_used & intake_skid_empty & tri_skid_empty & result_empty;

  always_ff @(posedge clk) begin
    if (rst) begin
      status_busy <= 1'b0;
      status_idle <= 1'b0;
    end else begin
      status_busy <= busy;
      status_idle <= idle;
    end
  end

endmodule
