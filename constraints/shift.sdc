# scan logic on during shift
set_case_analysis 1 [get_ports test_mode]
# chains shift in this mode
set_case_analysis 1 [get_ports scan_en]

# both clocks at 100 MHz, every port at 4 ns
set core_period 10000
set apb_period 10000
source constraints/clocks.sdc
source constraints/environment.sdc

set vertex_budget 4000
set triangle_budget 4000
set result_budget 4000
set apb_budget 4000
source constraints/streams.sdc
source constraints/apb.sdc
source constraints/crossings.sdc
set scan_budget 4000
source constraints/scan.sdc
