source $::env(BLOCK_DIR)/setup.tcl

# power at the typical corner, as sign-off's power check takes it
set typical [lmap lib $liberty(slow) { string map {_SS_ _TT_} $lib }]
foreach lib [concat $typical $macro_libs] {
    read_liberty $lib
}
set design $::env(POWER_DESIGN)
switch [file extension $design] {
    .odb {
        read_db $design
    }
    .def {
        read_lef $tech_lef
        foreach lef [concat $cell_lefs $macro_lefs] {
            read_lef $lef
        }
        read_def $design
    }
    default {
        read_lef $tech_lef
        foreach lef [concat $cell_lefs $macro_lefs] {
            read_lef $lef
        }
        read_verilog $design
        link_design [expr {[info exists ::env(POWER_TOP)] ? $::env(POWER_TOP) : $design_top}]
    }
}
read_sdc [expr {[info exists ::env(POWER_SDC)] ? $::env(POWER_SDC) : "constraints/func.sdc"}]
set wires "no wires"
if {[file extension $design] ne ".v"} {
    source $platform_dir/setRC.tcl
    estimate_parasitics -placement
    set wires "wires estimated from placement"
}

# the dump's time unit, from its header
proc time_unit_ns {file} {
    set handle [open $file]
    set header [read $handle 4096]
    close $handle
    if {![regexp {\$timescale\s+(\d+)\s*(s|ms|us|ns|ps|fs)\s+\$end} $header -> count unit]} {
        puts "power: FAIL, no timescale in the header of $file"
        exit 1
    }
    expr {$count * [dict get {s 1e9 ms 1e6 us 1e3 ns 1.0 ps 1e-3 fs 1e-6} $unit]}
}

# standard-cell power of each window: every group but the macros and pads
set failed 0
foreach window {load idle} {
    set file $::env([string toupper $window]_VCD)
    lassign $::env([string toupper $window]_WINDOW) from_ns to_ns
    set unit [time_unit_ns $file]
    read_vcd -scope $::env(SCOPE) -begin_time [expr {round($from_ns / $unit)}] -end_time [expr {round($to_ns / $unit)}] $file

    with_output_to_variable annotation { report_activity_annotation }
    if {![regexp {vcd\s+(\d+)} $annotation -> annotated] || ![regexp {unannotated\s+(\d+)} $annotation -> unannotated]} {
        puts "power: FAIL, the activity annotation report of the $window window was not understood"
        exit 1
    }
    set coverage [expr {double($annotated) / ($annotated + $unannotated)}]

    with_output_to_variable report { report_power -format json -digits 4 }
    foreach group {Sequential Combinational Clock Macro Pad Total} {
        set start [string first "\"$group\":" $report]
        if {$start < 0 || ![regexp -start $start {"total": ([-+.e0-9]+)} $report -> value]} {
            puts "power: FAIL, no $group group in the power report of the $window window"
            exit 1
        }
        set power($window,$group) [expr {1e3 * $value}]
    }
    set cells($window) [expr {$power($window,Total) - $power($window,Macro) - $power($window,Pad)}]
    puts [format "power: %-4s window %.0f to %.0f ns, standard cells %.3f mW (sequential %.3f, combinational %.3f, clock %.3f), macros %.3f mW left out, %.1f%% of pins annotated" \
        $window $from_ns $to_ns $cells($window) $power($window,Sequential) $power($window,Combinational) \
        $power($window,Clock) $power($window,Macro) [expr {100 * $coverage}]]
    if {$coverage < 0.95} {
        puts "power: FAIL, the dump of the $window window gives the activity of fewer than 95% of the pins"
        set failed 1
    }
}

set limit 0.15
if {$cells(load) <= 0.0} {
    puts "power: FAIL, no standard-cell power at full load"
    exit 1
}
set ratio [expr {$cells(idle) / $cells(load)}]
set verdict [expr {$ratio <= $limit && !$failed ? "PASS" : "FAIL"}]
puts [format "power: idle over full-load standard-cell power %.1f%% (typical corner, %s), at most %.0f%%: %s" \
    [expr {100 * $ratio}] $wires [expr {100 * $limit}] $verdict]
exit [expr {$verdict eq "PASS" ? 0 : 1}]
