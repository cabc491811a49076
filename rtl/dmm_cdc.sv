module dmm_cdc (
  input  logic        test_mode,

  // pclk end
  input  logic        pclk,
  input  logic        apb_reset,
  input  logic        request,
  input  logic        request_write,
  input  logic [9:0]  request_address,
  input  logic [31:0] request_write_data,
  output logic        response_valid,
  output logic [31:0] response_read_data,
  output logic        response_error,
  output logic        core_in_reset,

  // clk end
  input  logic        clk,
  input  logic        rst,
  output logic        creg_valid,
  output logic        creg_write,
  output logic [9:0]  creg_address,
  output logic [31:0] creg_write_data,
  input  logic [31:0] creg_read_data,
  input  logic        creg_error
);

  // core reset into pclk
  logic core_running;
  logic core_running_pclk;

  always_ff @(posedge clk) begin
    if (rst) begin
      core_running <= 1'b0;
    end else begin
      core_running <= 1'b1;
    end
  end

  dmm_sync u_core_running_sync (
    .clk(pclk),
    .rst(1'b0),
    .data_in(core_running),
    .data_out(core_running_pclk)
  );

  assign core_in_reset = ~core_running_pclk;

  // pclk end reset, and its copy into clk
  // the clk end leaves reset only after the pclk end has, and enters it only
  // after the pclk end has seen the core reset, so a toggle that a reset
  // returns to 0 is never taken for a request or an acknowledge
  logic pclk_end_reset;
  logic pclk_end_reset_held;
  logic clk_end_reset;

  assign pclk_end_reset = apb_reset | core_in_reset;

  always_ff @(posedge pclk) begin
    pclk_end_reset_held <= pclk_end_reset;
  end

  dmm_sync u_end_reset_sync (
    .clk(clk),
    .rst(1'b0),
    .data_in(pclk_end_reset_held),
    .data_out(clk_end_reset)
  );

  // request toggle and held request
  // a reset returns the toggle to 0 one pclk edge after the end reset has left
  // for clk, so the clk end is in reset before the toggle's fall can pass its
  // own synchronizer, even when the two synchronizers resolve clk edges apart
  logic request_toggle;
  logic request_clk;
  logic held_write;
  logic [9:0] held_address;
  logic [31:0] held_write_data;

  always_ff @(posedge pclk) begin
    if (pclk_end_reset_held) begin
      request_toggle <= request & ~pclk_end_reset;
    end else if (!pclk_end_reset) begin
      request_toggle <= request_toggle ^ request;
    end
  end

  dmm_icg u_request_gate (
    .clk(pclk),
    .enable(request),
    .test_enable(test_mode),
    .gated_clk(request_clk)
  );

  always_ff @(posedge request_clk) begin
    held_write <= request_write;
    held_address <= request_address;
    held_write_data <= request_write_data;
  end

  // request at the clk end
  // a request seen while the core is in reset waits, and the clk end reset
  // that follows clears it
  logic request_synced;
  logic request_seen;
  logic request_new;
  logic capture_clk;

  dmm_sync u_request_sync (
    .clk(clk),
    .rst(clk_end_reset),
    .data_in(request_toggle),
    .data_out(request_synced)
  );

  assign request_new = (request_synced ^ request_seen) & ~rst;

  always_ff @(posedge clk) begin
    if (clk_end_reset) begin
      request_seen <= 1'b0;
      creg_valid <= 1'b0;
    end else begin
      request_seen <= request_seen ^ request_new;
      creg_valid <= request_new;
    end
  end

  dmm_icg u_capture_gate (
    .clk(clk),
    .enable(request_new),
    .test_enable(test_mode),
    .gated_clk(capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    creg_write <= held_write;
    creg_address <= held_address;
    creg_write_data <= held_write_data;
  end

  // held response and acknowledge toggle
  logic respond;
  logic response_clk;
  logic acknowledge_toggle;
  logic [31:0] held_read_data;
  logic held_error;

  assign respond = creg_valid & ~rst;

  always_ff @(posedge clk) begin
    if (clk_end_reset) begin
      acknowledge_toggle <= 1'b0;
    end else begin
      acknowledge_toggle <= acknowledge_toggle ^ respond;
    end
  end

  dmm_icg u_response_gate (
    .clk(clk),
    .enable(respond),
    .test_enable(test_mode),
    .gated_clk(response_clk)
  );

  always_ff @(posedge response_clk) begin
    held_read_data <= creg_read_data;
    held_error <= creg_error;
  end

  // acknowledge at the pclk end
  logic acknowledge_synced;
  logic acknowledge_seen;
  logic acknowledge_new;
  logic answer_clk;

  dmm_sync u_acknowledge_sync (
    .clk(pclk),
    .rst(pclk_end_reset),
    .data_in(acknowledge_toggle),
    .data_out(acknowledge_synced)
  );

  assign acknowledge_new = acknowledge_synced ^ acknowledge_seen;

  always_ff @(posedge pclk) begin
    if (pclk_end_reset) begin
      acknowledge_seen <= 1'b0;
      response_valid <= 1'b0;
    end else begin
      acknowledge_seen <= acknowledge_synced;
      response_valid <= acknowledge_new;
    end
  end

  dmm_icg u_answer_gate (
    .clk(pclk),
    .enable(acknowledge_new),
    .test_enable(test_mode),
    .gated_clk(answer_clk)
  );

  always_ff @(posedge answer_clk) begin
    response_read_data <= held_read_data;
    response_error <= held_error;
  end

endmodule
