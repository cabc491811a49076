source flow/foulard_dmm/macros.tcl
