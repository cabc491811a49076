`timescale 1ns/1ps

module dmm_cdc_tb;

  localparam real CLK_HALF = 0.5555;
  localparam real PCLK_HALF = 5.0;
  localparam real RESET_LENGTH = 60.0;
  localparam logic [11:0] ADDRESS_ID = 12'h000;
  localparam logic [11:0] ADDRESS_CONTROL = 12'h004;
  localparam logic [11:0] ADDRESS_STATUS = 12'h008;
  localparam logic [11:0] ADDRESS_ERRORS = 12'h00C;
  localparam logic [11:0] ADDRESS_CLUSTERS = 12'h010;
  localparam logic [31:0] RESET_CONTROL = 32'h0000_0001;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  logic test_mode = 1'b0;

  always #(CLK_HALF) clk = ~clk;
  always #(PCLK_HALF) pclk = ~pclk;

  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;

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

  // stub core registers: CONTROL, ERRORS and CLUSTERS as plain read-write words
  logic [31:0] register_control;
  logic [31:0] register_errors;
  logic [31:0] register_clusters;
  int          applied_writes = 0;
  logic [9:0]  applied_address;
  logic [31:0] applied_data;

  always_ff @(posedge clk) begin
    if (reset_registers) begin
      register_control <= RESET_CONTROL;
      register_errors <= '0;
      register_clusters <= '0;
      status_busy <= 1'b0;
      status_idle <= 1'b0;
    end else begin
      status_busy <= register_control[0];
      status_idle <= ~register_control[0];
      if (creg_valid & creg_write) begin
        applied_writes <= applied_writes + 1;
        applied_address <= creg_address;
        applied_data <= creg_write_data;
        case (creg_address)
          10'd1: register_control <= creg_write_data;
          10'd3: register_errors <= creg_write_data;
          10'd4: register_clusters <= creg_write_data;
          default: ;
        endcase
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

  // the core reset as the slave sees it, at each pclk edge out of apb reset
  logic core_reset_seen = 1'b0;
  logic in_access = 1'b0;

  always @(posedge pclk) begin
    if (in_access & core_in_reset & ~apb_reset) begin
      core_reset_seen <= 1'b1;
    end
  end

  // a master in reset drives other values at once, so a request that crosses
  // must not read the pins
  always @(negedge presetn) begin
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b1;
    apb_paddr = ADDRESS_CONTROL;
    apb_pwdata = 32'hDEAD_BEEF;
  end

  int failures = 0;
  int answered_okay[3];
  int answered_error[3];
  int abandoned[3];

  task automatic fail(input string text);
    failures++;
    $display("FAIL %0t ns: %s", $realtime, text);
  endtask

  // one apb access; gives up when presetn falls or after a time-out
  task automatic apb_access(input logic write, input logic [11:0] address, input logic [31:0] data,
                            output logic done, output logic error, output logic [31:0] read_data,
                            output logic reset_before_answer);
    int cycles;
    done = 1'b0;
    error = 1'b0;
    read_data = '0;
    reset_before_answer = 1'b0;
    #1;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    core_reset_seen = 1'b0;
    in_access = 1'b1;
    @(posedge pclk);
    #1;
    apb_penable = 1'b1;
    for (cycles = 0; cycles < 60; cycles++) begin
      @(posedge pclk);
      if (!presetn) begin
        break;
      end
      reset_before_answer = core_reset_seen;
      if (apb_pready) begin
        done = 1'b1;
        error = apb_pslverr;
        read_data = apb_prdata;
        break;
      end
    end
    in_access = 1'b0;
    #1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    if (!done && presetn) begin
      fail($sformatf("access to 0x%03x did not complete", address));
    end
  endtask

  task automatic expect_okay(input logic write, input logic [11:0] address, input logic [31:0] data,
                             input logic [31:0] expected);
    logic done;
    logic error;
    logic [31:0] read_data;
    logic seen;
    apb_access(write, address, data, done, error, read_data, seen);
    if (done && error) begin
      fail($sformatf("access to 0x%03x answered pslverr", address));
    end
    if (done && !write && read_data !== expected) begin
      fail($sformatf("read of 0x%03x gave 0x%08x, expected 0x%08x", address, read_data, expected));
    end
  endtask

  task automatic wait_core_running();
    logic done;
    logic error;
    logic [31:0] read_data;
    logic seen;
    int polls;
    for (polls = 0; polls < 40; polls++) begin
      apb_access(1'b0, ADDRESS_STATUS, '0, done, error, read_data, seen);
      if (done && !error && read_data[5:4] !== 2'(dmm_pkg::SHELL_LANES)) begin
        fail($sformatf("STATUS lanes field 0x%0x", read_data[5:4]));
      end
      if (done && !error && !read_data[2]) begin
        break;
      end
    end
    if (polls == 40) begin
      fail("core_in_reset never cleared");
    end
  endtask

  task automatic pulse_reset(input int which, input real delay);
    #(delay);
    if (which != 1) begin
      rst_n = 1'b0;
    end
    if (which != 0) begin
      presetn = 1'b0;
    end
    #(RESET_LENGTH);
    rst_n = 1'b1;
    presetn = 1'b1;
  endtask

  // after a reset ends, an access in the first pclk cycle
  task automatic access_after_release(input int which, input logic [31:0] value);
    logic done;
    logic error;
    logic [31:0] read_data;
    logic seen;
    @(posedge pclk);
    if (which == 1) begin
      // apb reset alone: the core kept running, so the first access completes normally
      expect_okay(1'b1, ADDRESS_CLUSTERS, value, '0);
      expect_okay(1'b0, ADDRESS_CLUSTERS, '0, value);
    end else begin
      // the core may still be seen in reset: back-to-back reads, each answered
      // with pslverr or the reset value, until one is answered
      for (int polls = 0; polls < 20; polls++) begin
        apb_access(1'b0, ADDRESS_CONTROL, '0, done, error, read_data, seen);
        if (!done) begin
          break;
        end
        if (!error && read_data !== RESET_CONTROL) begin
          fail($sformatf("read after core reset gave 0x%08x", read_data));
        end
        if (!error && seen) begin
          fail("read started while the core was seen in reset, yet no pslverr");
        end
        if (!error) begin
          break;
        end
      end
      expect_okay(1'b0, ADDRESS_ID, '0, 32'h444D4D03);
      wait_core_running();
      expect_okay(1'b1, ADDRESS_CLUSTERS, value, '0);
      expect_okay(1'b0, ADDRESS_CLUSTERS, '0, value);
    end
  endtask

  // one trial: an access to ERRORS with a reset starting delay ns after its setup phase
  task automatic trial(input int which, input logic write, input real delay, input int number);
    logic done;
    logic error;
    logic [31:0] read_data;
    logic seen;
    logic [31:0] previous;
    logic [31:0] value;
    int writes_before;

    value = 32'h5A00_0000 | number;
    previous = register_errors;
    writes_before = applied_writes;
    fork
      apb_access(write, ADDRESS_ERRORS, value, done, error, read_data, seen);
      pulse_reset(which, delay);
    join

    if (!done) begin
      abandoned[which]++;
    end else if (error) begin
      answered_error[which]++;
    end else begin
      answered_okay[which]++;
    end

    // the access: pslverr once the core reset was seen before the answer
    if (which != 1 && done && seen && !error) begin
      fail($sformatf("trial %0d: core reset seen before the answer, yet no pslverr", number));
    end
    if (done && !error && !write && read_data !== previous) begin
      fail($sformatf("trial %0d: read gave 0x%08x, expected 0x%08x", number, read_data, previous));
    end

    // writes that reached the core: only the access's own, at most once
    if (applied_writes - writes_before > (write ? 1 : 0)) begin
      fail($sformatf("trial %0d: %0d writes applied", number, applied_writes - writes_before));
    end
    if (applied_writes != writes_before && (applied_address != 10'd3 || applied_data !== value)) begin
      fail($sformatf("trial %0d: write of 0x%08x to word %0d applied", number, applied_data, applied_address));
    end

    // wait out both resets, then the register holds a value some access made
    wait (rst_n && presetn);
    access_after_release(which, value ^ 32'hFFFF);
    if (which != 1 && register_errors !== 32'd0) begin
      fail($sformatf("trial %0d: ERRORS 0x%08x after core reset", number, register_errors));
    end
    if (which == 1 && register_errors !== previous && !(write && register_errors === value)) begin
      fail($sformatf("trial %0d: ERRORS 0x%08x after apb reset, was 0x%08x", number, register_errors, previous));
    end
    if (which == 1 && write && done && !error && register_errors !== value) begin
      fail($sformatf("trial %0d: write answered but not applied", number));
    end
    #200;
    if (applied_writes - writes_before > (write ? 1 : 0) + 1) begin
      fail($sformatf("trial %0d: late write applied", number));
    end
    expect_okay(1'b1, ADDRESS_ERRORS, 32'h0000_00A5, '0);
  endtask

  initial begin
    #20000000;
    $display("FAIL watchdog");
    $display("BENCH FAIL");
    $finish;
  end

  initial begin
    logic done;
    logic error;
    logic [31:0] read_data;
    logic seen;
    real delay;
    int number;

    // start with both resets at their minimum length
    #(RESET_LENGTH);
    rst_n = 1'b1;
    presetn = 1'b1;
    @(posedge pclk);
    expect_okay(1'b0, ADDRESS_ID, '0, 32'h444D4D03);
    wait_core_running();

    // registers and decode
    expect_okay(1'b0, ADDRESS_CONTROL, '0, RESET_CONTROL);
    expect_okay(1'b1, ADDRESS_ERRORS, 32'h0000_0123, '0);
    expect_okay(1'b0, ADDRESS_ERRORS, '0, 32'h0000_0123);
    expect_okay(1'b1, ADDRESS_ID, 32'hFFFF_FFFF, '0);
    expect_okay(1'b0, ADDRESS_ID, '0, 32'h444D4D03);
    apb_access(1'b0, 12'h014, '0, done, error, read_data, seen);
    if (!done || !error) begin
      fail("unmapped read without pslverr");
    end
    apb_access(1'b1, 12'hFFC, 32'h1, done, error, read_data, seen);
    if (!done || !error) begin
      fail("unmapped write without pslverr");
    end
    expect_okay(1'b0, ADDRESS_ERRORS, '0, 32'h0000_0123);
    expect_okay(1'b0, ADDRESS_STATUS | 12'h003, '0, {26'd0, 2'(dmm_pkg::SHELL_LANES), 4'b0001});

    // STATUS while the core alone is in reset
    rst_n = 1'b0;
    #50;
    expect_okay(1'b0, ADDRESS_STATUS, '0, {26'd0, 2'(dmm_pkg::SHELL_LANES), 4'b0100});
    apb_access(1'b1, ADDRESS_CONTROL, 32'h0, done, error, read_data, seen);
    if (!done || !error) begin
      fail("write while the core is in reset without pslverr");
    end
    #10;
    rst_n = 1'b1;
    wait_core_running();
    expect_okay(1'b0, ADDRESS_CONTROL, '0, RESET_CONTROL);

    // each reset alone and both together, starting in every clk cycle of a
    // write and of a read handshake; a handshake lasts about 70 ns
    number = 0;
    for (int which = 0; which < 3; which++) begin
      for (int write = 0; write < 2; write++) begin
        for (delay = 0.0; delay < 90.0; delay += 1.0101) begin
          trial(which, 1'(write), delay, number);
          number++;
        end
      end
    end
    for (int which = 0; which < 3; which++) begin
      $display("reset %s: okay %0d, pslverr %0d, abandoned %0d", which == 0 ? "rst_n" : which == 1 ? "presetn" : "both",
               answered_okay[which], answered_error[which], abandoned[which]);
    end
    $display("trials %0d, failures %0d", number, failures);

    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
