`timescale 1ns/1ps

module dmm_accum_tally;

  dmm_accum_tb bench ();

  // The unit bench prints its first 20 mismatches only, so every later one is sorted here by
  // the phase of the bench in which its count rose. The word readback is the only check made
  // while the bench drives the macro reads, and the cycle checks run only while a pass is
  // checked.
  int seen = 0;
  int word_checks = 0;
  int cycle_checks = 0;
  int other_checks = 0;

  always @(bench.errors) begin
    if (bench.errors > seen) begin
      if (bench.bench_reads) begin
        word_checks += bench.errors - seen;
      end else if (bench.checking) begin
        cycle_checks += bench.errors - seen;
      end else begin
        other_checks += bench.errors - seen;
      end
      seen = bench.errors;
    end
  end

  final begin
    $display("tally: cycle checks %0d, word checks %0d, other checks %0d", cycle_checks, word_checks, other_checks);
  end

endmodule
