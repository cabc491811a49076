# core clock period in ps from the mode's CLK_PERIOD (1000 or 1111), APB at 100 MHz
set core_period $::env(CLK_PERIOD)
set apb_period 10000
source constraints/clocks.sdc
source constraints/environment.sdc

set vertex_budget 400
set triangle_budget 400
set result_budget 550
set apb_budget 4000
source constraints/streams.sdc
source constraints/apb.sdc
source constraints/crossings.sdc

# Outside shift the scan inputs reach only deselected scan inputs of flops, and
# the scan outputs carry functional flops; both take the stream budget.
set scan_budget 400
source constraints/scan.sdc
