# The functional constraints with the core clock cut to 800 ps. The
# accumulator loop has a few tens of ps of slack at the grade's period, so
# the loop check must fail on this clock.
source constraints/func.sdc
create_clock -name clk -period 800 [get_ports clk]
