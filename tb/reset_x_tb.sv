module reset_x_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // both resets at the specification's minimum length of 60 ns
  localparam realtime RESET_LENGTH = 60.0;
  localparam realtime RUN_LENGTH = 400.0;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;

  always #0.555 clk = ~clk;

  initial begin
    #3.3;
    forever #5.0 pclk = ~pclk;
  end

  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic vtx_ready;
  logic tri_ready;
  logic res_valid;
  logic [127:0] res_data;
  logic [15:0] scan_out;

  foulard_dmm dut (
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .presetn(presetn),
    .vtx_valid(1'b0),
    .vtx_ready(vtx_ready),
    .vtx_data(128'h0),
    .tri_valid(1'b0),
    .tri_ready(tri_ready),
    .tri_data(64'h0),
    .res_valid(res_valid),
    .res_ready(1'b1),
    .res_data(res_data),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(1'b0),
    .apb_paddr(12'h008),
    .apb_pwdata(32'h0),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(16'h0),
    .scan_out(scan_out)
  );

  // control outputs at every edge of either clock once the reset has acted
  logic [4:0] controls;
  assign controls = {vtx_ready, tri_ready, res_valid, apb_pready, apb_pslverr};
  string names [5] = '{"apb_pslverr", "apb_pready", "res_valid", "tri_ready", "vtx_ready"};
  int samples = 0;
  int unknown = 0;

  task automatic sample();
    if ($realtime < RESET_LENGTH)
      return;
    samples++;
    for (int bit_index = 0; bit_index < 5; bit_index++) begin
      if ($isunknown(controls[bit_index])) begin
        unknown++;
        if (unknown <= 10)
          $display("[%0.3f ns] %s is %b", $realtime, names[bit_index], controls[bit_index]);
      end
    end
  endtask

  always @(posedge clk) sample();
  always @(posedge pclk) sample();

  // a read of STATUS after the release, so that the APB response moves
  int apb_wait = 0;

  initial begin
    #(RESET_LENGTH);
    rst_n = 1'b1;
    presetn = 1'b1;
    #100.0;
    @(posedge pclk);
    apb_psel <= 1'b1;
    @(posedge pclk);
    apb_penable <= 1'b1;
    do begin
      @(posedge pclk);
      apb_wait++;
    end while (apb_pready !== 1'b1 && apb_wait < 20);
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
  end

  initial begin
    #(RESET_LENGTH + RUN_LENGTH);
    if (apb_wait >= 20) begin
      $display("reset_x: the read of STATUS got no apb_pready in 20 pclk cycles");
      unknown++;
    end
    $display("reset_x: %0d unknown values of the five control outputs in %0d samples from %0.0f to %0.0f ns", unknown, samples,
             RESET_LENGTH, RESET_LENGTH + RUN_LENGTH);
    if (unknown == 0 && samples > 0) begin
      $display("reset_x: PASS");
    end else begin
      $error("reset_x: FAIL");
    end
    $finish;
  end

endmodule
