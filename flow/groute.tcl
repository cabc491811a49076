source $::env(BLOCK_DIR)/setup.tcl
set_thread_count $thread_count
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
foreach {layers adjustment} $routing_adjustments {
    set_global_routing_layer_adjustment $layers $adjustment
}

global_route -congestion_report_file $out_dir/congestion.rpt -verbose
estimate_parasitics -global_routing
set block [ord::get_db_block]
set timing_file [open $out_dir/before_repair.txt w]
foreach corner $corners {
    puts $timing_file [format "%s: setup wns %.1f tns %.1f ps, hold wns %.1f tns %.1f ps" $corner \
        [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
        [sta::worst_slack -min -corner $corner] [sta::total_negative_slack -min -corner $corner]]
}
close $timing_file

# repair on the routes' parasitics, then route what moved
repair_design
repair_timing -setup -setup_margin $setup_margin(groute)
set cells_before_hold [lmap inst [$block getInsts] { $inst getName }]
source tools/hold_repair.tcl
repair_timing -hold -hold_margin $hold_margin(groute) {*}$hold_repair_options
detailed_placement
check_placement
global_route -congestion_report_file $out_dir/congestion.rpt -verbose
estimate_parasitics -global_routing

source flow/hold_report.tcl
source flow/checks.tcl
source flow/timing_report.tcl

write_db $out_dir/$design_top.odb
write_def $out_dir/$design_top.def
write_verilog $out_dir/$design_top.v
