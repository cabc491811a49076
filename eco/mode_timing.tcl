# Setup and hold of one mode at each corner on extracted wires, as sign-off
# judges the modes: scan logic off in func, chains shifting in shift.
source $::env(BLOCK_DIR)/setup.tcl
source flow/recovery_views.tcl
set_thread_count $thread_count

set corners {slow fast}
source flow/libraries.tcl
read_db $::env(IN_DB)
source $platform_dir/setRC.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules

set report [open $::env(OUT) w]
foreach corner $corners {
    set line [format "%s\t%s\t%.1f\t%.1f\t%.1f\t%.1f" $::env(MODE) $corner \
        [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
        [sta::worst_slack -min -corner $corner] [sta::total_negative_slack -min -corner $corner]]
    puts $report $line
    puts "mode_timing: $line"
}
close $report
