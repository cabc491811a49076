# the sequencer flop before the used spare flop clocked below a unit gate
s/\(\\u_seq\.errors_reg  (\.CLK(\)clk)/\1unit_clock)/
