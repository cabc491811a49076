module foulard_dmm
  import dmm_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pclk,
  input  logic         presetn,
  input  logic         vtx_valid,
  output logic         vtx_ready,
  input  logic [127:0] vtx_data,
  input  logic         tri_valid,
  output logic         tri_ready,
  input  logic [63:0]  tri_data,
  output logic         res_valid,
  input  logic         res_ready,
  output logic [127:0] res_data,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // scan chains are stitched after placement
  assign scan_out = '0;

  // reset synchronizers
  logic core_reset;
  logic apb_reset;

  dmm_rst_sync u_rst_sync_core (
    .clk(clk),
    .reset_n(rst_n),
    .reset(core_reset)
  );

  dmm_rst_sync u_rst_sync_apb (
    .clk(pclk),
    .reset_n(presetn),
    .reset(apb_reset)
  );

  // unit reset copies
  // the stream ports take core_reset itself, so their handshakes drop one
  // edge before the units enter reset and rise one edge after they leave it
  logic reset_intake;
  logic reset_tri_intake;
  logic reset_fnorm;
  logic reset_accum;
  logic reset_dir;
  logic reset_spass;
  logic reset_leaf;
  logic reset_result;
  logic reset_seq;
  logic reset_cdc;

  always_ff @(posedge clk) begin
    reset_intake <= core_reset;
    reset_tri_intake <= core_reset;
    reset_fnorm <= core_reset;
    reset_accum <= core_reset;
    reset_dir <= core_reset;
    reset_spass <= core_reset;
    reset_leaf <= core_reset;
    reset_result <= core_reset;
    reset_seq <= core_reset;
    reset_cdc <= core_reset;
  end

  // sequencer outputs
  logic         control_enable;
  logic         flush;
  logic         load_slot;
  logic         load_slot_free;
  logic         write_allow;
  logic         head_drop;
  logic         triangle_pass_start;
  logic         direction_pass_start;
  logic         shell_pass_start;
  logic         readout_start;
  logic         pass_slot;
  logic [7:0]   pass_count;
  logic [2:0]   pass_cluster;
  logic [8:0]   pass_triangles;
  logic         end_valid;
  logic [127:0] end_data;
  logic         vs_owner_intake;
  logic         vs_owner_tri;
  logic         vs_owner_shell;
  logic         ts_owner_tri;
  logic         ts_owner_shell;
  logic         acc_owner_accum;
  logic         acc_owner_dir;
  logic         acc_owner_shell;
  logic         unit_enable_tstore;
  logic         unit_enable_accmem;
  logic         unit_enable_leafmem;
  logic         unit_enable_intake;
  logic         unit_enable_tri_intake;
  logic         unit_enable_fnorm;
  logic         unit_enable_accum;
  logic         unit_enable_dir;
  logic         unit_enable_spass;
  logic         unit_enable_leaf;
  logic         unit_enable_result;
  logic         status_busy;
  logic         status_idle;

  // core register port
  logic         creg_valid;
  logic         creg_write;
  logic [9:0]   creg_address;
  logic [31:0]  creg_write_data;
  logic [31:0]  creg_read_data;
  logic         creg_error;

  // vertex intake
  logic         intake_vs_write;
  logic [7:0]   intake_vs_address;
  logic [127:0] intake_vs_write_data;
  logic         intake_header_taken;
  logic [2:0]   intake_header_cluster;
  logic [7:0]   intake_header_count;
  logic         intake_header_error;
  logic         intake_load_busy;
  logic         intake_load_done;
  logic         intake_load_off_grid;
  logic         intake_load_framing;
  logic         intake_stray_beat;
  logic         intake_skid_empty;
  logic         intake_busy;

  dmm_intake u_intake (
    .clk(clk),
    .rst(reset_intake),
    .rst_port(core_reset),
    .unit_enable(unit_enable_intake),
    .test_mode(test_mode),
    .vtx_valid(vtx_valid),
    .vtx_ready(vtx_ready),
    .vtx_data(vtx_data),
    .enable(control_enable),
    .flush(flush),
    .load_slot(load_slot),
    .load_slot_free(load_slot_free),
    .write_allow(write_allow),
    .vs_write(intake_vs_write),
    .vs_address(intake_vs_address),
    .vs_write_data(intake_vs_write_data),
    .header_taken(intake_header_taken),
    .header_cluster(intake_header_cluster),
    .header_count(intake_header_count),
    .header_error(intake_header_error),
    .load_busy(intake_load_busy),
    .load_done(intake_load_done),
    .load_off_grid(intake_load_off_grid),
    .load_framing(intake_load_framing),
    .stray_beat(intake_stray_beat),
    .skid_empty(intake_skid_empty),
    .busy(intake_busy)
  );

  // triangle intake
  logic         tri_head_valid;
  logic [2:0]   tri_head_cluster;
  logic         tri_ts_write;
  logic [7:0]   tri_ts_address;
  logic [63:0]  tri_ts_write_data;
  logic         tri_vs_read;
  logic [7:0]   tri_vs_address_a;
  logic [7:0]   tri_vs_address_b;
  logic [7:0]   tri_vs_address_c;
  logic         tri_reads_done;
  logic         tri_pass_end;
  logic [8:0]   tri_pass_triangles;
  logic         tri_pass_index_error;
  logic         tri_pass_overflow;
  logic         tri_pass_framing;
  logic         tri_pass_displacement;
  logic         tri_stray_beat;
  logic         tri_skid_empty;
  logic         triangle_valid;
  logic         triangle_ready;
  logic [6:0]   triangle_index0;
  logic [6:0]   triangle_index1;
  logic [6:0]   triangle_index2;

  dmm_tri_intake u_tri_intake (
    .clk(clk),
    .rst(reset_tri_intake),
    .rst_port(core_reset),
    .unit_enable(unit_enable_tri_intake),
    .test_mode(test_mode),
    .tri_valid(tri_valid),
    .tri_ready(tri_ready),
    .tri_data(tri_data),
    .flush(flush),
    .head_valid(tri_head_valid),
    .head_cluster(tri_head_cluster),
    .head_drop(head_drop),
    .pass_start(triangle_pass_start),
    .pass_slot(pass_slot),
    .pass_count(pass_count),
    .ts_write(tri_ts_write),
    .ts_address(tri_ts_address),
    .ts_write_data(tri_ts_write_data),
    .vs_read(tri_vs_read),
    .vs_address_a(tri_vs_address_a),
    .vs_address_b(tri_vs_address_b),
    .vs_address_c(tri_vs_address_c),
    .reads_done(tri_reads_done),
    .pass_end(tri_pass_end),
    .pass_triangles(tri_pass_triangles),
    .pass_index_error(tri_pass_index_error),
    .pass_overflow(tri_pass_overflow),
    .pass_framing(tri_pass_framing),
    .pass_displacement(tri_pass_displacement),
    .stray_beat(tri_stray_beat),
    .skid_empty(tri_skid_empty),
    .tri_valid_out(triangle_valid),
    .tri_ready_out(triangle_ready),
    .tri_index0(triangle_index0),
    .tri_index1(triangle_index1),
    .tri_index2(triangle_index2)
  );

  // face normal
  logic [2:0][127:0] vs_read_data;
  logic         update_valid;
  logic         update_ready;
  logic [6:0]   update_index0;
  logic [6:0]   update_index1;
  logic [6:0]   update_index2;
  logic [ACC_MANT-1:0] update_mantissa_x;
  logic [ACC_MANT-1:0] update_mantissa_y;
  logic [ACC_MANT-1:0] update_mantissa_z;
  logic [ACC_EXP-1:0]  update_exponent;
  logic         fnorm_empty;
  logic         fnorm_clk;
  logic         fnorm_tri_valid;
  logic         fnorm_tri_ready;
  logic         fnorm_update_ready;

  dmm_icg u_unit_gate_fnorm (
    .clk(clk),
    .enable(unit_enable_fnorm),
    .test_enable(test_mode),
    .gated_clk(fnorm_clk)
  );

  // a sleeping unit takes no triangle
  assign fnorm_tri_valid = triangle_valid & unit_enable_fnorm;
  assign triangle_ready = fnorm_tri_ready & unit_enable_fnorm;

  dmm_fnorm u_fnorm (
    .clk(fnorm_clk),
    .rst(reset_fnorm),
    .test_mode(test_mode),
    .tri_valid(fnorm_tri_valid),
    .tri_ready(fnorm_tri_ready),
    .tri_index0(triangle_index0),
    .tri_index1(triangle_index1),
    .tri_index2(triangle_index2),
    .position_a(vs_read_data[0]),
    .position_b(vs_read_data[1]),
    .position_c(vs_read_data[2]),
    .update_valid(update_valid),
    .update_ready(fnorm_update_ready),
    .update_index0(update_index0),
    .update_index1(update_index1),
    .update_index2(update_index2),
    .update_mantissa_x(update_mantissa_x),
    .update_mantissa_y(update_mantissa_y),
    .update_mantissa_z(update_mantissa_z),
    .update_exponent(update_exponent),
    .empty(fnorm_empty)
  );

  // accumulator
  logic [ACC_BANKS-1:0][45:0]         bank_read_data_lo;
  logic [ACC_BANKS-1:0][45:0]         bank_read_data_hi;
  logic                               accum_empty;
  logic                               accum_count_saturated;
  logic [MAX_VERTICES-1:0]            touched;
  logic [ACC_BANKS-1:0]               accum_read_enable;
  logic [ACC_BANKS-1:0][4:0]          accum_read_address;
  logic [ACC_BANKS-1:0]               accum_write_enable;
  logic [ACC_BANKS-1:0][4:0]          accum_write_address;
  logic [ACC_BANKS-1:0][ACC_WORD-1:0] accum_write_data;
  logic                               accum_clk;
  logic                               accum_update_valid;

  dmm_icg u_unit_gate_accum (
    .clk(clk),
    .enable(unit_enable_accum),
    .test_enable(test_mode),
    .gated_clk(accum_clk)
  );

  // a sleeping unit takes no update
  assign accum_update_valid = update_valid & unit_enable_accum;
  assign fnorm_update_ready = update_ready & unit_enable_accum;

  dmm_accum u_accum (
    .clk(accum_clk),
    .rst(reset_accum),
    .test_mode(test_mode),
    .pass_start(triangle_pass_start),
    .update_valid(accum_update_valid),
    .update_ready(update_ready),
    .update_index0(update_index0),
    .update_index1(update_index1),
    .update_index2(update_index2),
    .update_mantissa_x(update_mantissa_x),
    .update_mantissa_y(update_mantissa_y),
    .update_mantissa_z(update_mantissa_z),
    .update_exponent(update_exponent),
    .empty(accum_empty),
    .count_saturated(accum_count_saturated),
    .touched(touched),
    .bank_read_enable(accum_read_enable),
    .bank_read_address(accum_read_address),
    .bank_read_data_lo(bank_read_data_lo),
    .bank_read_data_hi(bank_read_data_hi),
    .bank_write_enable(accum_write_enable),
    .bank_write_address(accum_write_address),
    .bank_write_data(accum_write_data)
  );

  // direction
  logic [ACC_BANKS-1:0]            dir_read_enable;
  logic [ACC_BANKS-1:0][4:0]       dir_read_address;
  logic [ACC_BANKS-1:0]            dir_write_enable;
  logic [ACC_BANKS-1:0][4:0]       dir_write_address;
  logic [ACC_BANKS-1:0][45:0]      dir_write_data;
  logic                            dir_record_valid;
  logic                            dir_record_ready;
  logic [127:0]                    dir_record_data;
  logic                            direction_pass_end;
  logic                            dir_clk;

  dmm_icg u_unit_gate_dir (
    .clk(clk),
    .enable(unit_enable_dir),
    .test_enable(test_mode),
    .gated_clk(dir_clk)
  );

  dmm_dir u_dir (
    .clk(dir_clk),
    .rst(reset_dir),
    .test_mode(test_mode),
    .pass_start(direction_pass_start),
    .pass_count(pass_count),
    .pass_cluster(pass_cluster),
    .touched(touched),
    .bank_read_enable(dir_read_enable),
    .bank_read_address(dir_read_address),
    .bank_read_data_lo(bank_read_data_lo),
    .bank_read_data_hi(bank_read_data_hi),
    .bank_write_enable(dir_write_enable),
    .bank_write_address(dir_write_address),
    .bank_write_data(dir_write_data),
    .record_valid(dir_record_valid),
    .record_ready(dir_record_ready),
    .record_data(dir_record_data),
    .pass_end(direction_pass_end)
  );

  // shell pass
  logic                                 spass_ts_read;
  logic [7:0]                           spass_ts_address;
  logic [63:0]                          ts_read_data;
  logic [SHELL_LANES-1:0]               spass_vs_read;
  logic [SHELL_LANES-1:0][7:0]          spass_vs_address;
  logic [ACC_BANKS-1:0]                 spass_read_enable_lo;
  logic [ACC_BANKS-1:0][4:0]            spass_read_address_lo;
  logic [ACC_BANKS-1:0]                 spass_read_enable_hi;
  logic [ACC_BANKS-1:0][4:0]            spass_read_address_hi;
  logic [SHELL_LANES-1:0]               box_valid;
  logic [SHELL_LANES-1:0]               box_ready;
  logic [SHELL_LANES-1:0][5:0]          box_leaf;
  logic [SHELL_LANES-1:0][62:0]         box_min;
  logic [SHELL_LANES-1:0][62:0]         box_max;
  logic [SHELL_LANES-1:0][5:0]          box_faces;
  logic                                 shell_pass_end;
  logic [5:0]                           shell_pass_faces;
  logic                                 spass_clk;
  logic [SHELL_LANES-1:0]               leaf_box_valid;
  logic [SHELL_LANES-1:0]               leaf_box_ready;

  dmm_icg u_unit_gate_spass (
    .clk(clk),
    .enable(unit_enable_spass),
    .test_enable(test_mode),
    .gated_clk(spass_clk)
  );

  dmm_spass u_spass (
    .clk(spass_clk),
    .rst(reset_spass),
    .test_mode(test_mode),
    .pass_start(shell_pass_start),
    .pass_slot(pass_slot),
    .pass_triangles(pass_triangles),
    .ts_read(spass_ts_read),
    .ts_address(spass_ts_address),
    .ts_read_data(ts_read_data),
    .vs_read(spass_vs_read),
    .vs_address(spass_vs_address),
    .vs_read_data(vs_read_data[SHELL_LANES-1:0]),
    .bank_read_enable_lo(spass_read_enable_lo),
    .bank_read_address_lo(spass_read_address_lo),
    .bank_read_enable_hi(spass_read_enable_hi),
    .bank_read_address_hi(spass_read_address_hi),
    .bank_read_data_lo(bank_read_data_lo),
    .bank_read_data_hi(bank_read_data_hi),
    .box_valid(box_valid),
    .box_ready(box_ready),
    .box_leaf(box_leaf),
    .box_min(box_min),
    .box_max(box_max),
    .box_faces(box_faces),
    .pass_end(shell_pass_end),
    .pass_faces(shell_pass_faces)
  );

  // leaf partials
  logic         leaf_merge_idle;
  logic         leaf_record_valid;
  logic         leaf_record_ready;
  logic [127:0] leaf_record_data;
  logic         readout_end;
  logic         leaf_read_enable;
  logic [5:0]   leaf_read_address;
  logic [63:0]  leaf_read_data_min;
  logic [63:0]  leaf_read_data_max;
  logic         leaf_write_enable;
  logic [5:0]   leaf_write_address;
  logic [63:0]  leaf_write_data_min;
  logic [63:0]  leaf_write_data_max;
  logic         leaf_clk;

  dmm_icg u_unit_gate_leaf (
    .clk(clk),
    .enable(unit_enable_leaf),
    .test_enable(test_mode),
    .gated_clk(leaf_clk)
  );

  // a sleeping unit takes no box
  assign leaf_box_valid = box_valid & {SHELL_LANES{unit_enable_leaf}};
  assign box_ready = leaf_box_ready & {SHELL_LANES{unit_enable_leaf}};

  dmm_leaf u_leaf (
    .clk(leaf_clk),
    .rst(reset_leaf),
    .test_mode(test_mode),
    .box_valid(leaf_box_valid),
    .box_ready(leaf_box_ready),
    .box_leaf(box_leaf),
    .box_min(box_min),
    .box_max(box_max),
    .box_faces(box_faces),
    .merge_idle(leaf_merge_idle),
    .readout_start(readout_start),
    .record_valid(leaf_record_valid),
    .record_ready(leaf_record_ready),
    .record_data(leaf_record_data),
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

  // result stream
  logic end_ready;
  logic end_sent;
  logic result_empty;

  dmm_result u_result (
    .clk(clk),
    .rst(reset_result),
    .rst_port(core_reset),
    .unit_enable(unit_enable_result),
    .test_mode(test_mode),
    .dir_valid(dir_record_valid),
    .dir_ready(dir_record_ready),
    .dir_data(dir_record_data),
    .leaf_valid(leaf_record_valid),
    .leaf_ready(leaf_record_ready),
    .leaf_data(leaf_record_data),
    .end_valid(end_valid),
    .end_ready(end_ready),
    .end_data(end_data),
    .res_valid(res_valid),
    .res_ready(res_ready),
    .res_data(res_data),
    .end_sent(end_sent),
    .empty(result_empty)
  );

  // sequencer
  // beats taken at the stream ports wake their units
  logic vtx_taken;
  logic tri_taken;

  assign vtx_taken = vtx_valid & vtx_ready;
  assign tri_taken = tri_valid & tri_ready;

  dmm_seq u_seq (
    .clk(clk),
    .rst(reset_seq),
    .unit_reset(core_reset),
    .test_mode(test_mode),
    .control_enable(control_enable),
    .flush(flush),
    .load_slot(load_slot),
    .load_slot_free(load_slot_free),
    .write_allow(write_allow),
    .intake_vs_write(intake_vs_write),
    .intake_header_taken(intake_header_taken),
    .intake_header_cluster(intake_header_cluster),
    .intake_header_count(intake_header_count),
    .intake_header_error(intake_header_error),
    .intake_load_busy(intake_load_busy),
    .intake_load_done(intake_load_done),
    .intake_load_off_grid(intake_load_off_grid),
    .intake_load_framing(intake_load_framing),
    .intake_stray_beat(intake_stray_beat),
    .intake_skid_empty(intake_skid_empty),
    .tri_head_valid(tri_head_valid),
    .tri_head_cluster(tri_head_cluster),
    .head_drop(head_drop),
    .triangle_pass_start(triangle_pass_start),
    .tri_reads_done(tri_reads_done),
    .tri_pass_end(tri_pass_end),
    .tri_pass_triangles(tri_pass_triangles),
    .tri_pass_index_error(tri_pass_index_error),
    .tri_pass_overflow(tri_pass_overflow),
    .tri_pass_framing(tri_pass_framing),
    .tri_pass_displacement(tri_pass_displacement),
    .tri_stray_beat(tri_stray_beat),
    .tri_skid_empty(tri_skid_empty),
    .fnorm_empty(fnorm_empty),
    .accum_empty(accum_empty),
    .accum_count_saturated(accum_count_saturated),
    .direction_pass_start(direction_pass_start),
    .direction_pass_end(direction_pass_end),
    .shell_pass_start(shell_pass_start),
    .shell_pass_end(shell_pass_end),
    .shell_pass_faces(shell_pass_faces),
    .leaf_merge_idle(leaf_merge_idle),
    .readout_start(readout_start),
    .readout_end(readout_end),
    .pass_slot(pass_slot),
    .pass_count(pass_count),
    .pass_cluster(pass_cluster),
    .pass_triangles(pass_triangles),
    .end_valid(end_valid),
    .end_ready(end_ready),
    .end_data(end_data),
    .end_sent(end_sent),
    .result_empty(result_empty),
    .vs_owner_intake(vs_owner_intake),
    .vs_owner_tri(vs_owner_tri),
    .vs_owner_shell(vs_owner_shell),
    .ts_owner_tri(ts_owner_tri),
    .ts_owner_shell(ts_owner_shell),
    .acc_owner_accum(acc_owner_accum),
    .acc_owner_dir(acc_owner_dir),
    .acc_owner_shell(acc_owner_shell),
    .unit_enable_tstore(unit_enable_tstore),
    .unit_enable_accmem(unit_enable_accmem),
    .unit_enable_leafmem(unit_enable_leafmem),
    .vtx_taken(vtx_taken),
    .intake_busy(intake_busy),
    .tri_taken(tri_taken),
    .triangle_valid(triangle_valid),
    .update_valid(update_valid),
    .dir_record_valid(dir_record_valid),
    .leaf_record_valid(leaf_record_valid),
    .unit_enable_intake(unit_enable_intake),
    .unit_enable_tri_intake(unit_enable_tri_intake),
    .unit_enable_fnorm(unit_enable_fnorm),
    .unit_enable_accum(unit_enable_accum),
    .unit_enable_dir(unit_enable_dir),
    .unit_enable_spass(unit_enable_spass),
    .unit_enable_leaf(unit_enable_leaf),
    .unit_enable_result(unit_enable_result),
    .creg_valid(creg_valid),
    .creg_write(creg_write),
    .creg_address(creg_address),
    .creg_write_data(creg_write_data),
    .creg_read_data(creg_read_data),
    .creg_error(creg_error),
    .status_busy(status_busy),
    .status_idle(status_idle)
  );

  // register crossing and apb slave
  logic         request;
  logic         request_write;
  logic [9:0]   request_address;
  logic [31:0]  request_write_data;
  logic         response_valid;
  logic [31:0]  response_read_data;
  logic         response_error;
  logic         core_in_reset;

  dmm_cdc u_cdc (
    .test_mode(test_mode),
    .pclk(pclk),
    .apb_reset(apb_reset),
    .request(request),
    .request_write(request_write),
    .request_address(request_address),
    .request_write_data(request_write_data),
    .response_valid(response_valid),
    .response_read_data(response_read_data),
    .response_error(response_error),
    .core_in_reset(core_in_reset),
    .clk(clk),
    .rst(reset_cdc),
    .creg_valid(creg_valid),
    .creg_write(creg_write),
    .creg_address(creg_address),
    .creg_write_data(creg_write_data),
    .creg_read_data(creg_read_data),
    .creg_error(creg_error)
  );

  dmm_apb u_apb (
    .pclk(pclk),
    .reset(apb_reset),
    .test_mode(test_mode),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .status_busy(status_busy),
    .status_idle(status_idle),
    .core_in_reset(core_in_reset),
    .request(request),
    .request_write(request_write),
    .request_address(request_address),
    .request_write_data(request_write_data),
    .response_valid(response_valid),
    .response_read_data(response_read_data),
    .response_error(response_error)
  );

  // vertex-store replicas A, B, C
  // replica r is read by lane r in the shell pass; with fewer lanes the last
  // replicas serve the triangle pass alone
  logic                vs_write;
  logic [2:0]          vs_enable;
  logic [2:0][7:0]     vs_address;
  logic [2:0][7:0]     tri_vs_address;
  logic [2:0]          shell_vs_read;
  logic [2:0][7:0]     shell_vs_address;

  assign tri_vs_address[0] = tri_vs_address_a;
  assign tri_vs_address[1] = tri_vs_address_b;
  assign tri_vs_address[2] = tri_vs_address_c;
  assign vs_write = vs_owner_intake & intake_vs_write;

  for (genvar r = 0; r < 3; r++) begin : g_replica
    if (r < SHELL_LANES) begin : g_lane
      assign shell_vs_read[r] = spass_vs_read[r];
      assign shell_vs_address[r] = spass_vs_address[r];
    end else begin : g_no_lane
      assign shell_vs_read[r] = 1'b0;
      assign shell_vs_address[r] = '0;
    end

    assign vs_enable[r] = vs_write | (vs_owner_tri & tri_vs_read) | (vs_owner_shell & shell_vs_read[r]);
    assign vs_address[r] = ({8{vs_owner_intake}} & intake_vs_address)
                         | ({8{vs_owner_tri}} & tri_vs_address[r])
                         | ({8{vs_owner_shell}} & shell_vs_address[r]);
  end

  dmm_sram_256x128 u_vstore_a (
    .clk(clk),
    .test_mode(test_mode),
    .enable(vs_enable[0]),
    .write(vs_write),
    .address(vs_address[0]),
    .write_data(intake_vs_write_data),
    .read_data(vs_read_data[0])
  );

  dmm_sram_256x128 u_vstore_b (
    .clk(clk),
    .test_mode(test_mode),
    .enable(vs_enable[1]),
    .write(vs_write),
    .address(vs_address[1]),
    .write_data(intake_vs_write_data),
    .read_data(vs_read_data[1])
  );

  dmm_sram_256x128 u_vstore_c (
    .clk(clk),
    .test_mode(test_mode),
    .enable(vs_enable[2]),
    .write(vs_write),
    .address(vs_address[2]),
    .write_data(intake_vs_write_data),
    .read_data(vs_read_data[2])
  );

  // triangle store
  logic       tstore_clk;
  logic       ts_enable;
  logic       ts_write;
  logic [7:0] ts_address;

  dmm_icg u_tstore_gate (
    .clk(clk),
    .enable(unit_enable_tstore),
    .test_enable(test_mode),
    .gated_clk(tstore_clk)
  );

  assign ts_write = ts_owner_tri & tri_ts_write;
  assign ts_enable = ts_write | (ts_owner_shell & spass_ts_read);
  assign ts_address = ({8{ts_owner_tri}} & tri_ts_address) | ({8{ts_owner_shell}} & spass_ts_address);

  dmm_sram_256x64 u_tstore (
    .clk(tstore_clk),
    .enable(ts_enable),
    .write(ts_write),
    .address(ts_address),
    .write_data(tri_ts_write_data),
    .read_data(ts_read_data)
  );

  // accumulator banks, two macros each
  logic accmem_clk;
  logic [ACC_BANKS-1:0]       acc_read_enable_lo;
  logic [ACC_BANKS-1:0]       acc_read_enable_hi;
  logic [ACC_BANKS-1:0][4:0]  acc_read_address_lo;
  logic [ACC_BANKS-1:0][4:0]  acc_read_address_hi;
  logic [ACC_BANKS-1:0]       acc_write_enable;
  logic [ACC_BANKS-1:0][4:0]  acc_write_address;
  logic [ACC_BANKS-1:0][45:0] acc_write_data_lo;
  logic [ACC_BANKS-1:0][45:0] acc_write_data_hi;

  dmm_icg u_accmem_gate (
    .clk(clk),
    .enable(unit_enable_accmem),
    .test_enable(test_mode),
    .gated_clk(accmem_clk)
  );

  for (genvar b = 0; b < ACC_BANKS; b++) begin : g_bank
    assign acc_read_enable_lo[b] = (acc_owner_accum & accum_read_enable[b])
                                 | (acc_owner_dir & dir_read_enable[b])
                                 | (acc_owner_shell & spass_read_enable_lo[b]);
    assign acc_read_enable_hi[b] = (acc_owner_accum & accum_read_enable[b])
                                 | (acc_owner_dir & dir_read_enable[b])
                                 | (acc_owner_shell & spass_read_enable_hi[b]);
    assign acc_read_address_lo[b] = ({5{acc_owner_accum}} & accum_read_address[b])
                                  | ({5{acc_owner_dir}} & dir_read_address[b])
                                  | ({5{acc_owner_shell}} & spass_read_address_lo[b]);
    assign acc_read_address_hi[b] = ({5{acc_owner_accum}} & accum_read_address[b])
                                  | ({5{acc_owner_dir}} & dir_read_address[b])
                                  | ({5{acc_owner_shell}} & spass_read_address_hi[b]);
    assign acc_write_enable[b] = (acc_owner_accum & accum_write_enable[b])
                               | (acc_owner_dir & dir_write_enable[b]);
    assign acc_write_address[b] = ({5{acc_owner_accum}} & accum_write_address[b])
                                | ({5{acc_owner_dir}} & dir_write_address[b]);
    assign acc_write_data_lo[b] = ({46{acc_owner_accum}} & accum_write_data[b][45:0])
                                | ({46{acc_owner_dir}} & dir_write_data[b]);
    assign acc_write_data_hi[b] = ({46{acc_owner_accum}} & accum_write_data[b][91:46])
                                | ({46{acc_owner_dir}} & dir_write_data[b]);
  end

  dmm_rf_32x46 u_accmem_b0_lo (
    .clk(accmem_clk),
    .read_enable(acc_read_enable_lo[0]),
    .read_address(acc_read_address_lo[0]),
    .read_data(bank_read_data_lo[0]),
    .write_enable(acc_write_enable[0]),
    .write_address(acc_write_address[0]),
    .write_data(acc_write_data_lo[0])
  );

  dmm_rf_32x46 u_accmem_b0_hi (
    .clk(accmem_clk),
    .read_enable(acc_read_enable_hi[0]),
    .read_address(acc_read_address_hi[0]),
    .read_data(bank_read_data_hi[0]),
    .write_enable(acc_write_enable[0]),
    .write_address(acc_write_address[0]),
    .write_data(acc_write_data_hi[0])
  );

  dmm_rf_32x46 u_accmem_b1_lo (
    .clk(accmem_clk),
    .read_enable(acc_read_enable_lo[1]),
    .read_address(acc_read_address_lo[1]),
    .read_data(bank_read_data_lo[1]),
    .write_enable(acc_write_enable[1]),
    .write_address(acc_write_address[1]),
    .write_data(acc_write_data_lo[1])
  );

  dmm_rf_32x46 u_accmem_b1_hi (
    .clk(accmem_clk),
    .read_enable(acc_read_enable_hi[1]),
    .read_address(acc_read_address_hi[1]),
    .read_data(bank_read_data_hi[1]),
    .write_enable(acc_write_enable[1]),
    .write_address(acc_write_address[1]),
    .write_data(acc_write_data_hi[1])
  );

  dmm_rf_32x46 u_accmem_b2_lo (
    .clk(accmem_clk),
    .read_enable(acc_read_enable_lo[2]),
    .read_address(acc_read_address_lo[2]),
    .read_data(bank_read_data_lo[2]),
    .write_enable(acc_write_enable[2]),
    .write_address(acc_write_address[2]),
    .write_data(acc_write_data_lo[2])
  );

  dmm_rf_32x46 u_accmem_b2_hi (
    .clk(accmem_clk),
    .read_enable(acc_read_enable_hi[2]),
    .read_address(acc_read_address_hi[2]),
    .read_data(bank_read_data_hi[2]),
    .write_enable(acc_write_enable[2]),
    .write_address(acc_write_address[2]),
    .write_data(acc_write_data_hi[2])
  );

  dmm_rf_32x46 u_accmem_b3_lo (
    .clk(accmem_clk),
    .read_enable(acc_read_enable_lo[3]),
    .read_address(acc_read_address_lo[3]),
    .read_data(bank_read_data_lo[3]),
    .write_enable(acc_write_enable[3]),
    .write_address(acc_write_address[3]),
    .write_data(acc_write_data_lo[3])
  );

  dmm_rf_32x46 u_accmem_b3_hi (
    .clk(accmem_clk),
    .read_enable(acc_read_enable_hi[3]),
    .read_address(acc_read_address_hi[3]),
    .read_data(bank_read_data_hi[3]),
    .write_enable(acc_write_enable[3]),
    .write_address(acc_write_address[3]),
    .write_data(acc_write_data_hi[3])
  );

  // leaf partials, owned by the leaf unit alone
  logic leafmem_clk;

  dmm_icg u_leafmem_gate (
    .clk(clk),
    .enable(unit_enable_leafmem),
    .test_enable(test_mode),
    .gated_clk(leafmem_clk)
  );

  dmm_rf_64x64 u_leafmem_min (
    .clk(leafmem_clk),
    .read_enable(leaf_read_enable),
    .read_address(leaf_read_address),
    .read_data(leaf_read_data_min),
    .write_enable(leaf_write_enable),
    .write_address(leaf_write_address),
    .write_data(leaf_write_data_min)
  );

  dmm_rf_64x64 u_leafmem_max (
    .clk(leafmem_clk),
    .read_enable(leaf_read_enable),
    .read_address(leaf_read_address),
    .read_data(leaf_read_data_max),
    .write_enable(leaf_write_enable),
    .write_address(leaf_write_address),
    .write_data(leaf_write_data_max)
  );

endmodule
