source flow/foulard_dmm/eco.tcl
