// Dumps the block's nets over one window of a bench run, for power analysis;
// the window opens 100 ns early so that the dump settles before it counts.
module power_dump;

  timeunit 1ns;
  timeprecision 1ps;

  string file;
  real from_ns;
  real to_ns;

  initial begin
    if (!$value$plusargs("dump_file=%s", file) || !$value$plusargs("dump_from_ns=%f", from_ns)
        || !$value$plusargs("dump_to_ns=%f", to_ns) || to_ns <= from_ns)
      $fatal(1, "power_dump: +dump_file, +dump_from_ns and +dump_to_ns are needed");
    $dumpfile(file);
    $dumpvars(0, foulard_dmm_tb.dut);
    $dumpoff;
    #(from_ns - 100.0);
    $dumpon;
    #(to_ns - from_ns + 100.0);
    $dumpoff;
  end

endmodule
