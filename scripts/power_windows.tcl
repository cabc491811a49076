source $::env(BLOCK_DIR)/setup.tcl
source flow/recovery_views.tcl

proc input {path} {
    if {![file isfile $path]} {
        puts "power: FAIL, no file $path"
        exit 1
    }
    puts "power: read $path"
    return $path
}

# power at the typical corner, as sign-off's power check takes it
set corner typical
set typical [lmap lib $liberty(slow) { string map {_SS_ _TT_} $lib }]
foreach lib [concat $typical $macro_libs] {
    read_liberty [input $lib]
}
set design [input $::env(POWER_DESIGN)]
switch [file extension $design] {
    .odb {
        read_db $design
    }
    default {
        read_lef [input $tech_lef]
        foreach lef [concat $cell_lefs $macro_lefs] {
            read_lef [input $lef]
        }
        if {[file extension $design] eq ".def"} {
            read_def $design
        } else {
            read_verilog $design
            link_design [expr {[info exists ::env(POWER_TOP)] ? $::env(POWER_TOP) : $design_top}]
        }
    }
}
set sdc [input [expr {[info exists ::env(POWER_SDC)] ? $::env(POWER_SDC) : "constraints/func.sdc"}]]
read_sdc $sdc

# every cell with signal pins has a timing model; fill and taps have none
set block [ord::get_db_block]
set unmodelled {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[dict exists $unmodelled $name] || [llength [get_lib_cells -quiet */$name]]} continue
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
            dict set unmodelled $name 1
            break
        }
    }
}
if {[dict size $unmodelled]} {
    puts "power: FAIL, cells without a timing model at the $corner corner: [dict keys $unmodelled]"
    exit 1
}

# Wires come from the routed layout's extraction where one is given; a
# driver whose net has no load has no wire and is not counted as missing.
set spef [expr {[info exists ::env(POWER_SPEF)] ? $::env(POWER_SPEF) : ""}]
if {$spef ne ""} {
    set_propagated_clock [all_clocks]
    read_spef [input $spef]
    with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
    set missing {}
    foreach line [split $annotation "\n"] {
        set pin [string trim $line]
        if {$pin eq "" || [string match Found* $pin]} continue
        set net [get_nets -quiet -of_objects [get_pins $pin]]
        if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
            lappend missing $pin
        }
    }
    if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
        puts "power: FAIL, the parasitic annotation report was not understood"
        exit 1
    }
    if {[llength $missing]} {
        puts "power: FAIL, [llength $missing] driven nets have no parasitics in $spef, e.g. [lindex $missing 0]"
        exit 1
    }
    set wires "wires from $spef, propagated clocks"
    puts "power: parasitics of every driven net read; $unannotated drivers without a load have none"
} elseif {[file extension $design] ne ".v"} {
    source $platform_dir/setRC.tcl
    estimate_parasitics -placement
    set wires "wires estimated from placement"
} else {
    set wires "no wires"
}
puts "power: netlist $design, $wires, $corner corner"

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

# Clock network: the tool's clock group holds the tree's buffers and
# inverters, the clock gates and the macros' clock cells, with the switching
# power of every clock net (wire and clock-pin load). The flops' internal
# power on clock edges stays in the sequential group, since the tool gives a
# cell's internal power whole; it is reported beside the clock group.
set flops {}
foreach cell [get_cells -quiet -filter "is_sequential == true"] {
    if {![string match ICG* [get_property $cell ref_name]]} { lappend flops $cell }
}

# standard-cell power of each window: every group but the macros and pads
set failed 0
foreach window {load idle} {
    set file [input $::env([string toupper $window]_VCD)]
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

    set flop_internal($window) 0.0
    if {[llength $flops]} {
        with_output_to_variable report { report_power -instances $flops -format json -digits 6 }
        foreach {- value} [regexp -all -inline {"internal": ([-+.e0-9]+)} $report] {
            set flop_internal($window) [expr {$flop_internal($window) + 1e3 * $value}]
        }
    }
}

if {$cells(idle) > 0.0} {
    set clock_share [expr {100 * $power(idle,Clock) / $cells(idle)}]
    set with_flops [expr {100 * ($power(idle,Clock) + $flop_internal(idle)) / $cells(idle)}]
    puts [format "power: clock network in the idle window %.3f mW, %.1f%% of standard-cell power (tree buffers and inverters, clock gates, macro clock cells, clock-net switching with the flops' clock-pin load); with the internal power of the %d flops, %.3f mW more, %.1f%%" \
        $power(idle,Clock) $clock_share [llength $flops] $flop_internal(idle) $with_flops]
}

# The check holds the statement of work's limit of 15% (section "Targets");
# release 2.0's target of 11%, which the derivative takes over under its own
# name (TARGET_NAME), is reported on a line of its own.
set limit 0.15
set target 0.11
set target_name [expr {[info exists ::env(TARGET_NAME)] ? $::env(TARGET_NAME) : "release 2.0"}]
if {$cells(load) <= 0.0} {
    puts "power: FAIL, no standard-cell power at full load"
    exit 1
}
set ratio [expr {$cells(idle) / $cells(load)}]
set verdict [expr {$ratio <= $limit && !$failed ? "PASS" : "FAIL"}]
puts [format "power: %s target: %.1f%% against at most %.0f%% (%s)" $target_name \
    [expr {100 * $ratio}] [expr {100 * $target}] [expr {$ratio <= $target ? "met" : "missed"}]]
puts [format "power: idle over full-load standard-cell power %.1f%% (%s corner, %s), at most %.0f%%: %s" \
    [expr {100 * $ratio}] $corner $wires [expr {100 * $limit}] $verdict]
exit [expr {$verdict eq "PASS" ? 0 : 1}]
