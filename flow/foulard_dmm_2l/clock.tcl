source flow/foulard_dmm/clock.tcl
