# core clock at 900 MHz, APB at 100 MHz
set core_period 1111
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

# The scan ports carry data only while scan_en is high. In functional mode the
# scan inputs reach only deselected scan inputs of flops, and nothing outside
# reads the scan outputs.
set_false_path -from [get_ports {scan_in[*]}]
set_false_path -to [get_ports {scan_out[*]}]
