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

# touched endpoints
if {[info exists ::env(ENDPOINTS)]} {
    set handle [open $::env(ENDPOINTS)]
    set names [split [string trim [read $handle]] "\n"]
    close $handle
    set endpoints [concat [get_pins -quiet [lsearch -all -inline $names */*]] [get_ports -quiet [lsearch -all -inline -not $names */*]]]
    if {[llength $endpoints] != [llength $names]} {
        error "mode_timing: [llength $names] endpoints listed, [llength $endpoints] found"
    }
    set report [open $::env(TOUCHED_OUT) w]
    foreach corner $corners {
        set worst {}
        foreach {check delay} {setup max hold min} {
            set slack ""
            set at ""
            foreach path [find_timing_paths -to $endpoints -corner $corner -path_delay $delay \
                    -group_path_count [llength $endpoints] -endpoint_path_count 1] {
                if {$slack eq "" || [get_property $path slack] < $slack} {
                    set slack [get_property $path slack]
                    set at [get_full_name [get_property $path endpoint]]
                }
            }
            lappend worst [expr {$slack eq "" ? "none" : [format %.1f $slack]}] [expr {$at eq "" ? "-" : $at}]
        }
        set line [join [list $::env(MODE) $corner {*}$worst] "\t"]
        puts $report $line
        puts "mode_timing: touched $line"
    }
    close $report
}
