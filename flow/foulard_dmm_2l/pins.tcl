source flow/foulard_dmm/pins.tcl
