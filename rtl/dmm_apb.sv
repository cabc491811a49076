module dmm_apb
  import dmm_pkg::*;
(
  input  logic        pclk,
  input  logic        reset,
  input  logic        test_mode,

  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  // status from the core
  input  logic        status_busy,
  input  logic        status_idle,
  input  logic        core_in_reset,

  // core registers through the crossing
  output logic        request,
  output logic        request_write,
  output logic [9:0]  request_address,
  output logic [31:0] request_write_data,
  input  logic        response_valid,
  input  logic [31:0] response_read_data,
  input  logic        response_error
);

  localparam logic [31:0] IDENTIFICATION = 32'h444D4D03;
  localparam logic [9:0] ADDRESS_ID = 10'd0;
  localparam logic [9:0] ADDRESS_STATUS = 10'd2;

  // status bits into pclk
  logic busy_synced;
  logic idle_synced;

  dmm_sync u_busy_sync (
    .clk(pclk),
    .rst(reset),
    .data_in(status_busy),
    .data_out(busy_synced)
  );

  dmm_sync u_idle_sync (
    .clk(pclk),
    .rst(reset),
    .data_in(status_idle),
    .data_out(idle_synced)
  );

  // address decode
  // every address but ID and STATUS goes to the core, which answers an
  // unmapped one with an error
  logic [9:0] word_address;
  logic access_id;
  logic access_status;
  logic access_local;
  logic access_core;

  assign word_address = apb_paddr[11:2];
  assign access_id = word_address == ADDRESS_ID;
  assign access_status = word_address == ADDRESS_STATUS;
  assign access_local = access_id | access_status;
  assign access_core = ~access_local;

  // access start
  // an access is taken in its setup phase, or in its access phase when the
  // setup phase fell in reset, so one that starts just before release completes
  logic waiting;
  logic start;
  logic core_refused;
  logic core_aborted;
  logic core_answered;
  logic finish;

  assign start = apb_psel & ~waiting & ~apb_pready;
  assign core_refused = start & access_core & core_in_reset;
  assign core_aborted = waiting & core_in_reset;
  assign core_answered = waiting & ~core_in_reset & response_valid;
  assign finish = (start & access_local) | core_refused | core_aborted | core_answered;

  assign request = start & access_core & ~core_in_reset;
  assign request_write = apb_pwrite;
  assign request_address = word_address;
  assign request_write_data = apb_pwdata;

  always_ff @(posedge pclk) begin
    if (reset) begin
      waiting <= 1'b0;
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
    end else begin
      waiting <= request | (waiting & ~core_aborted & ~core_answered);
      apb_pready <= finish;
      apb_pslverr <= core_refused | core_aborted | (core_answered & response_error);
    end
  end

  // read data
  logic read_clk;
  logic [31:0] local_read_data;

  assign local_read_data = ({32{access_id}} & IDENTIFICATION)
                         | ({32{access_status}} & {26'd0, 2'(SHELL_LANES), 1'b0, core_in_reset, idle_synced, busy_synced});

  dmm_icg u_read_gate (
    .clk(pclk),
    .enable(reset | finish),
    .test_enable(test_mode),
    .gated_clk(read_clk)
  );

  always_ff @(posedge read_clk) begin
    if (reset) begin
      apb_prdata <= '0;
    end else if (waiting) begin
      apb_prdata <= {32{core_answered & ~apb_pwrite}} & response_read_data;
    end else begin
      apb_prdata <= {32{~apb_pwrite}} & local_read_data;
    end
  end

endmodule
