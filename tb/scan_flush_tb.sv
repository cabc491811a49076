module scan_flush_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int CHAINS = 16;
  localparam int EXTRA_BITS = 64;

  // shift mode: both clocks at 10 ns, in phase
  logic clk = 1'b0;
  always #5.0 clk = ~clk;

  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;
  logic [31:0] apb_prdata;
  logic [127:0] res_data;
  logic vtx_ready;
  logic tri_ready;
  logic res_valid;
  logic apb_pready;
  logic apb_pslverr;

  foulard_dmm dut (
    .clk(clk),
    .rst_n(1'b1),
    .pclk(clk),
    .presetn(1'b1),
    .vtx_valid(1'b0),
    .vtx_ready(vtx_ready),
    .vtx_data(128'h0),
    .tri_valid(1'b0),
    .tri_ready(tri_ready),
    .tri_data(64'h0),
    .res_valid(res_valid),
    .res_ready(1'b0),
    .res_data(res_data),
    .apb_psel(1'b0),
    .apb_penable(1'b0),
    .apb_pwrite(1'b0),
    .apb_paddr(12'h0),
    .apb_pwdata(32'h0),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .test_mode(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // chain lengths and polarities, from the netlist
  int chains;
  int length [CHAINS];
  int invert [CHAINS];
  int cycles = 0;

  initial begin
    if (!$value$plusargs("chains=%d", chains) || chains != CHAINS)
      $fatal(1, "scan: +chains=%0d given, the bench shifts %0d chains", chains, CHAINS);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length_%0d=%%d", chain), length[chain])
          || !$value$plusargs($sformatf("invert_%0d=%%d", chain), invert[chain]))
        $fatal(1, "scan: no +length_%0d or +invert_%0d", chain, chain);
      if (length[chain] + EXTRA_BITS > cycles)
        cycles = length[chain] + EXTRA_BITS;
    end
  end

  // A random pattern enters every chain at the falling edge. After the rising
  // edge n, scan_out carries the bit that entered before edge n - length + 1.
  logic pattern [CHAINS][$];
  int compared [CHAINS];
  int mismatches [CHAINS];

  initial begin
    void'($urandom(5));
    #1;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= length[chain]) begin
          compared[chain]++;
          if (scan_out[chain] !== (pattern[chain][cycle - length[chain]] ^ invert[chain][0])) begin
            mismatches[chain]++;
            if (mismatches[chain] <= 3)
              $display("scan: chain %0d, shift %0d: scan_out %b, expected %b", chain, cycle, scan_out[chain],
                       pattern[chain][cycle - length[chain]] ^ invert[chain][0]);
          end
        end
        pattern[chain].push_back(1'($urandom));
        scan_in[chain] = pattern[chain][cycle];
      end
    end
    finish_run();
  end

  task automatic finish_run();
    int failed = 0;
    int total = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      total += length[chain];
      if (mismatches[chain] != 0 || compared[chain] != cycles - length[chain])
        failed++;
    end
    $display("scan: %0d of %0d chains (%0d flops) return a random pattern after their length, over %0d shifts",
             CHAINS - failed, CHAINS, total, cycles);
    if (failed == 0) begin
      $display("scan: PASS");
    end else begin
      $error("scan: FAIL");
    end
    $finish;
  endtask

endmodule
