# The layout flow times the functional mode with scan_en left free, so that the
# scan enable gets its buffer tree and the shift paths get hold repair; sign-off
# holds it by case analysis in each mode.

# test bypasses of the reset synchronizers held off, as in functional mode
set_case_analysis 0 [get_ports test_mode]

source constraints/functional.sdc
