source $::env(BLOCK_DIR)/setup.tcl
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
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set block [ord::get_db_block]

extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
set timing_file [open $out_dir/before_eco.txt w]
foreach corner $corners {
    puts $timing_file [format "%s: setup wns %.1f tns %.1f ps, hold wns %.1f tns %.1f ps" $corner \
        [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
        [sta::worst_slack -min -corner $corner] [sta::total_negative_slack -min -corner $corner]]
}
close $timing_file

set cells_before_hold [lmap inst [$block getInsts] { $inst getName }]
source $::env(BLOCK_DIR)/eco.tcl

drt::check_drc -output_file $out_dir/drc.rpt
set handle [open $out_dir/drc.rpt]
set router_violations [regexp -all -line {^violation type} [read $handle]]
close $handle
puts "eco: $router_violations router violations"
set antenna_violations [check_antennas -report_file $out_dir/antenna.rpt]
puts "eco: $antenna_violations antenna violations"
set wiring_faults [check_wiring]
puts "eco: $wiring_faults wiring faults"
check_placement
source flow/checks.tcl

# extraction drops the router's patches, so the layout is written first
write_db $out_dir/$design_top.odb
write_def $out_dir/$design_top.def
write_verilog $out_dir/$design_top.v

extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
source flow/hold_report.tcl
source flow/timing_report.tcl
