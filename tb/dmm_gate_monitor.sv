module dmm_gate_monitor (
  input logic enable,
  input logic test_enable,
  input logic gated_clock
);

  import dmm_tb_pkg::*;

  localparam string DESIGN_SCOPE = ".dut.";
  localparam string MONITOR_NAME = ".u_gate_monitor";

  string gate;
  bit reported_idle = 1'b0;
  bit reported_starved = 1'b0;
  bit reported_idle_access = 1'b0;

  function automatic bit starts_with(string text, string prefix);
    return text.len() >= prefix.len() && text.substr(0, prefix.len() - 1) == prefix;
  endfunction

  // In idle only the sequencer, the synchronizers, the reset copies and the
  // APB register file are clocked. The synchronizers and reset copies have no
  // gate, so the gates of the other two are the only ones let run.
  function automatic bit runs_in_idle(string name);
    return starts_with(name, "u_seq.") || starts_with(name, "u_apb.");
  endfunction

  // A core-register access in idle also clocks the crossing's core end
  function automatic bit runs_in_idle_access(string name);
    return runs_in_idle(name) || starts_with(name, "u_cdc.");
  endfunction

  // A triangle pass that waits for triangles also clocks the memory groups
  // that it owns, whose gates follow the sequencer's owner flags. After the
  // clock tree each macro of a group has a copy of the group's gate, named
  // after the macro.
  function automatic bit runs_while_starved(string name);
    return runs_in_idle(name) || starts_with(name, "u_tstore_gate.") || starts_with(name, "u_accmem_gate.")
           || starts_with(name, "macro_clock_u_tstore_") || starts_with(name, "macro_clock_u_accmem_");
  endfunction

  // gate name below the design: the path up to this monitor, whose own scope
  // names differ between simulators, after the bench's dut
  initial begin
    string path;
    path = $sformatf("%m");
    gate = path;
    for (int cut = 0; cut + MONITOR_NAME.len() <= path.len(); cut++) begin
      if (path.substr(cut, cut + MONITOR_NAME.len() - 1) == MONITOR_NAME) begin
        gate = path.substr(0, cut - 1);
        break;
      end
    end
    for (int cut = 0; cut + DESIGN_SCOPE.len() <= gate.len(); cut++) begin
      if (gate.substr(cut, cut + DESIGN_SCOPE.len() - 1) == DESIGN_SCOPE) begin
        gate = gate.substr(cut + DESIGN_SCOPE.len(), gate.len() - 1);
        break;
      end
    end
    gates_watched++;
  end

  always @(posedge gated_clock) begin
    if (gate_watch == WATCH_IDLE && !runs_in_idle(gate) && !reported_idle) begin
      reported_idle = 1'b1;
      gates_clocked++;
      $error("idle stretch: clock gate %s clocks (enable %b, test enable %b)", gate, enable, test_enable);
    end
    if (gate_watch == WATCH_IDLE_ACCESS && !runs_in_idle_access(gate) && !reported_idle_access) begin
      reported_idle_access = 1'b1;
      gates_clocked++;
      $error("register access in idle: clock gate %s clocks (enable %b, test enable %b)", gate, enable, test_enable);
    end
    if (gate_watch == WATCH_STARVED && !runs_while_starved(gate) && !reported_starved) begin
      reported_starved = 1'b1;
      gates_clocked++;
      $error("triangle pass waiting for triangles: clock gate %s clocks (enable %b, test enable %b)", gate, enable,
             test_enable);
    end
  end

endmodule

// Every clock gate of the kit that the netlists may hold, LVT and RVT. The
// project's gate check compiles this file with the top bench, and its run of
// the stop bench with that bench; sign-off's bench leaves it out, because a
// bind into the design's cells reaches inside it.
bind ICGx1_ASAP7_75t_L dmm_gate_monitor u_gate_monitor (.enable(ENA), .test_enable(SE), .gated_clock(GCLK));
bind ICGx2_ASAP7_75t_L dmm_gate_monitor u_gate_monitor (.enable(ENA), .test_enable(SE), .gated_clock(GCLK));
bind ICGx2p67DC_ASAP7_75t_L dmm_gate_monitor u_gate_monitor (.enable(ENA), .test_enable(SE), .gated_clock(GCLK));
bind ICGx3_ASAP7_75t_L dmm_gate_monitor u_gate_monitor (.enable(ENA), .test_enable(SE), .gated_clock(GCLK));
bind ICGx4_ASAP7_75t_L dmm_gate_monitor u_gate_monitor (.enable(ENA), .test_enable(SE), .gated_clock(GCLK));
bind ICGx4DC_ASAP7_75t_L dmm_gate_monitor u_gate_monitor (.enable(ENA), .test_enable(SE), .gated_clock(GCLK));
bind ICGx5_ASAP7_75t_L dmm_gate_monitor u_gate_monitor (.enable(ENA), .test_enable(SE), .gated_clock(GCLK));
bind ICGx5p33DC_ASAP7_75t_L dmm_gate_monitor u_gate_monitor (.enable(ENA), .test_enable(SE), .gated_clock(GCLK));
bind ICGx6p67DC_ASAP7_75t_L dmm_gate_monitor u_gate_monitor (.enable(ENA), .test_enable(SE), .gated_clock(GCLK));
bind ICGx8DC_ASAP7_75t_L dmm_gate_monitor u_gate_monitor (.enable(ENA), .test_enable(SE), .gated_clock(GCLK));
bind ICGx1_ASAP7_75t_R dmm_gate_monitor u_gate_monitor (.enable(ENA), .test_enable(SE), .gated_clock(GCLK));
bind ICGx2_ASAP7_75t_R dmm_gate_monitor u_gate_monitor (.enable(ENA), .test_enable(SE), .gated_clock(GCLK));
bind ICGx2p67DC_ASAP7_75t_R dmm_gate_monitor u_gate_monitor (.enable(ENA), .test_enable(SE), .gated_clock(GCLK));
bind ICGx3_ASAP7_75t_R dmm_gate_monitor u_gate_monitor (.enable(ENA), .test_enable(SE), .gated_clock(GCLK));
bind ICGx4_ASAP7_75t_R dmm_gate_monitor u_gate_monitor (.enable(ENA), .test_enable(SE), .gated_clock(GCLK));
bind ICGx4DC_ASAP7_75t_R dmm_gate_monitor u_gate_monitor (.enable(ENA), .test_enable(SE), .gated_clock(GCLK));
bind ICGx5_ASAP7_75t_R dmm_gate_monitor u_gate_monitor (.enable(ENA), .test_enable(SE), .gated_clock(GCLK));
bind ICGx5p33DC_ASAP7_75t_R dmm_gate_monitor u_gate_monitor (.enable(ENA), .test_enable(SE), .gated_clock(GCLK));
bind ICGx6p67DC_ASAP7_75t_R dmm_gate_monitor u_gate_monitor (.enable(ENA), .test_enable(SE), .gated_clock(GCLK));
bind ICGx8DC_ASAP7_75t_R dmm_gate_monitor u_gate_monitor (.enable(ENA), .test_enable(SE), .gated_clock(GCLK));
