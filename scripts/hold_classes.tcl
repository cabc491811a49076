source $::env(BLOCK_DIR)/setup.tcl
source flow/recovery_views.tcl
set design $::env(IN_DB)
set report_file $::env(OUT)

# Hold is repaired at FF, so the fast corner alone is timed here.
foreach lib [concat $liberty(fast) $macro_libs] {
    read_liberty $lib
    puts "hold_classes: read $lib"
}
read_db $design
puts "hold_classes: read $design"
set block [ord::get_db_block]

# hold repair names its cells hold<N> at every stage
set hold_cells {}
set standard_cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [string match TAPCELL* [$master getName]]} continue
    incr standard_cells
    if {[regexp {^hold[0-9]+$} [$inst getName]]} {
        lappend hold_cells $inst
    }
}
if {![llength $hold_cells]} {
    puts "hold_classes: FAIL, no hold cell (hold<N>) in $design"
    exit 1
}

# constraints and wires as in the last stage of the flow
source $platform_dir/setRC.tcl
source $::env(BLOCK_DIR)/clock.tcl
set ::clock_tree_built 1
read_sdc constraints/flow.sdc
puts "hold_classes: read constraints/flow.sdc"
set_propagated_clock [all_clocks]
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
puts "hold_classes: read $platform_dir/rcx_patterns.rules"

# stage that added each cell: the first of the earlier stages' DEF files,
# given in flow order, that holds it
set stages {}
set stage_of {}
foreach def [expr {[info exists ::env(STAGE_DEFS)] ? $::env(STAGE_DEFS) : ""}] {
    set stage [file tail [file dirname $def]]
    lappend stages $stage
    set handle [open $def]
    foreach {- name} [regexp -all -inline -line {^\s*- (hold[0-9]+) } [read $handle]] {
        if {![dict exists $stage_of $name]} {
            dict set stage_of $name $stage
        }
    }
    close $handle
    puts "hold_classes: read $def"
}
set last_stage [expr {[llength $stages] ? "after [lindex $stages end]" : "all stages"}]
lappend stages $last_stage

# registers, clock gates and macros end the forward walk
set stops {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {![dict exists $stops $name]} {
        set cell [lindex [get_lib_cells -quiet */$name] 0]
        dict set stops $name [expr {[$master isBlock] || ($cell ne "" && [get_property $cell is_sequential])}]
    }
}

proc output_nets {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend nets [$iterm getNet]
        }
    }
    return $nets
}

# Endpoints in the forward cone of a cell, through buffers and logic, each
# with its class: a scan input (SI), a macro input, an output port, or any
# other register or clock-gate input (D, SE, ENA).
proc endpoints_after {inst} {
    global stops
    set found {}
    set seen {}
    set frontier [output_nets $inst]
    while {[llength $frontier]} {
        set net [lindex $frontier end]
        set frontier [lrange $frontier 0 end-1]
        if {[dict exists $seen $net]} continue
        dict set seen $net 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                dict set found [$bterm getName] port
            }
        }
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} continue
            set sink [$iterm getInst]
            set master [$sink getMaster]
            if {![dict get $stops [$master getName]]} {
                lappend frontier {*}[output_nets $sink]
                continue
            }
            set pin [[$iterm getMTerm] getName]
            if {[$master isBlock]} {
                set class macro
            } elseif {$pin eq "SI"} {
                set class scan
            } else {
                set class register
            }
            dict set found "[$sink getName]/$pin" $class
        }
    }
    return $found
}

proc pin_of {inst direction} {
    foreach iterm [$inst getITerms] {
        if {[$iterm is${direction}Signal]} {
            return [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
        }
    }
}

proc cell_delay {inst} {
    set input [pin_of $inst Input]
    set output [pin_of $inst Output]
    expr {([get_property $output arrival_min_rise] - [get_property $input arrival_min_rise] \
        + [get_property $output arrival_min_fall] - [get_property $input arrival_min_fall]) / 2}
}

proc clock_pin {pin} {
    foreach candidate [get_pins -of_objects [get_property $pin instance] -filter "direction == input"] {
        if {[sta::is_clock $candidate]} {
            return $candidate
        }
    }
    return ""
}

proc is_port {pin} {
    expr {[llength [get_ports -quiet [get_full_name $pin]]] > 0}
}

proc add {name key value} {
    upvar $name sums
    dict set sums $key [expr {[dict exists $sums $key] ? [dict get $sums $key] + $value : $value}]
}

# Class of a cell: a port path when its worst hold path starts at an input
# port or its cone reaches an output port, else the class of most of its
# endpoints (ties go to the first in the order scan, macro, register).
set class_order {scan macro port register}
array set class_name {
    scan "scan input (SI)"
    macro "macro input"
    port "port path"
    register "other register (D, SE, ENA)"
}
set mixed 0
set dangling {}
set served_paths {}
set totals {}
foreach inst $hold_cells {
    set name [$inst getName]
    set endpoints [endpoints_after $inst]
    if {![dict size $endpoints]} {
        lappend dangling $name
        continue
    }
    set tally {}
    foreach class [dict values $endpoints] {
        dict incr tally $class
    }
    if {[dict size $tally] > 1} {
        incr mixed
    }
    set path [find_timing_paths -through [pin_of $inst Output] -path_delay min]
    if {[dict exists $tally port] || ($path ne "" && [is_port [get_property $path startpoint]])} {
        set class port
    } else {
        set class ""
        set most 0
        foreach candidate $class_order {
            if {[dict exists $tally $candidate] && [dict get $tally $candidate] > $most} {
                set class $candidate
                set most [dict get $tally $candidate]
            }
        }
    }
    set stage [expr {[dict exists $stage_of $name] ? [dict get $stage_of $name] : $last_stage}]
    add totals $class,cells 1
    add totals $class,$stage 1
    add totals $class,added [cell_delay $inst]
    if {$path ne ""} {
        lappend slacks($class) [get_property $path slack]
        dict set served_paths $class [get_full_name [get_property $path endpoint]] $path
    }
}
if {[llength $dangling]} {
    puts "hold_classes: FAIL, [llength $dangling] hold cells reach no endpoint: [lrange $dangling 0 9]"
    exit 1
}

proc median {values} {
    set values [lsort -real $values]
    lindex $values [expr {[llength $values] / 2}]
}

set report [open $report_file w]
proc line {text} {
    global report
    puts $report $text
    puts "hold_classes: $text"
}

# cells, share, delay added and stage by class
set total [llength $hold_cells]
line [format "%d hold cells of %d standard cells (%.1f%%) in %s; FF corner, extracted wires, hold WNS %.1f ps" \
    $total $standard_cells [expr {100.0 * $total / $standard_cells}] $design [sta::worst_slack -min]]
set header [format "%-28s %6s %6s %9s %9s %10s %10s" class cells share added_ps per_cell endpoints median_slack]
foreach stage $stages {
    append header [format " %12s" $stage]
}
line $header
foreach class [concat $class_order total] {
    if {$class eq "total"} {
        set count $total
        set delay 0.0
        set endpoints 0
        foreach other $class_order {
            set delay [expr {$delay + ([dict exists $totals $other,added] ? [dict get $totals $other,added] : 0.0)}]
            set endpoints [expr {$endpoints + ([dict exists $served_paths $other] ? [dict size [dict get $served_paths $other]] : 0)}]
        }
        set middle ""
        set label total
    } else {
        set count [expr {[dict exists $totals $class,cells] ? [dict get $totals $class,cells] : 0}]
        set delay [expr {$count ? [dict get $totals $class,added] : 0.0}]
        set endpoints [expr {[dict exists $served_paths $class] ? [dict size [dict get $served_paths $class]] : 0}]
        set middle [expr {[info exists slacks($class)] ? [format %.1f [median $slacks($class)]] : "-"}]
        set label $class_name($class)
    }
    set text [format "%-28s %6d %5.1f%% %9.0f %9.1f %10d %10s" $label $count [expr {100.0 * $count / $total}] \
        $delay [expr {$count ? $delay / $count : 0.0}] $endpoints $middle]
    foreach stage $stages {
        set added 0
        foreach other [expr {$class eq "total" ? $class_order : $class}] {
            if {[dict exists $totals $other,$stage]} {
                incr added [dict get $totals $other,$stage]
            }
        }
        append text [format " %12d" $added]
    }
    line $text
}
line "$mixed cells serve endpoints of more than one class and count in the class of most of them"

# Why each class needs its cells: the worst hold path of each endpoint
# served, split into the clock skew (capture late minus launch early, or
# minus the input's arrival for a port), the hold requirement at the pin
# (library hold and uncertainty less the reconvergence credit) and the data
# delay of the path without its hold cells. Without them the path lacks
# skew + requirement - data; a path that lacks nothing would meet hold on
# these wires without its cells.
line "worst hold path of each endpoint served, means by class and by the clock leaves of launch and capture:"
line [format "%-28s %-11s %9s %10s %7s %11s %7s %9s %8s" class leaves endpoints hold_cells skew_ps requirement_ps \
    data_ps lacked_ps lacking]
foreach class $class_order {
    if {![dict exists $served_paths $class]} continue
    set sums {}
    dict for {endpoint path} [dict get $served_paths $class] {
        set start [get_property $path startpoint]
        set capture [get_property $path endpoint_clock_pin]
        set points [get_property $path points]
        if {[is_port $start]} {
            set group "from port"
            set launch_time [get_property [lindex $points 0] arrival]
        } else {
            set launch [clock_pin $start]
            set launch_net [[sta::sta_to_db_pin $launch] getNet]
            set capture_net [[sta::sta_to_db_pin $capture] getNet]
            set group [expr {$launch_net eq $capture_net ? "same leaf" : "other leaf"}]
            set launch_time [get_property $launch arrival_min_rise]
        }
        set skew [expr {[get_property $capture arrival_max_rise] - $launch_time}]
        set hold_delay 0.0
        set hold_count 0
        set previous ""
        foreach point $points {
            set pin [get_property $point pin]
            if {$previous ne "" && [regexp {^hold[0-9]+/} [get_full_name $pin]] && [get_property $pin direction] eq "output"} {
                set hold_delay [expr {$hold_delay + [get_property $point arrival] - [get_property $previous arrival]}]
                incr hold_count
            }
            set previous $point
        }
        set last [lindex $points end]
        set lacked [expr {$hold_delay - [get_property $path slack]}]
        add sums $group,endpoints 1
        add sums $group,hold_cells $hold_count
        add sums $group,skew $skew
        add sums $group,requirement [expr {[get_property $last required] - $launch_time - $skew}]
        add sums $group,data [expr {[get_property $last arrival] - $hold_delay - $launch_time}]
        add sums $group,lacked $lacked
        add sums $group,lacking [expr {$lacked > 0}]
    }
    foreach group {"same leaf" "other leaf" "from port"} {
        if {![dict exists $sums $group,endpoints]} continue
        set count [dict get $sums $group,endpoints]
        line [format "%-28s %-11s %9d %10d %7.1f %11.1f %7.1f %9.1f %8d" $class_name($class) $group $count \
            [dict get $sums $group,hold_cells] [expr {[dict get $sums $group,skew] / $count}] \
            [expr {[dict get $sums $group,requirement] / $count}] [expr {[dict get $sums $group,data] / $count}] \
            [expr {[dict get $sums $group,lacked] / $count}] [dict get $sums $group,lacking]]
    }
}
close $report
puts "hold_classes: wrote $report_file"
puts "hold_classes: PASS"
