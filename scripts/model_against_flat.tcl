source $::env(BLOCK_DIR)/setup.tcl
source flow/recovery_views.tcl
set_thread_count $thread_count
set view $::env(VIEW)
set corner $::env(CORNER)
set netlist $::env(NETLIST)
set out $::env(OUT)
if {$view ni {flat model} || ![info exists liberty($corner)]} {
    puts "model_against_flat: FAIL, VIEW must be flat or model and CORNER slow or fast"
    exit 1
}

proc read_input {command path} {
    if {![file readable $path]} {
        puts "model_against_flat: FAIL, cannot read $path"
        exit 1
    }
    puts "model_against_flat: read $path"
    $command $path
}

# flat: the routed netlist on its parasitics
# model: the block's Liberty model and abstract under a top with the same ports
read_input read_lef $tech_lef
if {$view eq "flat"} {
    foreach lef [concat $cell_lefs $macro_lefs] {
        read_input read_lef $lef
    }
    foreach lib [concat $liberty($corner) $macro_libs] {
        read_input read_liberty $lib
    }
    read_input read_verilog $netlist
    link_design $design_top
    read_input read_spef $::env(SPEF)
} else {
    read_input read_lef $::env(LEF)
    read_input read_liberty $::env(MODEL)
    # the memories' libraries too, so that the derates that name them match
    # their cells and not every cell
    foreach lib $macro_libs {
        read_input read_liberty $lib
    }

    puts "model_against_flat: read $netlist"
    set handle [open $netlist]
    set declarations {}
    set ports {}
    while {[gets $handle line] >= 0} {
        if {[regexp {^\s*(input|output)\s+(\[[0-9]+:[0-9]+\]\s+)?(\w+)\s*;} $line -> direction range name]} {
            lappend declarations $line
            lappend ports $name
        } elseif {[regexp {^\s*(wire|endmodule)\M} $line]} {
            break
        }
    }
    close $handle
    set top ${design_top}_model
    set wrapper [file rootname $out].v
    set handle [open $wrapper w]
    puts $handle "module $top ([join $ports {, }]);"
    puts $handle [join $declarations "\n"]
    puts $handle "  $design_top block ([join [lmap port $ports { string cat . $port ( $port ) }] {, }]);"
    puts $handle "endmodule"
    close $handle
    read_verilog $wrapper
    link_design $top
}

# the constraints, with every file that they source
set ::clock_tree_built 1
rename ::source ::source_file
proc ::source {args} {
    puts "model_against_flat: read [lindex $args end]"
    uplevel 1 [list ::source_file {*}$args]
}
read_input read_sdc $::env(SDC)
rename ::source {}
rename ::source_file ::source
set_propagated_clock [all_clocks]

proc figure {object name} {
    set value [get_property $object $name]
    if {![string is double -strict $value] || abs($value) > 1e9} {
        return -
    }
    return [format %.2f $value]
}

# Port budgets count from the register nearest the clock's mean arrival. The
# model has no registers, so its budgets count from the clock port; its
# slacks are moved below by that register's clock arrival in the flat layout.
set clocks {clk pclk}
foreach clock $clocks {
    set arrival($clock) {0 0}
    set words [at_mean_arrival $clock]
    set at [lsearch $words -reference_pin]
    if {$at >= 0} {
        set pin [lindex $words $at+1]
        set arrival($clock) [list [figure $pin arrival_max_rise] [figure $pin arrival_min_rise]]
    }
}
if {$view eq "flat" && ($arrival(clk) eq {0 0} || $arrival(pclk) eq {0 0})} {
    puts "model_against_flat: FAIL, no reference register for the port budgets"
    exit 1
}

# the clock of a port's budget; reset ports have a bound and no clock
proc path_clock {paths property} {
    if {![llength $paths]} {
        return -
    }
    set clock [get_property [lindex $paths 0] $property]
    if {$clock eq ""} {
        return -
    }
    return [get_name $clock]
}

# figures of each port
set handle [open $out w]
foreach clock $clocks {
    puts $handle [join [concat reference $clock $arrival($clock)] "\t"]
}
foreach port [lsort [lmap object [all_inputs] { get_full_name $object }]] {
    set object [get_ports $port]
    set clock [path_clock [find_timing_paths -from $object -path_delay max] startpoint_clock]
    puts $handle [join [list port $port in $clock [figure $object slack_max] [figure $object slack_min] - -] "\t"]
}
foreach port [lsort [lmap object [all_outputs] { get_full_name $object }]] {
    set object [get_ports $port]
    set clock [path_clock [find_timing_paths -to $object -path_delay max] endpoint_clock]
    puts $handle [join [list port $port out $clock [figure $object slack_max] [figure $object slack_min] \
        [figure $object arrival_max] [figure $object arrival_min]] "\t"]
}
close $handle
puts "model_against_flat: wrote $out"
if {$view eq "flat"} {
    exit 0
}

proc read_figures {path} {
    set figures {}
    set handle [open $path]
    while {[gets $handle line] >= 0} {
        set fields [split $line "\t"]
        if {[lindex $fields 0] eq "reference"} {
            dict set figures reference [lindex $fields 1] [lrange $fields 2 3]
        } else {
            dict set figures port [lindex $fields 1] [lrange $fields 2 end]
        }
    }
    close $handle
    return $figures
}
set flat_path $::env(FLAT)
if {![file readable $flat_path]} {
    puts "model_against_flat: FAIL, cannot read $flat_path"
    exit 1
}
puts "model_against_flat: read $flat_path"
set flat [read_figures $flat_path]
set model [read_figures $out]

# The model's slacks against the flat layout's reference register: input
# setup and output hold lose its late clock arrival, output setup and input
# hold gain its early one.
proc moved {direction check clock slack reference} {
    if {$slack eq "-" || $clock eq "-"} {
        return $slack
    }
    lassign [dict get $reference $clock] late early
    if {"$direction,$check" in {in,setup out,hold}} {
        return [format %.2f [expr {$slack - $late}]]
    }
    return [format %.2f [expr {$slack + $early}]]
}

proc worse {side value worst} {
    if {$value eq "-"} {
        return $worst
    }
    if {$worst eq "-" || ($side eq "min" && $value < $worst) || ($side eq "max" && $value > $worst)} {
        return $value
    }
    return $worst
}

# Optimistic: more slack, a shorter longest or a longer shortest
# clock-to-output than the flat layout; allowed up to 5 ps or 2% of the flat
# figure, whichever is larger.
proc optimism {name flat_value model_value} {
    set sign [expr {$name eq "clock_to_output_max" ? -1 : 1}]
    return [format %.2f [expr {$sign * ($model_value - $flat_value)}]]
}

proc allowance {flat_value} {
    return [format %.2f [expr {max(5.0, 0.02 * abs($flat_value))}]]
}

# Interfaces of the interface specification, section Ports. Each figure is the
# worst over the interface's ports: setup and hold slack, and the longest and
# shortest clock-to-output delay of its outputs. Each port is compared too.
set interfaces {
    vertex {vtx_*}
    triangle {tri_*}
    result {res_*}
    apb {apb_*}
    scan {scan_in* scan_out*}
}
set figure_names {setup_slack hold_slack clock_to_output_max clock_to_output_min}
set reference [dict get $flat reference]
set failed {}
set table {}
dict for {interface patterns} $interfaces {
    foreach name $figure_names {
        set worst($name,flat) -
        set worst($name,model) -
        set worst($name,port) -
        set worst($name,port_optimism) -
        set worst($name,port_failed) 0
    }
    dict for {port flat_fields} [dict get $flat port] {
        set matched 0
        foreach pattern $patterns {
            if {[string match $pattern $port]} { set matched 1 }
        }
        if {!$matched} continue
        if {![dict exists $model port $port]} {
            puts "model_against_flat: FAIL, the model has no port $port"
            exit 1
        }
        lassign $flat_fields direction clock setup hold latest earliest
        lassign [dict get $model port $port] - - model_setup model_hold model_latest model_earliest
        set values [list \
            setup_slack $setup [moved $direction setup $clock $model_setup $reference] min \
            hold_slack $hold [moved $direction hold $clock $model_hold $reference] min \
            clock_to_output_max $latest $model_latest max \
            clock_to_output_min $earliest $model_earliest min]
        foreach {name flat_value model_value side} $values {
            set worst($name,flat) [worse $side $flat_value $worst($name,flat)]
            set worst($name,model) [worse $side $model_value $worst($name,model)]
            if {$flat_value eq "-" && $model_value eq "-"} continue
            if {$flat_value eq "-" || $model_value eq "-"} {
                lappend failed "$port $name timed in one view only"
                set worst($name,port_failed) 1
                continue
            }
            set port_optimism [optimism $name $flat_value $model_value]
            if {$port_optimism > [allowance $flat_value]} {
                set worst($name,port_failed) 1
            }
            if {$worst($name,port) eq "-" || $port_optimism > $worst($name,port_optimism)} {
                set worst($name,port) $port
                set worst($name,port_optimism) $port_optimism
            }
        }
    }
    foreach name $figure_names {
        lappend table [list $interface $name $worst($name,flat) $worst($name,model) \
            $worst($name,port) $worst($name,port_optimism) $worst($name,port_failed)]
    }
}

set handle [open [file rootname $out]_comparison.tsv w]
puts $handle [join {corner interface figure flat_ps model_ps optimism_ps allowed_ps worst_port port_optimism_ps verdict} "\t"]
set format "model_against_flat: %-5s %-9s %-20s %9s %9s %9s %8s  %-15s %9s  %s"
puts [format $format corner interface figure flat model optimism allowed "worst port" optimism verdict]
foreach row $table {
    lassign $row interface name flat_value model_value port port_optimism port_failed
    set verdict [expr {$port_failed ? "FAIL" : "PASS"}]
    if {$flat_value eq "-" && $model_value eq "-"} {
        set interface_optimism -
        set allowed -
        set verdict untimed
    } elseif {$flat_value eq "-" || $model_value eq "-"} {
        set interface_optimism -
        set allowed -
        set verdict FAIL
    } else {
        set interface_optimism [optimism $name $flat_value $model_value]
        set allowed [allowance $flat_value]
        if {$interface_optimism > $allowed} {
            set verdict FAIL
        }
    }
    if {$verdict eq "FAIL"} {
        lappend failed "$interface $name optimistic by $interface_optimism ps, at $port by $port_optimism ps"
    }
    puts $handle [join [list $corner $interface $name $flat_value $model_value $interface_optimism $allowed \
        $port $port_optimism $verdict] "\t"]
    puts [format $format $corner $interface $name $flat_value $model_value $interface_optimism $allowed \
        $port $port_optimism $verdict]
}
close $handle

if {[llength $failed]} {
    puts "model_against_flat: $corner FAIL, [join [lsort -unique $failed] {; }]"
    exit 1
}
puts "model_against_flat: $corner PASS"
