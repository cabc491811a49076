# The functional constraints with the core clock cut to 800 ps, 200 ps below
# the period of the 1 GHz grade and more below that of the 900 MHz bin, so the
# loop check must fail on this clock whichever design file set CLK_PERIOD.
source constraints/func.sdc
create_clock -name clk -period 800 [get_ports clk]
