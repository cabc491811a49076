source $::env(BLOCK_DIR)/setup.tcl

proc fail {reason} {
    puts "power_levels: FAIL, $reason"
    exit 1
}

proc input {path} {
    if {![file isfile $path]} {
        fail "no file $path"
    }
    puts "power_levels: read $path"
    return $path
}

# a sum not yet started reads 0
proc value {name} {
    upvar 1 $name variable
    expr {[info exists variable] ? $variable : 0.0}
}

# The dump's time unit from its header and its last time stamp from its tail,
# read backwards in growing pieces, so that a cut dump fails before the long
# reads.
proc dump_span {file} {
    set handle [open $file]
    set header [read $handle 4096]
    if {![regexp {\$timescale\s+(\d+)\s*(s|ms|us|ns|ps|fs)\s+\$end} $header -> count unit]} {
        fail "no timescale in the header of $file"
    }
    set size [file size $file]
    set stamps {}
    for {set piece 65536} {![llength $stamps]} {set piece [expr {$piece * 4}]} {
        seek $handle [expr {max(0, $size - $piece)}]
        set stamps [regexp -all -inline -line {^#(\d+)\s*$} [read $handle]]
        if {$piece >= $size} break
    }
    close $handle
    if {![llength $stamps]} {
        fail "no time stamp in $file"
    }
    list [expr {$count * [dict get {s 1e9 ms 1e6 us 1e3 ns 1.0 ps 1e-3 fs 1e-6} $unit]}] [lindex $stamps end]
}

set windows {load idle}
foreach window $windows {
    set dump($window) [input $::env([string toupper $window]_VCD)]
    lassign $::env([string toupper $window]_WINDOW) from_ns($window) to_ns($window)
    lassign [dump_span $dump($window)] unit($window) last
    if {$last * $unit($window) < $to_ns($window)} {
        fail [format "the %s dump ends at %.0f ns, before its window ends at %.0f ns" $window [expr {$last * $unit($window)}] $to_ns($window)]
    }
}

# same netlist, constraints, wires and corner as the power check
set corner_name typical
foreach lib [concat [lmap lib $liberty(slow) { string map {_SS_ _TT_} $lib }] $macro_libs] {
    read_liberty [input $lib]
}
read_lef [input $tech_lef]
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef [input $lef]
}
set design [input $::env(POWER_DESIGN)]
read_verilog $design
link_design [expr {[info exists ::env(POWER_TOP)] ? $::env(POWER_TOP) : $design_top}]
read_sdc [input [expr {[info exists ::env(POWER_SDC)] ? $::env(POWER_SDC) : "constraints/func.sdc"}]]
set_propagated_clock [all_clocks]
read_spef [input $::env(POWER_SPEF)]
set corner [sta::cmd_corner]

# Clock trees: from each clock's source port through buffers and inverters.
# A trace stops at a clock gate, whose output starts a trace one gate deeper,
# and at a flop or macro clock pin. Every tree cell gets its clock, its role
# and the gate above it.
proc output_net {cell} {
    get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]
}

array set role {}
array set sink_pin {}
array set clock_of {}
array set gate_above {}
array set gate_depth {}
array set memory_gate {}
foreach clock [all_clocks] {
    set clock_name [get_name $clock]
    set frontier {}
    foreach source [get_property $clock sources] {
        foreach net [get_nets -quiet -of_objects $source] {
            lappend frontier [list $net 0 {} {}]
        }
    }
    set reached 0
    while {[llength $frontier]} {
        set next {}
        foreach item $frontier {
            lassign $item net depth gate driver
            foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
                set cell [get_cells -of_objects $pin]
                set name [get_full_name $cell]
                set clock_of($name) $clock_name
                set gate_above($name) $gate
                set parent($name) $driver
                if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
                    set role($name) [expr {$depth == 0 ? "trunk" : "below"}]
                    lappend next [list [output_net $cell] $depth $gate $name]
                } elseif {[get_property $cell is_clock_gate]} {
                    set role($name) gate
                    set gate_depth($name) [expr {$depth + 1}]
                    lappend next [list [output_net $cell] [expr {$depth + 1}] $name $name]
                } elseif {[get_property $cell is_memory] || [get_property $cell is_macro]} {
                    set role($name) macro
                    lappend sink_pin($name) [get_property $pin lib_pin_name]
                    set gate_depth($name) $depth
                    if {$gate ne ""} { set memory_gate($gate) 1 }
                    incr reached
                } elseif {[get_property $cell is_sequential] && [get_property $pin is_register_clock]} {
                    set role($name) flop
                    set sink_pin($name) [get_property $pin lib_pin_name]
                    set gate_depth($name) $depth
                    incr reached
                } else {
                    fail "the $clock_name tree reaches $name/[get_property $pin lib_pin_name] ([get_property $cell ref_name]), neither a buffer, an inverter, a clock gate nor a flop or macro clock pin"
                }
            }
        }
        set frontier $next
    }
    if {!$reached} {
        fail "the $clock_name port reaches no flop or macro clock pin"
    }
}

# A gate that clocks a macro is a memory group gate; the others are classed
# by name, first match first.
set gate_classes {
    unit    {*u_unit_gate*}
    memory  {}
    port    {*u_port_gate*}
    control {u_seq.* u_apb.* u_cdc.* *u_pending_gate*}
    stage   {*}
}
set class_titles {
    unit    "unit gates"
    memory  "memory group gates and macro copies"
    port    "port-register transfer gates"
    control "sequencer, APB and crossing gates"
    stage   "bank and stage gates"
}
proc gate_class {name} {
    if {[info exists ::memory_gate($name)]} { return memory }
    foreach {class patterns} $::gate_classes {
        foreach pattern $patterns {
            if {[string match $pattern $name]} { return $class }
        }
    }
}

# the unit of a depth-one sink: the first level of its name
proc unit_of {name} {
    if {[string match reset_* $name]} { return "reset copies" }
    set first [lindex [split $name .] 0]
    expr {$first eq $name ? "top level" : $first}
}

# level of each tree cell; flops split their internal power between the
# clock pin level and the logic
array set level {}
array set count {}
foreach name [array names role] {
    set clock $clock_of($name)
    switch $role($name) {
        trunk {
            set level($name) "$clock trunk"
            set macro_fed 1
            foreach pin [get_pins -of_objects [output_net [get_cells $name]] -filter "direction == input"] {
                if {![get_property [get_cells -of_objects $pin] is_memory]} { set macro_fed 0 }
            }
            if {$macro_fed} {
                lappend macro_buffers $name
                set macro_buffer($name) 1
            }
        }
        below { set level($name) "$clock below" }
        gate {
            set level($name) "$clock gate [gate_class $name]"
            incr count($clock,gate,$gate_depth($name))
        }
        flop {
            set level($name) [expr {$gate_depth($name) == 0 ? "$clock depth-one" : "$clock flop"}]
            if {$gate_depth($name) == 0} { lappend depth_one($clock,[unit_of $name]) $name }
        }
        macro { set level($name) macro }
    }
    incr count($level($name))
}
foreach clock [lmap clock [all_clocks] { get_name $clock }] {
    set gate_count 0
    foreach class [dict keys $gate_classes] {
        incr gate_count [expr {int([value "count($clock gate $class)"])}]
    }
    set line [format "power_levels: %s tree: %d trunk buffers, %d gates" $clock \
        [expr {int([value "count($clock trunk)"])}] $gate_count]
    foreach key [lsort [array names count $clock,gate,*]] {
        append line [format ", %d at gate depth %s" $count($key) [lindex [split $key ,] 2]]
    }
    foreach {title key} {"buffers below the gates" below "gated flops" flop "depth-one flops" depth-one} {
        append line [format ", %d %s" [expr {int([value "count($clock $key)"])}] $title]
    }
    puts $line
}
set macro_pins {}
foreach name [lsort [array names role]] {
    if {$role($name) eq "macro"} {
        lappend macro_pins [format "%s (%s, gate depth %d)" $name [join $sink_pin($name) /] $gate_depth($name)]
    }
}
puts "power_levels: macros on the trees: [join $macro_pins {; }]"
if {[info exists macro_buffers]} {
    puts "power_levels: trunk buffers that clock only macros: [join [lsort $macro_buffers] {, }]"
}

# Trunk buffers by their level under the root and by what their subtree
# reaches: only bank and stage gates, or a sink or gate that stays on the
# trunk when unit gates are added.
array set reaches {}
foreach name [array names role] {
    if {$role($name) in {trunk below} || ($role($name) ne "gate" && $gate_depth($name) > 0)
        || ($role($name) eq "gate" && $gate_depth($name) > 1)} continue
    set kind [expr {$role($name) eq "gate" ? [gate_class $name] : $role($name)}]
    for {set up $parent($name)} {$up ne ""} {set up $parent($up)} {
        dict set reaches($up) $kind 1
    }
}
foreach name [array names role] {
    if {$role($name) ne "trunk"} continue
    set buffer_level($name) 0
    for {set up $parent($name)} {$up ne ""} {set up $parent($up)} {
        incr buffer_level($name)
    }
    set stage_only($name) [expr {[dict keys $reaches($name)] eq "stage"}]
}
# share of each trunk net's loads that are bank and stage gates or branches
# to them alone
foreach name [array names role] {
    if {$parent($name) eq "" || $role($parent($name)) ne "trunk"} continue
    set up $parent($name)
    incr loads($up)
    if {($role($name) eq "trunk" && $stage_only($name)) || ($role($name) eq "gate" && [gate_class $name] eq "stage")} {
        incr stage_loads($up)
    }
}

set standard_cells [get_cells -filter "is_memory == false && is_macro == false"]
set macros [get_cells -filter "is_memory == true"]
set flops {}
foreach name [array names role] {
    if {$role($name) eq "flop"} { lappend flops [get_cells $name] }
}
set sequential_count [llength [get_cells -filter "is_sequential == true && is_clock_gate == false"]]
if {$sequential_count != [llength $flops]} {
    puts "power_levels: [expr {$sequential_count - [llength $flops]}] flops are on no traced tree; their power counts as logic"
}

# power of each window, cell by cell
set failed {}
foreach window $windows {
    read_vcd -scope $::env(SCOPE) -begin_time [expr {round($from_ns($window) / $unit($window))}] \
        -end_time [expr {round($to_ns($window) / $unit($window))}] $dump($window)
    with_output_to_variable annotation { report_activity_annotation }
    if {![regexp {vcd\s+(\d+)} $annotation -> annotated] || ![regexp {unannotated\s+(\d+)} $annotation -> unannotated]} {
        fail "the activity annotation report of the $window window was not understood"
    }
    set coverage [expr {100.0 * $annotated / ($annotated + $unannotated)}]
    if {$coverage < 95.0} {
        lappend failed [format "the %s dump gives the activity of %.1f%% of the pins, fewer than 95%%" $window $coverage]
    }

    with_output_to_variable report { report_power -format json -digits 6 }
    foreach group {Clock Macro Pad Total} {
        set start [string first "\"$group\":" $report]
        if {$start < 0 || ![regexp -start $start {"total": ([-+.e0-9]+)} $report -> value]} {
            fail "no $group group in the power report of the $window window"
        }
        set group_power($group) [expr {1e3 * $value}]
    }
    set total($window) [expr {$group_power(Total) - $group_power(Macro) - $group_power(Pad)}]
    set clock_group($window) $group_power(Clock)

    foreach cell $standard_cells {
        set name [get_full_name $cell]
        lassign [sta::instance_power $cell $corner] internal switching leakage
        set key [expr {[info exists level($name)] ? $level($name) : "logic"}]
        set dynamic [expr {1e3 * ($internal + $switching)}]
        # a gate's output net is the first net below it
        if {[string match "* gate *" $key]} {
            set below [expr {1e3 * $switching}]
            set dynamic [expr {1e3 * $internal}]
            set below_key "$window,[lindex $key 0] below"
            set power($below_key) [expr {[value power($below_key)] + $below}]
        }
        if {[info exists role($name)] && $role($name) eq "flop"} {
            set flop_internal($window,$name) [expr {1e3 * $internal}]
            set flop_switching($window,$name) [expr {1e3 * $switching}]
            set dynamic 0.0
        }
        set power($window,$key) [expr {[value power($window,$key)] + $dynamic}]
        if {[regexp {^hold[0-9]+$} $name]} {
            set hold_power($window,dynamic) [expr {[value hold_power($window,dynamic)] + 1e3 * ($internal + $switching)}]
            set hold_power($window,leakage) [expr {[value hold_power($window,leakage)] + 1e3 * $leakage}]
            incr hold_count($window)
        }
        if {[info exists macro_buffer($name)]} {
            set macro_buffer_power($window) [expr {[value macro_buffer_power($window)] + $dynamic}]
        }
        if {[info exists buffer_level($name)]} {
            set level_key "$window,$clock_of($name),$buffer_level($name)"
            set trunk_level($level_key) [expr {[value trunk_level($level_key)] + $dynamic}]
            incr trunk_count($level_key)
            set reach_key "$window,$clock_of($name),$stage_only($name)"
            set trunk_reach($reach_key) [expr {[value trunk_reach($reach_key)] + $dynamic}]
            incr trunk_reach_count($reach_key)
            if {!$stage_only($name) && [info exists stage_loads($name)]} {
                set share [expr {double($stage_loads($name)) / $loads($name)}]
                set stage_share($window,$clock_of($name)) [expr {[value stage_share($window,$clock_of($name))] + 1e3 * $switching * $share}]
            }
        }
        set power($window,leakage) [expr {[value power($window,leakage)] + 1e3 * $leakage}]
        set leakage_of($window,$key) [expr {[value leakage_of($window,$key)] + 1e3 * $leakage}]
        if {[string match "* gate *" $key] || [lindex $key 1] in {trunk below}} {
            set traced_clock($window) [expr {[value traced_clock($window)] + 1e3 * ($internal + $switching + $leakage)}]
        }
    }
    foreach macro $macros {
        set macro_power($window,[get_full_name $macro]) [expr {1e3 * [lindex [sta::instance_power $macro $corner] 3]}]
    }

    # Clock-pin part of each flop: its internal power with every other pin
    # held still at its own duty, so that only the clock pin's own energy
    # tables count. The rest of its internal power and its output net go to
    # the logic.
    set duties {}
    foreach flop $flops {
        set name [get_full_name $flop]
        foreach pin [get_pins -of_objects $flop] {
            if {[get_property $pin lib_pin_name] eq $sink_pin($name)} continue
            dict lappend duties [lindex [get_property $pin activity] 1] $pin
        }
    }
    dict for {duty pins} $duties {
        set_power_activity -pins $pins -activity 0 -duty $duty
    }
    foreach flop $flops {
        set name [get_full_name $flop]
        set clock_part [expr {1e3 * [lindex [sta::instance_power $flop $corner] 0]}]
        set data_part [expr {$flop_internal($window,$name) - $clock_part + $flop_switching($window,$name)}]
        set key $level($name)
        set power($window,$key) [expr {[value power($window,$key)] + $clock_part}]
        set power($window,logic) [expr {[value power($window,logic)] + $data_part}]
        if {$gate_depth($name) == 0} {
            set unit_key "$window,$clock_of($name),[unit_of $name]"
            set unit_power($unit_key) [expr {[value unit_power($unit_key)] + $clock_part}]
        }
    }
}

# levels in the order of the tree, then the logic and the leakage
set rows {}
foreach clock [lmap clock [all_clocks] { get_name $clock }] {
    lappend rows "$clock trunk" "root and trunk (buffers and their nets to the gates and depth-one sinks)"
    foreach {class title} $class_titles {
        lappend rows "$clock gate $class" "gates' own internal power: $title"
    }
    lappend rows "$clock below" "below the gates (gate output nets, buffers and their nets)"
    lappend rows "$clock flop" "flop clock pins below the gates (internal)"
    lappend rows "$clock depth-one" "depth-one flops' clock pins (internal)"
}
lappend rows logic "logic (combinational cells, flops' data and output power)" leakage "leakage of every standard cell"

set out [open $::env(OUT) w]
puts $out "level\tdescription\tcells\tidle_mW\tidle_percent\tload_mW\tload_percent\tidle_leakage_mW"
puts [format "power_levels: %-18s %7s %9s %7s %9s %7s  %s" level cells "idle mW" "idle %" "load mW" "load %" description]
foreach window $windows { set sum($window) 0.0 }
foreach {key title} $rows {
    set cells [expr {[info exists "count($key)"] ? [set "count($key)"] : ""}]
    set line [format "power_levels: %-18s %7s" $key $cells]
    set record "$key\t$title\t$cells"
    foreach window {idle load} {
        set mW [value power($window,$key)]
        set sum($window) [expr {$sum($window) + $mW}]
        append line [format " %9.4f %6.2f%%" $mW [expr {100.0 * $mW / $total($window)}]]
        append record [format "\t%.4f\t%.2f" $mW [expr {100.0 * $mW / $total($window)}]]
    }
    append record [expr {$key eq "leakage" ? "\t-" : [format "\t%.4f" [value leakage_of(idle,$key)]]}]
    puts "$line  $title"
    puts $out $record
}
close $out
puts "power_levels: table written to $::env(OUT)"

foreach clock [lmap clock [all_clocks] { get_name $clock }] {
    set line "power_levels: $clock trunk by buffer level under the port (idle mW, load mW):"
    foreach key [lsort -dictionary [array names trunk_count idle,$clock,*]] {
        set buffer_depth [lindex [split $key ,] 2]
        append line [format " level %d, %d buffers, %.4f, %.4f;" $buffer_depth $trunk_count($key) \
            $trunk_level($key) [value trunk_level(load,$clock,$buffer_depth)]]
    }
    puts [string trimright $line ";"]
    foreach {only title} {1 "reach only bank and stage gates" 0 "reach a depth-one sink or another gate"} {
        puts [format "power_levels: %s trunk buffers that %s: %d, idle %.4f mW, load %.4f mW" $clock $title \
            [expr {int([value trunk_reach_count(idle,$clock,$only)])}] \
            [value trunk_reach(idle,$clock,$only)] [value trunk_reach(load,$clock,$only)]]
    }
    puts [format "power_levels: %s trunk buffers that reach both: output-net switching %.4f mW in idle pro rata to their bank and stage gate and branch loads" \
        $clock [value stage_share(idle,$clock)]]
}

if {[info exists macro_buffers]} {
    puts [format "power_levels: of the trunk, the %d buffers that clock only macros: idle %.4f mW, load %.4f mW" \
        [llength $macro_buffers] [value macro_buffer_power(idle)] [value macro_buffer_power(load)]]
}
# hold cells are named hold<N> by the repair that adds them
if {[info exists hold_count(idle)]} {
    puts [format "power_levels: hold cells: %d, in the logic row idle %.4f mW and load %.4f mW, leakage idle %.4f mW and load %.4f mW" \
        $hold_count(idle) [value hold_power(idle,dynamic)] [value hold_power(load,dynamic)] \
        [value hold_power(idle,leakage)] [value hold_power(load,leakage)]]
}

# depth-one flops by unit, named where a unit has few, and the macros
foreach key [lsort [array names depth_one]] {
    lassign [split $key ,] clock unit_name
    set names [expr {[llength $depth_one($key)] <= 8 ? " ([join [lsort $depth_one($key)] {, }])" : ""}]
    puts [format "power_levels: depth-one %-4s %-16s %3d flops, clock pins idle %.4f mW, load %.4f mW%s" $clock $unit_name \
        [llength $depth_one($key)] [value unit_power(idle,$clock,$unit_name)] [value unit_power(load,$clock,$unit_name)] $names]
}
foreach {macro -} [lsort -stride 2 [array get macro_power idle,*]] {
    set name [lindex [split $macro ,] 1]
    set gate [expr {[info exists gate_above($name)] && $gate_above($name) ne "" ? "behind $gate_above($name)" : "on the trunk"}]
    puts [format "power_levels: macro %-20s idle %.3f mW, load %.3f mW, %s" $name $macro_power(idle,$name) $macro_power(load,$name) $gate]
}
foreach window $windows {
    set macro_sum 0.0
    foreach {- mW} [array get macro_power $window,*] { set macro_sum [expr {$macro_sum + $mW}] }
    puts [format "power_levels: %s window, macros' Liberty power %.3f mW (not in the standard-cell total)" $window $macro_sum]
}

# the levels must add up to the power check's figures
foreach window $windows {
    set gap [expr {100.0 * ($sum($window) - $total($window)) / $total($window)}]
    set clock_gap [expr {100.0 * ($traced_clock($window) - $clock_group($window)) / $clock_group($window)}]
    puts [format "power_levels: %s window %.0f to %.0f ns, levels add up to %.4f mW against the standard-cell total %.4f mW (%+.3f%%); traced trees with leakage %.4f mW against the clock group %.4f mW (%+.3f%%)" \
        $window $from_ns($window) $to_ns($window) $sum($window) $total($window) $gap $traced_clock($window) $clock_group($window) $clock_gap]
    if {abs($gap) > 1.0} {
        lappend failed [format "the levels of the %s window add up to %.4f mW, not the total %.4f mW" $window $sum($window) $total($window)]
    }
    if {abs($clock_gap) > 1.0} {
        lappend failed [format "the traced trees of the %s window give %.4f mW, not the clock group's %.4f mW" $window $traced_clock($window) $clock_group($window)]
    }
}
if {[llength $failed]} {
    fail [join $failed "; "]
}
puts "power_levels: PASS"
