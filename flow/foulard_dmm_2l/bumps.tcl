source flow/foulard_dmm/bumps.tcl
