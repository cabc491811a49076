// Second top of the workload bench: counts the cycles in which each macro
// and each unit gate is enabled, which are the clock edges that the gated
// clock passes, and the macro accesses.
module power_rates_probe;
  int unsigned cycles;
  int unsigned enabled [string];
  int unsigned accesses [string];

  always @(posedge foulard_dmm_tb.dut.clk) begin
    cycles++;

    // unit gates
    if (foulard_dmm_tb.dut.unit_enable_intake) enabled["unit u_intake"]++;
    if (foulard_dmm_tb.dut.unit_enable_tri_intake) enabled["unit u_tri_intake"]++;
    if (foulard_dmm_tb.dut.unit_enable_fnorm) enabled["unit u_fnorm"]++;
    if (foulard_dmm_tb.dut.unit_enable_accum) enabled["unit u_accum"]++;
    if (foulard_dmm_tb.dut.unit_enable_dir) enabled["unit u_dir"]++;
    if (foulard_dmm_tb.dut.unit_enable_spass) enabled["unit u_spass"]++;
    if (foulard_dmm_tb.dut.unit_enable_leaf) enabled["unit u_leaf"]++;
    if (foulard_dmm_tb.dut.unit_enable_result) enabled["unit u_result"]++;

    // macro gates: one for each group, one for each replica
    if (foulard_dmm_tb.dut.unit_enable_accmem) enabled["macro u_accmem"]++;
    if (foulard_dmm_tb.dut.unit_enable_leafmem) enabled["macro u_leafmem"]++;
    if (foulard_dmm_tb.dut.unit_enable_tstore) enabled["macro u_tstore"]++;
    if (foulard_dmm_tb.dut.vs_enable[0]) enabled["macro u_vstore_a"]++;
    if (foulard_dmm_tb.dut.vs_enable[1]) enabled["macro u_vstore_b"]++;
    if (foulard_dmm_tb.dut.vs_enable[2]) enabled["macro u_vstore_c"]++;

    // accesses
    for (int bank = 0; bank < 4; bank++) begin
      if (foulard_dmm_tb.dut.acc_read_enable_lo[bank]) accesses[$sformatf("read u_accmem_b%0d_lo", bank)]++;
      if (foulard_dmm_tb.dut.acc_read_enable_hi[bank]) accesses[$sformatf("read u_accmem_b%0d_hi", bank)]++;
      if (foulard_dmm_tb.dut.acc_write_enable[bank]) accesses[$sformatf("write u_accmem_b%0d", bank)]++;
    end
    if (foulard_dmm_tb.dut.ts_enable) accesses["access u_tstore"]++;
    if (foulard_dmm_tb.dut.vs_write) accesses["write u_vstore"]++;
  end

  final begin
    $display("RATES cycles %0d", cycles);
    foreach (enabled[name]) $display("RATES enabled %s %0d", name, enabled[name]);
    foreach (accesses[name]) $display("RATES accesses %s %0d", name, accesses[name]);
  end
endmodule
