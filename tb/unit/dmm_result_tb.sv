`timescale 1ns/1ps

module dmm_result_tb;

  import dmm_pkg::*;

  logic clk = 1'b0;
  logic rst;
  logic rst_port;

  always #0.5555 clk = ~clk;

  logic [2:0] source_valid;
  logic [2:0] source_ready;
  logic [2:0][127:0] source_data;
  logic res_valid;
  logic res_ready;
  logic [127:0] res_data;
  logic end_sent;
  logic empty;

  dmm_result dut (
    .clk(clk),
    .rst(rst),
    .test_mode(1'b0),
    .rst_port(rst_port),
    .dir_valid(source_valid[0]),
    .dir_ready(source_ready[0]),
    .dir_data(source_data[0]),
    .leaf_valid(source_valid[1]),
    .leaf_ready(source_ready[1]),
    .leaf_data(source_data[1]),
    .end_valid(source_valid[2]),
    .end_ready(source_ready[2]),
    .end_data(source_data[2]),
    .res_valid(res_valid),
    .res_ready(res_ready),
    .res_data(res_data),
    .end_sent(end_sent),
    .empty(empty)
  );

  int errors = 0;

  task automatic fail(input string text);
    errors++;
    if (errors <= 20) begin
      $display("ERROR %0t: %s", $time, text);
    end
  endtask

  // sources: one cluster is count direction records, 64 leaf records, one end record
  int remaining [3];
  int sent [3];
  int valid_share;
  int ready_share;
  logic [127:0] expected [$];
  int end_records;
  int end_pulses;
  logic held_valid;
  logic [127:0] held_data;

  function automatic logic [127:0] record_of(input int source, input int number);
    logic [1:0] kind;
    kind = source == 0 ? REC_DIR : (source == 1 ? REC_LEAF : REC_END);
    return {kind, 30'(number), $urandom, $urandom, $urandom};
  endfunction

  logic earlier_done;

  always @(posedge clk) begin
    for (int source = 0; source < 3; source++) begin
      if (source_valid[source] && source_ready[source]) begin
        expected.push_back(source_data[source]);
        sent[source]++;
        remaining[source]--;
        if (source == 2) end_records++;
      end
    end
    // a source starts only when the one before has sent its last record
    for (int source = 0; source < 3; source++) begin
      earlier_done = 1'b1;
      for (int earlier = 0; earlier < source; earlier++) begin
        if (remaining[earlier] > 0) earlier_done = 1'b0;
      end
      if (source_valid[source] && !source_ready[source]) begin
        source_valid[source] <= 1'b1;
      end else if (remaining[source] > 0 && earlier_done && $urandom_range(0, 99) < valid_share) begin
        source_valid[source] <= 1'b1;
        source_data[source] <= record_of(source, sent[source]);
      end else begin
        source_valid[source] <= 1'b0;
      end
    end
  end

  // sink
  always @(posedge clk) begin
    if (rst || rst_port) begin
      held_valid <= 1'b0;
    end else begin
      if (res_valid && res_ready) begin
        if (expected.size() == 0) begin
          fail("record with none expected");
        end else begin
          if (res_data != expected[0]) fail($sformatf("record %h, expected %h", res_data, expected[0]));
          void'(expected.pop_front());
        end
      end
      if (held_valid && !(res_valid && res_data == held_data)) fail("record changed while waiting");
      held_valid <= res_valid && !res_ready;
      held_data <= res_data;
      if (end_sent) end_pulses++;
    end
    res_ready <= $urandom_range(0, 99) < ready_share;
  end

  task automatic run_cluster(input int count, input int valid_percent, input int ready_percent, input int limit);
    int cycles;
    valid_share = valid_percent;
    ready_share = ready_percent;
    end_records = 0;
    end_pulses = 0;
    remaining[0] = count;
    remaining[1] = 64;
    remaining[2] = 1;
    cycles = 0;
    while ((remaining[2] > 0 || expected.size() > 0 || !empty) && cycles < 5000) begin
      @(negedge clk);
      cycles++;
    end
    repeat (3) @(negedge clk);
    if (expected.size() != 0) fail($sformatf("%0d records not sent", expected.size()));
    if (end_pulses != 1) fail($sformatf("%0d end-sent pulses", end_pulses));
    if (!empty) fail("not empty after the cluster");
    if (limit > 0 && cycles > limit) fail($sformatf("cluster of %0d records took %0d cycles, limit %0d", count + 65, cycles, limit));
    $display("cluster: %0d records, valid %0d%%, ready %0d%%, %0d cycles", count + 65, valid_percent, ready_percent, cycles);
  endtask

  initial begin
    rst <= 1'b1;
    rst_port <= 1'b1;
    source_valid <= '0;
    for (int source = 0; source < 3; source++) begin
      remaining[source] = 0;
      sent[source] = 0;
    end
    valid_share = 100;
    ready_share = 100;
    repeat (4) @(negedge clk);
    rst <= 1'b0;
    @(negedge clk);
    if (res_valid) fail("result valid while the port is in reset");
    rst_port <= 1'b0;
    @(negedge clk);

    // one record a cycle with source and sink always ready
    run_cluster(128, 100, 100, 128 + 65 + 4);
    run_cluster(5, 60, 50, 0);
    run_cluster(77, 100, 20, 0);
    run_cluster(1, 30, 90, 0);

    // port reset in mid-traffic: no record leaves while it is asserted
    valid_share = 100;
    ready_share = 30;
    remaining[0] = 40;
    remaining[1] = 0;
    remaining[2] = 0;
    repeat (10) @(negedge clk);
    rst_port <= 1'b1;
    valid_share = 0;
    remaining[0] = 0;
    @(negedge clk);
    rst <= 1'b1;
    for (int cycle = 0; cycle < 4; cycle++) begin
      if (res_valid) fail("result valid in port reset");
      @(negedge clk);
    end
    expected.delete();
    @(negedge clk);
    rst <= 1'b0;
    @(negedge clk);
    rst_port <= 1'b0;
    if (!empty) fail("not empty after reset");
    run_cluster(30, 80, 80, 0);

    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

  initial begin
    #1ms;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
