# The layout flow times the functional mode with test_mode and scan_en left
# free, so that the scan enable gets its buffer tree and the shift paths get
# hold repair; sign-off holds them by case analysis in each mode.
source constraints/functional.sdc
