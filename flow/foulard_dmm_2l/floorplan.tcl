source flow/foulard_dmm/floorplan.tcl
