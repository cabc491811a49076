import sys

# A sequencer flop that is never gated, and two units of toggling flops
# behind clock gates that the sequencer's busy flag enables, with a macro
# behind the second gate. Once start falls, both gates close, 24 of the 25
# flops get no clock edge and the macro gets none.
units = {"u_unit": 16, "u_keep": 8}

lines = [
    "module idle_case (clk, start, busy, bits);",
    "  input clk;",
    "  input start;",
    "  output busy;",
    f"  output [{len(units) - 1}:0] bits;",
    "  wire low;",
    "  wire high;",
    "  wire busy_n;",
    "  TIELOx1_ASAP7_75t_L u_tie_low (.L(low));",
    "  TIEHIx1_ASAP7_75t_L u_tie_high (.H(high));",
    "  SDFHx1_ASAP7_75t_L \\u_seq.busy_reg  (.CLK(clk), .D(start), .SE(low), .SI(low), .QN(busy_n));",
    "  INVx1_ASAP7_75t_L \\u_seq.busy_inv  (.A(busy_n), .Y(busy));",
]
for index, (unit, count) in enumerate(units.items()):
    lines.append(f"  wire {unit}_clock;")
    lines.append(f"  ICGx1_ASAP7_75t_L \\{unit}_gate.u_cell  (.CLK(clk), .ENA(busy), .SE(low), .GCLK({unit}_clock));")
    for bit in range(count):
        lines.append(f"  wire \\{unit}.state_n[{bit}] ;")
        lines.append(f"  SDFHx1_ASAP7_75t_L \\{unit}.state_reg[{bit}]  (.CLK({unit}_clock), .D(\\{unit}.state_n[{bit}] ), "
                     f".SE(low), .SI(low), .QN(\\{unit}.state_n[{bit}] ));")
    lines.append(f"  BUFx2_ASAP7_75t_L \\{unit}.out  (.A(\\{unit}.state_n[0] ), .Y(bits[{index}]));")

# a register-file macro clocked by the second unit's gate, so it gets no edge
# in idle either
lows = ", ".join(["low"] * 46)
lines.append(f"  fakeregfile_32x46 \\u_keep_mem.u_rf  (.rclk(u_keep_clock), .ren_in(low), .raddr_in({{low, low, low, low, low}}), "
             f".rdata_out(), .wclk(u_keep_clock), .wen_in(low), .waddr_in({{low, low, low, low, low}}), "
             f".wdata_in({{{lows}}}), .wmask_in({{{lows}}}));")
lines.append("endmodule")
sys.stdout.write("\n".join(lines) + "\n")
