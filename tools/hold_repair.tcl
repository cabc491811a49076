# Options of the layout tool's hold repair that OpenROAD's repair_timing does
# not have. By default the repair also pads ends that meet the margin
# narrowly: on the 1.0 netlist that took 1,646 cells at global route for 457
# ends that missed it, and -hold_missed_only took 730.
set hold_repair_options {-hold_missed_only}
