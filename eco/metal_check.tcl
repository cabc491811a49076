# The layout of a metal-only change, read from its spliced DEF: wiring,
# router and antenna checks, the database and netlist for the later steps,
# and timing of the block and of the paths through the changed nets on
# extracted wires. A setup, hold or antenna miss fails it; antennas are
# mended by metal bridges in the routing session, and hold by a spare buffer
# in a further round of the stage.
source $::env(BLOCK_DIR)/setup.tcl
source flow/recovery_views.tcl
set_thread_count $thread_count
set out_dir $::env(OUT_DIR)
set started [clock seconds]

set corners {slow fast}
source flow/libraries.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $::env(IN_DEF)
source $platform_dir/setRC.tcl
source $::env(BLOCK_DIR)/clock.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set block [ord::get_db_block]

set handle [open $::env(NETS)]
set changed [split [string trim [read $handle]] "\n"]
close $handle

# wiring, the router's rules and antennas
set wiring_faults [check_wiring]
drt::check_drc -output_file $out_dir/drc.rpt
set handle [open $out_dir/drc.rpt]
set router_violations [regexp -all -line {^violation type} [read $handle]]
close $handle
set antenna_violations [check_antennas -report_file $out_dir/antenna.rpt]
if {![string is integer -strict $antenna_violations]} { error "metal_check: check_antennas gave no count ($antenna_violations)" }
puts "metal_check: $wiring_faults wiring faults, $router_violations router violations, $antenna_violations nets with antenna violations"

write_db $out_dir/$design_top.odb
write_verilog $out_dir/$design_top.v

# the paths through the changed nets: their loads' fanout
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
set seeds {}
foreach name $changed {
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "metal_check: no net $name" }
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "OUTPUT" && [[$iterm getMTerm] getSigType] ni {CLOCK POWER GROUND}} {
            lappend seeds [sta::db_to_sta_pin $iterm]
        }
    }
}
set touched_endpoints [get_fanout -from $seeds -endpoints_only]
puts "metal_check: [llength $touched_endpoints] endpoints on paths through the changed nets"
# Hold below HOLD_TARGET ps on a touched path is a miss: its endpoint pins go
# to hold_misses.tsv, from which eco/hold_spares.py puts a spare buffer in
# front of each for the next round of the stage.
set hold_target [expr {[info exists ::env(HOLD_TARGET)] ? $::env(HOLD_TARGET) : 0}]
set report [open $out_dir/touched_paths.txt w]
set misses {}
set hold_misses {}
foreach corner $corners {
    puts $report [format "%s: block setup wns %.1f ps, hold wns %.1f ps" $corner \
        [sta::worst_slack -max -corner $corner] [sta::worst_slack -min -corner $corner]]
    foreach {check delay} {setup max hold min} {
        set worst ""
        set at ""
        foreach path [find_timing_paths -to $touched_endpoints -corner $corner -path_delay $delay \
                -group_path_count [llength $touched_endpoints] -endpoint_path_count 1] {
            set slack [get_property $path slack]
            set endpoint [get_property $path endpoint]
            if {$worst eq "" || $slack < $worst} {
                set worst $slack
                set at [get_full_name $endpoint]
            }
            if {$check eq "hold" && $slack < $hold_target} {
                set name [get_full_name $endpoint]
                if {![dict exists $hold_misses $name] || $slack < [lindex [dict get $hold_misses $name] 2]} {
                    dict set hold_misses $name [list [get_full_name [get_nets -of_objects $endpoint]] $corner $slack]
                }
            }
        }
        set line [format "metal_check: touched paths %s %s worst %.1f ps at %s" $corner $check $worst $at]
        puts $line
        puts $report $line
        if {$check eq "setup" && $worst < 0} { lappend misses "$corner setup" }
    }
}
close $report
set handle [open $out_dir/hold_misses.tsv w]
dict for {name fields} $hold_misses {
    lassign $fields net corner slack
    set pin [string range $name [expr {[string last / $name] + 1}] end]
    set inst [string range $name 0 [expr {[string last / $name] - 1}]]
    puts $handle [join [list $inst $pin $net $corner [format %.1f $slack]] "\t"]
    puts [format "metal_check: hold miss at %s, %.1f ps at %s against %s ps, on net %s" $name $slack $corner $hold_target $net]
}
close $handle
if {[dict size $hold_misses]} { lappend misses "hold at [dict size $hold_misses] endpoints under $hold_target ps" }
puts "metal_check: run time [expr {[clock seconds] - $started}] s"
if {$wiring_faults || $router_violations || $antenna_violations || [llength $misses]} {
    error "metal_check: $wiring_faults wiring faults, $router_violations router violations, $antenna_violations antenna violations, timing misses on touched paths: [join $misses {, }]"
}
