# The functional constraints with the core clock cut from 1111 to 800 ps.
# The accumulator loop has about 40 ps of slack at 1111 ps, so the loop
# check must fail on this clock.
source constraints/func.sdc
create_clock -name clk -period 800 [get_ports clk]
