source $::env(BLOCK_DIR)/setup.tcl
source flow/recovery_views.tcl
set_thread_count $route_thread_count
set out_dir $::env(OUT_DIR)

set corners {slow fast}
source flow/libraries.tcl
read_db $::env(IN_DB)
source $platform_dir/setRC.tcl
source $::env(BLOCK_DIR)/clock.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# fill every gap in the rows
filler_placement $fill_cells
global_connect
check_placement

drt::check_drc -output_file $out_dir/drc.rpt
set handle [open $out_dir/drc.rpt]
set router_violations [regexp -all -line {^violation type} [read $handle]]
close $handle
puts "final: $router_violations router violations"
set wiring_faults [check_wiring]
puts "final: $wiring_faults wiring faults"
foreach net {VDD VSS} {
    check_power_grid -net $net
}
source flow/checks.tcl

# extraction drops the router's patches, so the layout is written first
write_db $out_dir/$design_top.odb
write_def $out_dir/$design_top.def
write_verilog $out_dir/$design_top.v

extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
set clock_report $out_dir/clock_tree.txt
file delete $clock_report
set clock_report_title "routed"
source flow/clock_report.tcl
set cells_before_hold [lmap inst [$block getInsts] { $inst getName }]
source flow/hold_report.tcl
source flow/timing_report.tcl
