# scan logic held off in functional mode
set_case_analysis 0 [get_ports test_mode]
# scan shift disabled in functional mode
set_case_analysis 0 [get_ports scan_en]

source constraints/functional.sdc
