# Timing views of the block for the cluster: the functional mode of func.sdc
# with its loads and budgets but ideal input drivers, since a timing model
# would count the driving cell of the clock port into every arc. The figures
# follow functional.sdc.

# scan logic held off in functional mode
set_case_analysis 0 [get_ports test_mode]
# scan shift disabled in functional mode
set_case_analysis 0 [get_ports scan_en]

set core_period $::env(CLK_PERIOD)
set apb_period 10000
source constraints/clocks.sdc
set_load 5 [all_outputs]

set vertex_budget 400
set triangle_budget 400
set result_budget 550
set apb_budget 4000
source constraints/streams.sdc
source constraints/apb.sdc
source constraints/crossings.sdc

set scan_budget 400
source constraints/scan.sdc
