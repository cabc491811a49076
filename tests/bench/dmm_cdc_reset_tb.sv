module dmm_cdc_reset_tb;

  timeunit 1ns;
  timeprecision 100fs;

  localparam logic [11:0] ADDRESS_CONTROL = 12'h004;
  localparam logic [11:0] ADDRESS_ERRORS = 12'h00C;
  localparam logic [11:0] ADDRESS_CLUSTERS = 12'h010;
  localparam logic [31:0] RESET_CONTROL = 32'h0000_0001;
  localparam real RESET_LENGTH = 60.0;
  localparam int ACCESS_BOUND = 60;

  // clocks
  // pclk edges sit 0.1 ps off the clk grid, so no clk edge meets a pclk edge
  real clk_period = 1.111;
  real clk_high = 0.555;
  real pclk_period = 10.0;
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period))
      clk_period = 1.111;
    clk_high = real'(int'(clk_period * 500.0 - 0.5)) / 1000.0;
    forever begin
      #(clk_period - clk_high) clk = 1'b1;
      #(clk_high) clk = 1'b0;
    end
  end

  initial begin
    #3.3001;
    forever #(pclk_period / 2.0) pclk = ~pclk;
  end

  // resets as in the top
  logic core_reset;
  logic apb_reset;
  logic reset_cdc;
  logic reset_registers;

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

  always_ff @(posedge clk) begin
    reset_cdc <= core_reset;
    reset_registers <= core_reset;
  end

  // crossing and slave
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        request;
  logic        request_write;
  logic [9:0]  request_address;
  logic [31:0] request_write_data;
  logic        response_valid;
  logic [31:0] response_read_data;
  logic        response_error;
  logic        core_in_reset;
  logic        creg_valid;
  logic        creg_write;
  logic [9:0]  creg_address;
  logic [31:0] creg_write_data;
  logic [31:0] creg_read_data;
  logic        creg_error;
  logic        status_busy;
  logic        status_idle;

  dmm_cdc u_cdc (
    .test_mode(1'b0),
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
    .test_mode(1'b0),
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

  // core registers
  // ERRORS clears the bits written with 1, as the core's does, so an access
  // applied twice shows in its value as well as in the count
  logic [31:0] register_control;
  logic [31:0] register_errors;
  logic [31:0] register_clusters;
  logic [31:0] errors_set = '0;
  int          applied = 0;
  int          control_writes = 0;

  always_ff @(posedge clk) begin
    if (reset_registers) begin
      register_control <= RESET_CONTROL;
      register_errors <= '0;
      register_clusters <= '0;
      status_busy <= 1'b0;
      status_idle <= 1'b0;
    end else begin
      status_busy <= 1'b0;
      status_idle <= 1'b1;
      register_errors <= register_errors | errors_set;
      if (creg_valid) begin
        applied <= applied + 1;
        if (creg_write) begin
          control_writes <= control_writes + (creg_address == 10'd1);
          case (creg_address)
            10'd1: register_control <= creg_write_data;
            10'd3: register_errors <= (register_errors & ~creg_write_data) | errors_set;
            10'd4: register_clusters <= creg_write_data;
            default: ;
          endcase
        end
      end
    end
  end

  always_comb begin
    creg_error = 1'b0;
    case (creg_address)
      10'd1: creg_read_data = register_control;
      10'd3: creg_read_data = register_errors;
      10'd4: creg_read_data = register_clusters;
      default: begin
        creg_read_data = '0;
        creg_error = 1'b1;
      end
    endcase
  end

  // accesses seen while no access is made
  logic quiet = 1'b0;

  always @(posedge clk) begin
    if (quiet && creg_valid) begin
      fail($sformatf("core-register access to word %0d (write %0d, data 0x%08x) made by the reset alone",
                     creg_address, creg_write, creg_write_data));
    end
  end

  // synchronizer lag
  // the first stage of one synchronizer keeps its old value for extra clk
  // edges after its input changes, as a first stage that goes metastable and
  // resolves to the old value would
  int end_reset_lag = 0;
  int request_lag = 0;
  logic end_reset_stage;
  logic request_stage;

  always @(u_cdc.pclk_end_reset_held) begin
    if (end_reset_lag > 0) begin
      end_reset_stage = u_cdc.u_end_reset_sync.stage_1;
      force u_cdc.u_end_reset_sync.stage_1 = end_reset_stage;
      repeat (end_reset_lag) @(posedge clk);
      @(negedge clk);
      release u_cdc.u_end_reset_sync.stage_1;
    end
  end

  always @(u_cdc.request_toggle) begin
    if (request_lag > 0) begin
      request_stage = u_cdc.u_request_sync.stage_1;
      force u_cdc.u_request_sync.stage_1 = request_stage;
      repeat (request_lag) @(posedge clk);
      @(negedge clk);
      release u_cdc.u_request_sync.stage_1;
    end
  end

  // a master in reset drives other values at once
  always @(negedge presetn) begin
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b1;
    apb_paddr = ADDRESS_ERRORS;
    apb_pwdata = 32'hFFFF_FFFF;
  end

  string test_name = "apb_reset";
  int failures = 0;
  int trials = 0;

  function automatic void fail(input string text);
    failures++;
    $display("FAIL %0.3f ns: %s", $realtime, text);
  endfunction

  // one access; gives up when presetn falls
  task automatic apb_access(input logic write, input logic [11:0] address, input logic [31:0] data,
                            output logic done, output logic error, output logic [31:0] read_data);
    done = 1'b0;
    error = 1'b0;
    read_data = '0;
    #1;
    if (!presetn) begin
      return;
    end
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    @(posedge pclk);
    #1;
    apb_penable = 1'b1;
    for (int cycles = 0; cycles < ACCESS_BOUND; cycles++) begin
      @(posedge pclk);
      if (!presetn) begin
        break;
      end
      if (apb_pready) begin
        done = 1'b1;
        error = apb_pslverr;
        read_data = apb_prdata;
        break;
      end
    end
    #1;
    if (presetn) begin
      apb_psel = 1'b0;
      apb_penable = 1'b0;
      if (!done) begin
        fail($sformatf("access to 0x%03x not answered in %0d cycles", address, ACCESS_BOUND));
      end
    end
  endtask

  task automatic expect_okay(input logic write, input logic [11:0] address, input logic [31:0] data,
                             input logic [31:0] expected, input string what);
    logic done;
    logic error;
    logic [31:0] read_data;
    int applied_before;
    applied_before = applied;
    apb_access(write, address, data, done, error, read_data);
    if (done && error) begin
      fail($sformatf("%s: pslverr", what));
    end
    if (done && !write && read_data !== expected) begin
      fail($sformatf("%s: read 0x%08x, expected 0x%08x", what, read_data, expected));
    end
    @(posedge clk);
    if (done && applied != applied_before + 1) begin
      fail($sformatf("%s: applied %0d times", what, applied - applied_before));
    end
  endtask

  // core accesses until the request toggle has the given parity since the
  // last reset of the crossing
  int accesses_since_reset = 0;

  task automatic set_parity(input int parity, input int number);
    expect_okay(1'b1, ADDRESS_CLUSTERS, 32'h0C00_0000 | number, '0, "CLUSTERS write");
    expect_okay(1'b0, ADDRESS_CLUSTERS, '0, 32'h0C00_0000 | number, "CLUSTERS read");
    accesses_since_reset += 2;
    if (accesses_since_reset % 2 != parity) begin
      expect_okay(1'b0, ADDRESS_CLUSTERS, '0, 32'h0C00_0000 | number, "CLUSTERS read");
      accesses_since_reset++;
    end
  endtask

  task automatic wait_core_running();
    logic done;
    logic error;
    logic [31:0] read_data;
    for (int polls = 0; polls < 40; polls++) begin
      apb_access(1'b0, 12'h008, '0, done, error, read_data);
      if (done && !error && !read_data[2]) begin
        return;
      end
    end
    fail("core_in_reset never cleared");
  endtask

  // an access in the first pclk cycle after a reset ends: once the core
  // answers with OKAY it has applied the access exactly once, and after
  // pslverr not at all
  task automatic first_access(input int which, input int number);
    logic done;
    logic error;
    logic [31:0] read_data;
    int applied_before;
    applied_before = applied;
    apb_access(1'b1, ADDRESS_CLUSTERS, 32'h0F00_0000 | number, done, error, read_data);
    @(posedge clk);
    if (which == 1 && (!done || error)) begin
      fail($sformatf("trial %0d: first access after the APB reset not answered with OKAY", number));
    end
    if (done && !error && applied != applied_before + 1) begin
      fail($sformatf("trial %0d: first access after the reset applied %0d times", number, applied - applied_before));
    end
    if (done && error && applied != applied_before) begin
      fail($sformatf("trial %0d: first access after the reset answered pslverr, yet applied", number));
    end
    if (which == 0) begin
      wait_core_running();
    end
    accesses_since_reset = done && !error;
    expect_okay(1'b0, ADDRESS_CLUSTERS, '0, done && !error ? 32'h0F00_0000 | number : '0, "CLUSTERS read");
    accesses_since_reset++;
  endtask

  // a reset of one domain in idle: no access, and what the last access wrote stays
  task automatic idle_trial(input int which, input int parity, input real length);
    logic [31:0] control;
    logic [31:0] errors;
    int applied_before;
    trials++;

    // the last access before the reset writes ERRORS with one-to-clear, so a
    // repeat would clear bits set since
    set_parity(parity, trials);
    control = 32'h0000_0004 | (trials << 8);
    expect_okay(1'b1, ADDRESS_CONTROL, control, '0, "CONTROL write");
    errors_set = 32'h0000_0100;
    @(posedge clk);
    errors_set = '0;
    expect_okay(1'b1, ADDRESS_ERRORS, 32'h0000_0100, '0, "ERRORS clear");
    accesses_since_reset += 2;
    errors_set = 32'h0000_0120;
    @(posedge clk);
    errors_set = '0;
    errors = 32'h0000_0120;
    repeat (3) @(posedge pclk);

    // the reset alone, from a random phase
    #($urandom_range(9999) / 1000.0);
    applied_before = applied;
    quiet = 1'b1;
    if (which == 1) begin
      presetn = 1'b0;
    end else begin
      rst_n = 1'b0;
    end
    #(length);
    presetn = 1'b1;
    rst_n = 1'b1;
    quiet = 1'b0;
    if (applied != applied_before) begin
      fail($sformatf("trial %0d: %0d accesses applied during the reset", trials, applied - applied_before));
    end
    if (which == 1) begin
      if (register_control !== control) begin
        fail($sformatf("trial %0d: CONTROL 0x%08x after the APB reset, written 0x%08x", trials, register_control,
                       control));
      end
      if (register_errors !== errors) begin
        fail($sformatf("trial %0d: ERRORS 0x%08x after the APB reset, was 0x%08x", trials, register_errors,
                       errors));
      end
    end else begin
      control = RESET_CONTROL;
      errors = '0;
    end

    first_access(which, trials);
    expect_okay(1'b0, ADDRESS_CONTROL, '0, control, "CONTROL read after the reset");
    expect_okay(1'b0, ADDRESS_ERRORS, '0, errors, "ERRORS read after the reset");
    accesses_since_reset += 2;
  endtask

  // a reset of one domain that starts delay ns into a CONTROL write: the
  // write is applied at most once, and once applied it stays; no other
  // access is applied
  task automatic flight_trial(input int which, input int parity, input real delay);
    logic done;
    logic error;
    logic [31:0] read_data;
    logic [31:0] previous;
    logic [31:0] value;
    int applied_before;
    int writes_before;
    int writes;
    trials++;
    set_parity(parity, trials);
    previous = register_control;
    value = 32'h0000_0004 | (trials << 8);
    applied_before = applied;
    writes_before = control_writes;
    fork
      apb_access(1'b1, ADDRESS_CONTROL, value, done, error, read_data);
      begin
        #(delay);
        if (which == 1) begin
          presetn = 1'b0;
        end else begin
          rst_n = 1'b0;
        end
        #(RESET_LENGTH);
        presetn = 1'b1;
        rst_n = 1'b1;
      end
    join
    writes = control_writes - writes_before;
    if (writes > 1) begin
      fail($sformatf("trial %0d: write applied %0d times", trials, writes));
    end
    if (applied - applied_before != writes) begin
      fail($sformatf("trial %0d: %0d other accesses applied", trials, applied - applied_before - writes));
    end
    if (which == 1) begin
      if (writes == 1 && register_control !== value) begin
        fail($sformatf("trial %0d: write applied, then CONTROL 0x%08x", trials, register_control));
      end
      if (writes == 0 && register_control !== previous) begin
        fail($sformatf("trial %0d: CONTROL 0x%08x, no write applied", trials, register_control));
      end
      if (done && !error && register_control !== value) begin
        fail($sformatf("trial %0d: write answered, not applied", trials));
      end
      previous = register_control;
    end else begin
      previous = RESET_CONTROL;
    end

    first_access(which, trials);
    expect_okay(1'b0, ADDRESS_CONTROL, '0, previous, "CONTROL read after the reset");
    accesses_since_reset++;
  endtask

  // the orders of the two crossings: the end reset one or two clk edges
  // behind the request toggle, the same edge, or the toggle behind
  int lags [5][2] = '{'{2, 0}, '{1, 0}, '{0, 0}, '{0, 1}, '{0, 2}};

  task automatic run_trials(input int which);
    for (int order = 0; order < 5; order++) begin
      end_reset_lag = lags[order][0];
      request_lag = lags[order][1];
      for (int parity = 0; parity < 2; parity++) begin
        idle_trial(which, parity, RESET_LENGTH);
        idle_trial(which, parity, RESET_LENGTH + $urandom_range(140));
      end
      for (real delay = 0.0; delay < 90.0; delay += 2.9) begin
        flight_trial(which, trials % 2, delay + $urandom_range(999) / 1000.0);
      end
      $display("- %s alone, end reset lag %0d, request lag %0d: %0d trials, %0d failures",
               which == 1 ? "presetn" : "rst_n", end_reset_lag, request_lag, trials, failures);
    end
    end_reset_lag = 0;
    request_lag = 0;
  endtask

  // watchdog
  initial begin
    #2000000;
    fail("watchdog");
    $display("BENCH FAIL");
    $finish;
  end

  initial begin
    int seed;
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    void'($value$plusargs("test=%s", test_name));
    $display("- test %s, clk %0.3f ns, pclk %0.1f ns", test_name, clk_period, pclk_period);

    #(RESET_LENGTH);
    rst_n = 1'b1;
    presetn = 1'b1;
    wait_core_running();
    expect_okay(1'b0, ADDRESS_CONTROL, '0, RESET_CONTROL, "CONTROL after reset");
    accesses_since_reset = 1;

    case (test_name)
      "apb_reset": run_trials(1);
      "core_reset": run_trials(0);
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    $display("- %0d trials, %0d failures", trials, failures);
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
