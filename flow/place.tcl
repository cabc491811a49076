source $::env(BLOCK_DIR)/setup.tcl
set_thread_count $thread_count
set out_dir $::env(OUT_DIR)

source flow/libraries.tcl
read_db $::env(IN_DB)
read_sdc $::env(SDC)
source $platform_dir/setRC.tcl
source $::env(BLOCK_DIR)/clock.tcl
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# global placement, then chains by location, then the new buffers
# The placer weights nets by timing but keeps none of its own sizing and
# buffering, so that the floorplan check reads the synthesized netlist's
# utilization. At 1.000 ns its repair added 180 um2 (0.7 points); the
# tree stage repairs setup instead.
global_placement -timing_driven -keep_resize_below_overflow 0 -density $place_density
source flow/spare_clock.tcl
source flow/scan_stitch.tcl
global_placement -incremental -timing_driven -keep_resize_below_overflow 0 -density $place_density

# A buffer at every port that switches, which later repairs keep: the port's
# outside then sees one known cell.
set_opt_config -keep_port_buffers 1
buffer_ports -inputs -outputs -buffer_cell $port_buffer

# design rules: slew, capacitance and fanout, the scan enable tree among them
estimate_parasitics -placement
repair_design

source flow/checks.tcl
estimate_parasitics -placement
source flow/timing_report.tcl
source flow/power_sources.tcl

write_db $out_dir/$design_top.odb
write_def $out_dir/$design_top.def
write_verilog $out_dir/$design_top.v
