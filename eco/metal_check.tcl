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

# wiring and antennas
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

# touched paths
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

# registers on a changed clock net see another arrival, so their paths count
set clock_seeds {}
set clock_captures {}
foreach name $changed {
    set net [$block findNet $name]
    if {[$net getSigType] ne "CLOCK"} continue
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} continue
        foreach pin [[$iterm getInst] getITerms] {
            if {[$pin getNet] eq "NULL" || [[$pin getMTerm] getSigType] in {CLOCK POWER GROUND}} continue
            if {[$pin getIoType] eq "OUTPUT"} {
                lappend clock_seeds [sta::db_to_sta_pin $pin]
            } else {
                lappend clock_captures [sta::db_to_sta_pin $pin]
            }
        }
    }
}
if {[llength $clock_seeds]} {
    set touched_endpoints [lsort -unique [concat $touched_endpoints [get_fanout -from $clock_seeds -endpoints_only] $clock_captures]]
    puts "metal_check: [llength $touched_endpoints] endpoints with those of the registers on the changed clock nets"
}
set handle [open $out_dir/touched_endpoints.txt w]
puts $handle [join [lsort [lmap pin $touched_endpoints { get_full_name $pin }]] "\n"]
close $handle

# moved clock pins against the other sinks of their new net
proc arrival_at {pin corner} {
    with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
    if {[regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} { return [list $early $late] }
    return {}
}
if {[info exists ::env(CLOCK_MOVES)] && [file size $::env(CLOCK_MOVES)]} {
    set handle [open $::env(CLOCK_MOVES)]
    set moves [split [string trim [read $handle]] "\n"]
    close $handle
    foreach move $moves {
        lassign [split $move "\t"] inst_name pin_name old_net new_net
        set moved [get_pins $inst_name/$pin_name]
        set slews [lmap iterm [[$block findNet $new_net] getITerms] {
            if {[$iterm getIoType] eq "OUTPUT"} continue
            get_property [sta::db_to_sta_pin $iterm] slew_max
        }]
        puts [format "metal_check: clock net %s, %d sinks: slew %.1f ps at %s/%s, %.1f to %.1f ps at the sinks (worst of both corners)" \
            $new_net [llength $slews] [get_property $moved slew_max] $inst_name $pin_name \
            [tcl::mathfunc::min {*}$slews] [tcl::mathfunc::max {*}$slews]]
        foreach corner $corners {
            set times [arrival_at $moved $corner]
            if {![llength $times]} { error "metal_check: no clock arrival at $inst_name/$pin_name at $corner" }
            set others {}
            foreach iterm [[$block findNet $new_net] getITerms] {
                if {[$iterm getIoType] eq "OUTPUT" || [[$iterm getInst] getName] eq $inst_name} continue
                set other [arrival_at [sta::db_to_sta_pin $iterm] $corner]
                if {[llength $other]} { lappend others $other }
            }
            set lates [lsort -real [lmap pair $others { lindex $pair 1 }]]
            set earlies [lsort -real [lmap pair $others { lindex $pair 0 }]]
            puts [format "metal_check: clock arrival at %s: %s/%s early %.1f late %.1f ps; the %d other sinks of %s early %.1f to %.1f, late %.1f to %.1f ps" \
                $corner $inst_name $pin_name {*}$times [llength $others] $new_net [lindex $earlies 0] [lindex $earlies end] [lindex $lates 0] [lindex $lates end]]

            # paths of the moved register
            set inputs [get_pins -quiet -of_objects [get_cells $inst_name] -filter "direction == input"]
            foreach {label paths} [list \
                    "into $inst_name" [list -to [lsearch -all -inline -not -exact $inputs [get_pins $inst_name/$pin_name]]] \
                    "from $inst_name" [list -from [get_pins $inst_name/$pin_name]]] {
                set line {}
                foreach {check delay} {setup max hold min} {
                    set worst ""
                    set at ""
                    foreach path [find_timing_paths {*}$paths -corner $corner -path_delay $delay -group_path_count 100 -endpoint_path_count 1] {
                        if {$worst eq "" || [get_property $path slack] < $worst} {
                            set worst [get_property $path slack]
                            set at [get_full_name [get_property $path endpoint]]
                        }
                    }
                    lappend line [format "%s %.1f ps at %s" $check $worst $at]
                }
                puts "metal_check: paths $label at $corner: [join $line {, }]"
            }
        }
    }
}
# setup and hold of the touched paths
set hold_target [expr {[info exists ::env(HOLD_TARGET)] ? $::env(HOLD_TARGET) : 0}]
set setup_target [expr {[info exists ::env(SETUP_TARGET)] ? $::env(SETUP_TARGET) : 0}]
set report [open $out_dir/touched_paths.txt w]
set misses {}
set hold_slacks {}
set hold_nets {}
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
            if {$check eq "hold"} {
                dict set hold_slacks [get_full_name $endpoint] $corner $slack
                dict set hold_nets [get_full_name $endpoint] [get_full_name [get_nets -of_objects $endpoint]]
            }
        }
        set line [format "metal_check: touched paths %s %s worst %.1f ps at %s" $corner $check $worst $at]
        puts $line
        puts $report $line
        if {$check eq "setup" && $worst < $setup_target} { lappend misses "$corner setup under $setup_target ps" }
    }
}
close $report

# hold misses with the slack at each corner, for the next repair round
set hold_misses 0
set handle [open $out_dir/hold_misses.tsv w]
dict for {name slacks} $hold_slacks {
    set corner ""
    dict for {each slack} $slacks {
        if {$corner eq "" || $slack < [dict get $slacks $corner]} { set corner $each }
    }
    set slack [dict get $slacks $corner]
    if {$slack >= $hold_target} continue
    incr hold_misses
    set net [dict get $hold_nets $name]
    set pin [string range $name [expr {[string last / $name] + 1}] end]
    set inst [string range $name 0 [expr {[string last / $name] - 1}]]
    set by_corner [join [lmap {each value} $slacks { format %s=%.1f $each $value }] ,]
    puts $handle [join [list $inst $pin $net $corner [format %.1f $slack] $by_corner] "\t"]
    puts [format "metal_check: hold miss at %s, %.1f ps at %s against %s ps (%s), on net %s" \
        $name $slack $corner $hold_target [join [lmap {each value} $slacks { format "%s %.1f" $each $value }] {, }] $net]
}
close $handle
if {$hold_misses} { lappend misses "hold at $hold_misses endpoints under $hold_target ps" }
puts "metal_check: run time [expr {[clock seconds] - $started}] s"
if {$wiring_faults || $router_violations || $antenna_violations || [llength $misses]} {
    error "metal_check: $wiring_faults wiring faults, $router_violations router violations, $antenna_violations antenna violations, timing misses on touched paths: [join $misses {, }]"
}
