module idle_case_tb;

  timeunit 1ns;
  timeprecision 1ps;

  logic clk = 1'b0;
  always #0.5 clk = ~clk;

  logic start = 1'b1;
  logic busy;
  logic [1:0] bits;

  idle_case dut (
    .clk(clk),
    .start(start),
    .busy(busy),
    .bits(bits)
  );

  // busy for 20 cycles, then idle from 21 ns; the check reads 30 to 100 ns
  string file;

  initial begin
    if (!$value$plusargs("dump_file=%s", file))
      $fatal(1, "idle_case_tb: +dump_file is needed");
    $dumpfile(file);
    $dumpvars(0, idle_case_tb.dut);
    #20.2;
    start = 1'b0;
    #80.0;
    $display("idle_case_tb: busy %b at %0t", busy, $time);
    $finish;
  end

endmodule
