# The layout flow times the functional mode with scan_en left free, so that the
# scan enable gets its buffer tree and the shift paths get hold repair; sign-off
# holds it by case analysis in each mode.

# clock-gate test enables held off, as in functional mode
set_case_analysis 0 [get_ports test_mode]

source constraints/functional.sdc

# The scan enable settles long before a shift or capture edge; its budget here
# gives its buffer tree a bound in the flow.
set_input_delay {*}$core_edge -max 0 [get_ports scan_en]
set_input_delay {*}$core_edge -min 0 [get_ports scan_en]
