source $::env(BLOCK_DIR)/setup.tcl
source flow/recovery_views.tcl
set_thread_count $thread_count
set out_dir $::env(OUT_DIR)
set started [clock seconds]

set corners {slow fast}
source flow/libraries.tcl
read_db $::env(IN_DB)
source $platform_dir/setRC.tcl
source $::env(BLOCK_DIR)/clock.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set db [ord::get_db]
set block [ord::get_db_block]
set metal_only [expr {[info exists ::env(ECO_MODE)] && $::env(ECO_MODE) eq "metal_only"}]

# scan pins of the flops, as ASAP7's scan flops name them
set scan_clock_pin CLK
set scan_enable_pin SE
set scan_input_pin SI
set scan_output_pin QN

# start cells: place, orientation, master and status
array set start_cells {}
foreach inst [$block getInsts] {
    set start_cells([$inst getName]) [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName] [$inst getPlacementStatus]]
}
set start_wires {}
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} { lappend start_wires [$net getName] }
}
puts "eco: read $::env(IN_DB), [array size start_cells] cells, [llength $start_wires] routed nets"

# timing of the start on extracted wires; metal-only mode times the layout
# in its last session
proc corner_timing {file corners} {
    foreach corner $corners {
        puts $file [format "%s: setup wns %.1f tns %.1f ps, hold wns %.1f tns %.1f ps" $corner \
            [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
            [sta::worst_slack -min -corner $corner] [sta::total_negative_slack -min -corner $corner]]
    }
}
if {!$metal_only} {
    extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
    set timing_file [open $out_dir/before_eco.txt w]
    corner_timing $timing_file $corners
    close $timing_file
    foreach corner $corners {
        set start_setup($corner) [sta::worst_slack -max -corner $corner]
    }
}

# the patch, one edit a line
set handle [open $::env(PATCH_TABLE)]
set patch [lmap line [split [string trimright [read $handle] "\n"] "\n"] { split $line "\t" }]
close $handle

# The database keeps a bus bit's brackets escaped in its names, as in
# u_seq.errors\[3\]; a patch may name them either way.
proc find_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL" && ![string match {*\\\[*} $name]} {
        set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $name]]
    }
    if {$inst eq "NULL"} { error "eco: no instance $name" }
    return $inst
}
proc find_net {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL" && ![string match {*\\\[*} $name]} {
        set net [[ord::get_db_block] findNet [string map {[ \\[ ] \\]} $name]]
    }
    if {$net eq "NULL"} { error "eco: no net $name" }
    return $net
}

# Every net that gains or loses a pin is noted, since its wires are routed
# again; nets of the patch start without wires. The pins of a net are noted
# before its first edit, and each pin that leaves a net with it.
set changed_nets {}
set new_nets {}
set nets_losing_pins {}
set start_pins {}
set lost_pins {}
proc net_pins {net} {
    set pins [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]
    concat $pins [lmap bterm [$net getBTerms] { list PIN [$bterm getName] }]
}
proc note_net {net} {
    global changed_nets new_nets start_pins
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getName] ni $new_nets} {
        dict set changed_nets [$net getName] 1
        if {![dict exists $start_pins [$net getName]]} { dict set start_pins [$net getName] [net_pins $net] }
    }
}
# A net that loses a pin: in all-layer mode it keeps no wire of its old
# route, since a wire to the pin that left would stay behind as a stub; in
# metal-only mode the branch to the pin is cut away later.
proc note_lost_pin {net {iterm ""}} {
    global nets_losing_pins lost_pins
    note_net $net
    if {$net eq "NULL"} return
    dict set nets_losing_pins [$net getName] 1
    if {$iterm ne ""} { lappend lost_pins [list [$net getName] [[$iterm getInst] getName] [[$iterm getMTerm] getName]] }
}
# new cells come from the restricted list only
proc create_cell {name master_name} {
    global dont_use
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} { error "eco: no master $master_name" }
    if {$master_name in $dont_use} { error "eco: $master_name of $name is off the restricted list" }
    set inst [odb::dbInst_create [ord::get_db_block] $master $name]
    if {$inst eq "NULL"} { error "eco: instance $name exists" }
    return $inst
}
proc connect_pin {inst pin net_name} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "eco: [[$inst getMaster] getName] has no pin $pin" }
    set net [find_net $net_name]
    note_lost_pin [$iterm getNet] $iterm
    if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
    note_net $net
    $iterm connect $net
}

# Metal-only mode: every new cell is a spare of the groups that the flow
# placed (spare_<group>_<kind>_<n>), taken as it stands. A spare is free while
# its outputs drive no net and every input but a clock is on its group's tie
# net. Each new cell takes the free spare of its function nearest to the
# centroid of the pins that its nets reach, within ECO_SPARE_DISTANCE um.
proc master_function {master_name} {
    if {[regexp {^(.+?)x(p?[0-9]+)_} $master_name -> function]} { return $function }
    return $master_name
}
proc spare_free {inst} {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} continue
        if {[$mterm getIoType] eq "OUTPUT"} {
            if {$net ne "NULL"} { return 0 }
        } elseif {[$mterm getSigType] ne "CLOCK" && ($net eq "NULL" || ![string match spare_*_tie_low [$net getName]])} {
            return 0
        }
    }
    return 1
}
set spares {}
set spares_taken {}
set spare_distance [expr {[info exists ::env(ECO_SPARE_DISTANCE)] ? $::env(ECO_SPARE_DISTANCE) : 40}]
if {$metal_only} {
    set spare_count 0
    foreach inst [$block getInsts] {
        if {![string match spare_* [$inst getName]]} continue
        incr spare_count
        if {[spare_free $inst]} { dict lappend spares [master_function [[$inst getMaster] getName]] $inst }
    }
    if {$spare_count == 0} { error "eco: metal-only mode, but the database holds no spare cell" }
    puts "eco: metal-only mode, $spare_count spare cells, free by function: [join [lmap function [lsort [dict keys $spares]] { format %s:%d $function [llength [dict get $spares $function]] }] {, }]; distance limit $spare_distance um"
}
# centroid of the placed pins on the nets of a cell's pins, as x y count;
# clock nets and nets of over 16 pins are left out
proc net_centroid {net_names} {
    set x 0.0
    set y 0.0
    set count 0
    foreach name $net_names {
        set net [find_net $name]
        if {[$net getSigType] in {POWER GROUND CLOCK} || [llength [$net getITerms]] > 16} continue
        foreach iterm [$net getITerms] {
            set box [$iterm getBBox]
            set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
            set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
            incr count
        }
        foreach bterm [$net getBTerms] {
            set box [$bterm getBBox]
            set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
            set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
            incr count
        }
    }
    if {$count == 0} { return {} }
    return [list [expr {$x / $count}] [expr {$y / $count}] $count]
}
# The flow sets dont_touch on every spare gate and tie net; a spare that a
# change takes and the tie nets that it leaves lose it while the patch is laid,
# and get it back afterwards.
set released {}
proc release_spare {inst} {
    global released
    if {[$inst isDoNotTouch]} {
        $inst setDoNotTouch 0
        dict set released inst [$inst getName] 1
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net isDoNotTouch]} {
            $net setDoNotTouch 0
            dict set released net [$net getName] 1
        }
    }
}
proc restore_dont_touch {} {
    global released
    set block [ord::get_db_block]
    foreach kind {inst net} {
        if {![dict exists $released $kind]} continue
        foreach name [dict keys [dict get $released $kind]] {
            set object [expr {$kind eq "inst" ? [$block findInst $name] : [$block findNet $name]}]
            if {$object ne "NULL"} { $object setDoNotTouch 1 }
        }
    }
}

# the nearest free spare of a function, optionally on a given clock net
proc take_spare {name master_name x y {clock_net ""}} {
    global spares spares_taken spare_distance scan_clock_pin
    set function [master_function $master_name]
    if {![dict exists $spares $function]} {
        error "eco: no spare group holds the function $function ($name, $master_name)"
    }
    set units [[ord::get_db_block] getDbUnitsPerMicron]
    set best {}
    foreach inst [dict get $spares $function] {
        if {[dict exists $spares_taken [$inst getName]]} continue
        if {$clock_net ne "" && [[$inst findITerm $scan_clock_pin] getNet] ne $clock_net} continue
        set box [$inst getBBox]
        set distance [expr {(abs(([$box xMin] + [$box xMax]) / 2.0 - $x) + abs(([$box yMin] + [$box yMax]) / 2.0 - $y)) / $units}]
        if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $inst] }
    }
    set where [format "%.2f %.2f" [expr {$x / $units}] [expr {$y / $units}]]
    set clocked [expr {$clock_net eq "" ? "" : " on clock net [$clock_net getName]"}]
    if {$best eq ""} { error "eco: no free spare of the function $function$clocked for $name ($master_name) at $where" }
    lassign $best distance inst
    if {$distance > $spare_distance} {
        error [format "eco: no free spare of the function %s%s within %s um of %s (%s) at %s; the nearest, %s, is %.2f um away" \
            $function $clocked $spare_distance $name $master_name $where [$inst getName] $distance]
    }
    dict set spares_taken [$inst getName] $name
    release_spare $inst
    puts [format "eco: %s (%s) takes %s (%s), %.2f um from the centroid at %s" $name $master_name [$inst getName] \
        [[$inst getMaster] getName] $distance $where]
    return $inst
}

# incremental global routing takes note of every edit from here on; in
# metal-only mode the changed nets are routed in a session of their own
if {!$metal_only} {
    global_route -start_incremental
}

set removed_cells {}
set added_cells {}
set touched_pins {}
set spare_adds {}
set spare_flops {}
foreach edit $patch {
    set fields [lassign $edit kind]
    if {$metal_only && $kind in {add flop}} {
        # taken once every net of the patch exists
        if {$kind eq "add"} { lappend spare_adds $fields } else { lappend spare_flops $fields }
        continue
    }
    switch $kind {
        remove {
            if {$metal_only} { error "eco: metal-only mode removes no cell, and the patch removes [lindex $fields 0]" }
            set inst [find_inst [lindex $fields 0]]
            foreach iterm [$inst getITerms] { note_lost_pin [$iterm getNet] }
            lappend removed_cells [$inst getName]
            odb::dbInst_destroy $inst
        }
        net {
            set name [lindex $fields 0]
            if {[$block findNet $name] ne "NULL"} { error "eco: net $name exists" }
            odb::dbNet_create $block $name
            lappend new_nets $name
        }
        add {
            set pins [lassign $fields name master_name]
            set inst [create_cell $name $master_name]
            foreach {pin net_name} $pins { connect_pin $inst $pin $net_name }
            lappend added_cells $name
        }
        reconnect {
            lassign $fields name pin net_name
            connect_pin [find_inst $name] $pin $net_name
            lappend touched_pins [list $name $pin]
        }
        flop {
            set pins [lassign $fields name master_name beside_name]
            set inst [create_cell $name $master_name]
            foreach {pin net_name} $pins { connect_pin $inst $pin $net_name }
            lappend added_cells $name

            # The new flop takes the clock and scan enable of the register
            # beside it, and follows that register in its chain.
            set beside [find_inst $beside_name]
            set clock_net [[$beside findITerm $scan_clock_pin] getNet]
            set enable_net [[$beside findITerm $scan_enable_pin] getNet]
            set chain_net [[$beside findITerm $scan_output_pin] getNet]
            set own_chain_net [[$inst findITerm $scan_output_pin] getNet]
            if {$chain_net eq "NULL" || $own_chain_net eq "NULL"} { error "eco: $beside_name or $name has no scan output net" }
            set next {}
            foreach iterm [$chain_net getITerms] {
                if {[[$iterm getMTerm] getName] eq $scan_input_pin && [$iterm getInst] ne $inst} { lappend next $iterm }
            }
            if {[llength $next] != 1} {
                error "eco: [llength $next] scan inputs follow $beside_name on [$chain_net getName]"
            }
            set next_inst [[lindex $next 0] getInst]
            connect_pin $inst $scan_clock_pin [$clock_net getName]
            connect_pin $inst $scan_enable_pin [$enable_net getName]
            connect_pin $inst $scan_input_pin [$chain_net getName]
            connect_pin $next_inst $scan_input_pin [$own_chain_net getName]
            lappend touched_pins [list [$next_inst getName] $scan_input_pin]
            puts "eco: stitched $name after $beside_name (SI on [$chain_net getName]), before [$next_inst getName] (SI moved to [$own_chain_net getName]); clock [$clock_net getName], scan enable [$enable_net getName]"
        }
        endpoint {
            puts "eco: patch endpoint [lindex $fields 0] ([lindex $fields 1])"
        }
        default {
            error "eco: unknown edit $kind"
        }
    }
}

set spare_of {}
# A new register takes a free spare flop, whose clock pin leaves the unit
# net that the flow hung it on and joins, by wiring alone, the clock net of
# the registers beside it: of their clock nets, the one that clocks the most
# shared cut points. That net must reach the clock port through buffers and
# inverters only, since the registers beside it are clocked while every unit
# gate is closed, and so must the new one. The free spare flop nearest to the
# net's wiring is taken.
proc shape_distance {x y box} {
    expr {max([$box xMin] - $x, 0, $x - [$box xMax]) + max([$box yMin] - $y, 0, $y - [$box yMax])}
}
proc pin_centre {iterm} {
    set box [$iterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
proc net_distance {x y net} {
    set best ""
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set shape [odb::dbShape]
        set walk [odb::dbWireShapeItr]
        $walk begin $wire
        while {[$walk next $shape]} {
            set distance [shape_distance $x $y $shape]
            if {$best eq "" || $distance < $best} { set best $distance }
        }
    }
    foreach iterm [$net getITerms] {
        set distance [shape_distance $x $y [$iterm getBBox]]
        if {$best eq "" || $distance < $best} { set best $distance }
    }
    return $best
}
proc ungated_path {net} {
    set path [list [$net getName]]
    while {1} {
        if {[llength [$net getBTerms]]} { return [concat $path [lmap bterm [$net getBTerms] { $bterm getName }]] }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] eq "OUTPUT"} { set driver $iterm }
        }
        if {$driver eq ""} { error "eco: clock net [$net getName] has no driver" }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {![regexp {^(BUF|INV|CKINV|CKBUF)} $master]} {
            error "eco: clock net [lindex $path 0] passes [$inst getName] ($master) on its way from the clock port"
        }
        set net [[$inst findITerm A] getNet]
        lappend path [$inst getName] [$net getName]
    }
}
# the scan-out port that a flop's chain ends at, through flops, buffers and
# inverters
proc chain_port {inst} {
    global scan_input_pin scan_output_pin
    set net [[$inst findITerm $scan_output_pin] getNet]
    for {set step 0} {$step < 20000} {incr step} {
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} { return [$bterm getName] }
        }
        set next ""
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getName] eq $scan_input_pin} { set next [[$iterm getInst] findITerm $scan_output_pin] }
        }
        if {$next eq ""} {
            foreach iterm [$net getITerms] {
                set load [$iterm getInst]
                if {[$iterm getIoType] eq "INPUT" && [regexp {^(BUF|INV)} [[$load getMaster] getName]] && [[$iterm getMTerm] getName] eq "A"} {
                    set next [$load findITerm Y]
                }
            }
        }
        if {$next eq "" || [$next getNet] eq "NULL"} { return "" }
        set net [$next getNet]
    }
    return ""
}
set clock_moves {}
foreach fields $spare_flops {
    set pins [lassign $fields name master_name beside_list]
    set beside {}
    foreach entry [split $beside_list ,] {
        lassign [split $entry =] register shared
        set inst [$block findInst $register]
        if {$inst eq "NULL"} { set inst [$block findInst [string map {[ \\[ ] \\]} $register]] }
        if {$inst ne "NULL"} { dict set beside [$inst getName] $shared }
    }
    if {![dict size $beside]} { error "eco: no register beside $name is in the layout" }

    # the clock net that clocks the most shared cut points
    set weights {}
    dict for {register shared} $beside {
        set clock_net [[[$block findInst $register] findITerm $scan_clock_pin] getNet]
        if {$clock_net ne "NULL"} { dict incr weights [$clock_net getName] $shared }
    }
    set trunk_name [lindex [lsort -stride 2 -index 1 -integer -decreasing $weights] 0]
    set trunk [find_net $trunk_name]
    set sinks {}
    dict for {register shared} $beside {
        if {[[[$block findInst $register] findITerm $scan_clock_pin] getNet] eq $trunk} { lappend sinks $register }
    }
    set path [lreverse [ungated_path $trunk]]
    puts "eco: $name goes on clock net $trunk_name with [llength $sinks] registers beside it ([join $sinks {, }]); from the clock port [lindex $path 0]: [join [lrange $path 2 end] { > }], no clock gate"

    # the free spare flop nearest to that net
    set function [master_function $master_name]
    if {![dict exists $spares $function]} { error "eco: no spare group holds the function $function ($name, $master_name)" }
    set units [$block getDbUnitsPerMicron]
    set best {}
    foreach inst [dict get $spares $function] {
        if {[dict exists $spares_taken [$inst getName]]} continue
        set distance [expr {[net_distance {*}[pin_centre [$inst findITerm $scan_clock_pin]] $trunk] / double($units)}]
        if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $inst] }
    }
    if {$best eq ""} { error "eco: no free spare of the function $function for $name ($master_name)" }
    lassign $best distance inst
    if {$distance > $spare_distance} {
        error [format "eco: no free spare of the function %s within %s um of clock net %s for %s (%s); the nearest, %s, is %.2f um away" \
            $function $spare_distance $trunk_name $name $master_name [$inst getName] $distance]
    }
    dict set spares_taken [$inst getName] $name
    release_spare $inst
    set box [$inst getBBox]
    puts [format "eco: %s (%s) takes %s (%s) at %.3f %.3f, its clock pin %.2f um from the wiring of %s" $name $master_name \
        [$inst getName] [[$inst getMaster] getName] [expr {[$box xMin] / double($units)}] [expr {[$box yMin] / double($units)}] $distance $trunk_name]
    foreach {pin net_name} $pins { connect_pin $inst $pin $net_name }
    dict set spare_of $name [$inst getName]
    lappend added_cells [$inst getName]

    # the clock pin moves from its unit net to the trunk net
    set unit_net [[$inst findITerm $scan_clock_pin] getNet]
    connect_pin $inst $scan_clock_pin $trunk_name
    lappend clock_moves [list [$inst getName] $scan_clock_pin [$unit_net getName] $trunk_name]
    puts "eco: [$inst getName]/$scan_clock_pin moves from [$unit_net getName] to $trunk_name"

    # Scan: a hop between two registers beside it on the trunk net, in the
    # chain of the register that shares the most, where the least wire is
    # added. The spare flop takes the hop's driver on its scan input and
    # drives the hop's receiver from its output. The scan flush bench counts
    # the inversions of each chain as the netlist traces them, so the extra
    # inversion of the spare flop needs no inverter.
    set first [lindex [dict keys $beside] 0]
    set first_port [chain_port [$block findInst $first]]
    if {$first_port eq ""} { error "eco: the chain of $first reaches no scan output" }
    lassign [pin_centre [$inst findITerm $scan_input_pin]] in_x in_y
    lassign [pin_centre [$inst findITerm $scan_output_pin]] out_x out_y
    set best {}
    foreach driver $sinks {
        set driver_inst [$block findInst $driver]
        set hop_net [[$driver_inst findITerm $scan_output_pin] getNet]
        foreach iterm [$hop_net getITerms] {
            set receiver [[$iterm getInst] getName]
            if {[[$iterm getMTerm] getName] ne $scan_input_pin || $receiver ni $sinks || $receiver eq [$inst getName]} continue
            if {[chain_port [$iterm getInst]] ne $first_port} continue
            lassign [pin_centre [$driver_inst findITerm $scan_output_pin]] from_x from_y
            lassign [pin_centre $iterm] to_x to_y
            set added [expr {(abs($from_x - $in_x) + abs($from_y - $in_y) + abs($out_x - $to_x) + abs($out_y - $to_y) \
                - abs($from_x - $to_x) - abs($from_y - $to_y)) / double($units)}]
            if {$best eq "" || $added < [lindex $best 0]} { set best [list $added $driver_inst [$iterm getInst] $hop_net] }
        }
    }
    if {$best eq ""} { error "eco: no scan hop between two registers beside $name on $trunk_name in the chain of $first ($first_port)" }
    lassign $best added driver_inst receiver_inst hop_net
    set enable_nets [lsort -unique [lmap flop [list $driver_inst $receiver_inst] { [[$flop findITerm $scan_enable_pin] getNet] getName }]]
    set enable_name [lindex $enable_nets 0]
    if {[llength $enable_nets] > 1} {
        lassign [pin_centre [$inst findITerm $scan_enable_pin]] enable_x enable_y
        set enable_name [lindex [lsort -real -index 1 [lmap net_name $enable_nets { list $net_name [net_distance $enable_x $enable_y [find_net $net_name]] }]] 0 0]
    }
    connect_pin $inst $scan_enable_pin $enable_name
    connect_pin $inst $scan_input_pin [$hop_net getName]
    connect_pin $receiver_inst $scan_input_pin [[[$inst findITerm $scan_output_pin] getNet] getName]
    lappend touched_pins [list [$receiver_inst getName] $scan_input_pin]
    puts [format "eco: scan: %s stitched into the chain of %s between %s and %s (SI of %s moved from %s to %s), scan enable %s, %.2f um of hop added" \
        [$inst getName] $first_port [$driver_inst getName] [$receiver_inst getName] [$receiver_inst getName] [$hop_net getName] \
        [[[$inst findITerm $scan_output_pin] getNet] getName] $enable_name $added]
}
# Spares for the new cells, after the new registers, so that the cells that
# feed a register count its pins: the cell that reaches the most placed pins
# first, so that each cell counts the spares taken before it.
while {[llength $spare_adds]} {
    set best {}
    foreach fields $spare_adds {
        set pins [lassign $fields name master_name]
        set centroid [net_centroid [dict values $pins]]
        if {$centroid ne "" && ($best eq "" || [lindex $centroid 2] > [lindex $best 3])} {
            set best [list $fields {*}$centroid]
        }
    }
    if {$best eq ""} { error "eco: no placed pin reaches [join [lmap fields $spare_adds { lindex $fields 0 }] {, }]" }
    lassign $best fields x y
    set pins [lassign $fields name master_name]
    set inst [take_spare $name $master_name $x $y]
    foreach {pin net_name} $pins { connect_pin $inst $pin $net_name }
    dict set spare_of $name [$inst getName]
    lappend added_cells [$inst getName]
    set spare_adds [lsearch -all -inline -not -exact $spare_adds $fields]
}

# Two cells of one function trade their spares where that shortens their
# nets (half the perimeter of each net's pins, over the nets of both), since
# a cell taken early did not see the cells taken after it. The spares in use
# stay the same.
proc spare_nets_length {insts} {
    set nets {}
    foreach inst $insts {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND CLOCK} && [llength [$net getITerms]] <= 16} { dict set nets $net 1 }
        }
    }
    set total 0
    foreach net [dict keys $nets] {
        set xs {}
        set ys {}
        foreach iterm [$net getITerms] {
            lassign [pin_centre $iterm] x y
            lappend xs $x
            lappend ys $y
        }
        foreach bterm [$net getBTerms] {
            set box [$bterm getBBox]
            lappend xs [$box xMin]
            lappend ys [$box yMin]
        }
        set total [expr {$total + [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    }
    return $total
}
# distance of a spare from the centroid of the other pins on its nets, in um
proc spare_distance_now {inst} {
    set x 0.0
    set y 0.0
    set count 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [llength [$net getITerms]] > 16} continue
        foreach other [$net getITerms] {
            if {[$other getInst] eq $inst} continue
            lassign [pin_centre $other] other_x other_y
            set x [expr {$x + $other_x}]
            set y [expr {$y + $other_y}]
            incr count
        }
    }
    if {$count == 0} { return 0.0 }
    set box [$inst getBBox]
    expr {(abs(([$box xMin] + [$box xMax]) / 2.0 - $x / $count) + abs(([$box yMin] + [$box yMax]) / 2.0 - $y / $count)) \
        / [[ord::get_db_block] getDbUnitsPerMicron]}
}
proc trade_spares {first second} {
    foreach inst [list $first $second] {
        set connections($inst) {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
            dict set connections($inst) [[$iterm getMTerm] getName] [$iterm getNet]
            $iterm disconnect
        }
    }
    foreach {inst other} [list $first $second $second $first] {
        dict for {pin net} $connections($other) { [$inst findITerm $pin] connect $net }
    }
}
set spare_flop_names {}
foreach fields $spare_flops { dict set spare_flop_names [lindex $fields 0] 1 }
set traded 1
while {$traded} {
    set traded 0
    set names [dict keys $spare_of]
    foreach first $names {
        foreach second $names {
            set first_inst [find_inst [dict get $spare_of $first]]
            set second_inst [find_inst [dict get $spare_of $second]]
            if {$first >= $second || [[$first_inst getMaster] getName] ne [[$second_inst getMaster] getName]} continue
            if {[dict exists $spare_flop_names $first]} continue
            set before [spare_nets_length [list $first_inst $second_inst]]
            trade_spares $first_inst $second_inst
            set after [spare_nets_length [list $first_inst $second_inst]]
            set within [expr {[spare_distance_now $first_inst] <= $spare_distance && [spare_distance_now $second_inst] <= $spare_distance}]
            if {$after < $before && $within} {
                dict set spare_of $first [$second_inst getName]
                dict set spare_of $second [$first_inst getName]
                puts [format "eco: %s and %s trade spares: %s takes %s, %s takes %s, %.2f um less wire" $first $second \
                    $first [$second_inst getName] $second [$first_inst getName] [expr {($before - $after) / double([$block getDbUnitsPerMicron])}]]
                set traded 1
            } else {
                trade_spares $first_inst $second_inst
            }
        }
    }
}

dict for {name spare} $spare_of {
    if {[dict exists $spare_flop_names $name]} continue
    set inst [find_inst $spare]
    set box [$inst getBBox]
    set units [$block getDbUnitsPerMicron]
    puts [format "eco: %s is %s (%s) at %.3f %.3f, %.2f um from the centroid of the other pins on its nets" $name $spare \
        [[$inst getMaster] getName] [expr {[$box xMin] / double($units)}] [expr {[$box yMin] / double($units)}] [spare_distance_now $inst]]
}
foreach inst [lmap name [dict values $spare_of] { find_inst $name }] {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [string match spare_*_tie_low [$net getName]]} {
            error "eco: [$inst getName] keeps pin [[$iterm getMTerm] getName] on its tie net [$net getName]"
        }
    }
}

# every net of the edit has one driver and a load; a net left empty goes.
# In metal-only mode a net left with its driver alone goes too, and the
# driver's output stays open, as a spare's does: no cell may be removed.
set dead_nets {}
foreach name [concat [dict keys $changed_nets] $new_nets] {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set drivers 0
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} { incr drivers } else { incr loads }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { incr drivers } else { incr loads }
    }
    if {$drivers == 0 && $loads == 0} {
        puts "eco: net $name left without pins and removed"
        odb::dbNet_destroy $net
        dict unset changed_nets $name
    } elseif {$metal_only && $drivers == 1 && $loads == 0 && [llength [$net getBTerms]] == 0} {
        set driver [lindex [$net getITerms] 0]
        puts "eco: net $name left with its driver [[$driver getInst] getName]/[[$driver getMTerm] getName] alone; the output stays open and the net is removed"
        lappend dead_nets $name
        $driver disconnect
        odb::dbNet_destroy $net
        dict unset changed_nets $name
    } elseif {$drivers != 1 || $loads == 0} {
        error "eco: net $name has $drivers drivers and $loads loads after the patch"
    }
}
global_connect

# Metal-only mode ends here with the patched layout: the changed nets are
# routed in a session of their own (eco/metal_route.tcl), whose wiring of
# these nets alone is spliced into this DEF. New nets have no wires. With
# ECO_KEEP_GAINED a net that only gains pins keeps its wires and gets
# branches to the new pins. With ECO_PRUNE_LOST a net that loses pins keeps
# its wires too, and the branches that served only the lost pins are cut
# away (eco/def_splice.py prune, from the pins written here); else it is
# routed again from scratch.
if {$metal_only} {
    set keep_gained [expr {[info exists ::env(ECO_KEEP_GAINED)] && $::env(ECO_KEEP_GAINED) eq "1"}]
    set prune_lost [expr {[info exists ::env(ECO_PRUNE_LOST)] && $::env(ECO_PRUNE_LOST) eq "1"}]
    set rerouted {}
    set kept {}
    set pruned {}
    foreach name [lsort [concat [dict keys $changed_nets] $new_nets]] {
        set net [$block findNet $name]
        if {$net eq "NULL"} continue
        lappend rerouted $name
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        set losing [dict exists $nets_losing_pins $name]
        if {$name ni $new_nets && (($keep_gained && !$losing) || ($prune_lost && $losing))} {
            lappend kept $name
            if {$losing} { lappend pruned $name }
        } else {
            odb::dbWire_destroy $wire
        }
    }

    # pins of the nets to prune, lost, kept or gained, with a row for each
    # routing layer of the pin and the pin's box
    proc pin_rows {net kind inst_name pin_name} {
        set block [ord::get_db_block]
        set layers {}
        if {$inst_name eq "PIN"} {
            set bterm [$block findBTerm $pin_name]
            set box [$bterm getBBox]
            foreach bpin [$bterm getBPins] {
                foreach shape [$bpin getBoxes] { dict set layers [[$shape getTechLayer] getName] 1 }
            }
        } else {
            set iterm [[find_inst $inst_name] findITerm $pin_name]
            set box [$iterm getBBox]
            foreach mpin [[$iterm getMTerm] getMPins] {
                foreach shape [$mpin getGeometry] { dict set layers [[$shape getTechLayer] getName] 1 }
            }
        }
        set rows {}
        foreach layer [dict keys $layers] {
            if {[[[[ord::get_db] getTech] findLayer $layer] getType] ne "ROUTING"} continue
            lappend rows [join [list $net $kind $inst_name $pin_name $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]] "\t"]
        }
        join $rows "\n"
    }
    set handle [open $out_dir/pins.tsv w]
    foreach name $pruned {
        set before [dict get $start_pins $name]
        set now [net_pins [find_net $name]]
        foreach pin $now {
            puts $handle [pin_rows $name [expr {$pin in $before ? "kept" : "gained"}] {*}$pin]
        }
        foreach entry $lost_pins {
            lassign $entry net_name inst_name pin_name
            if {$net_name eq $name && [list $inst_name $pin_name] ni $now} { puts $handle [pin_rows $name lost $inst_name $pin_name] }
        }
    }
    close $handle
    set handle [open $out_dir/clock_moves.tsv w]
    foreach move $clock_moves { puts $handle [join $move "\t"] }
    close $handle
    set handle [open $out_dir/changed_nets.txt w]
    puts $handle [join $rerouted "\n"]
    close $handle
    set handle [open $out_dir/kept_nets.txt w]
    puts $handle [join $kept "\n"]
    close $handle
    set handle [open $out_dir/dead_nets.txt w]
    puts $handle [join $dead_nets "\n"]
    close $handle
    set handle [open $out_dir/spares_used.tsv w]
    dict for {name spare} $spare_of {
        set inst [find_inst $spare]
        set box [$inst getBBox]
        puts $handle [join [list $name $spare [[$inst getMaster] getName] \
            {*}[lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { format %.3f [expr {double($value) / [$block getDbUnitsPerMicron]}] }]] "\t"]
    }
    close $handle
    # no cell added, removed, moved or resized
    set changed_cells {}
    set present 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        incr present
        if {![info exists start_cells($name)]} {
            lappend changed_cells $name
        } elseif {[list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]] ne [lrange $start_cells($name) 0 3]} {
            lappend changed_cells $name
        }
    }
    if {[llength $changed_cells] || $present != [array size start_cells]} {
        error "eco: metal-only mode changed cells ($present of [array size start_cells] present): [lrange $changed_cells 0 4]"
    }
    restore_dont_touch
    write_def $out_dir/patched.def
    puts "eco: spares used [dict size $spare_of] ([join [dict values $spare_of] {, }])"
    puts "eco: dead nets removed [llength $dead_nets] ([join $dead_nets {, }])"
    puts "eco: nets to route [llength $rerouted] ([join $rerouted {, }]), of which [llength $kept] keep their wires ([join $kept {, }]) and [llength $pruned] lose branches to the pins that left ([join $pruned {, }])"
    puts "eco: run time [expr {[clock seconds] - $started}] s"
    exit 0
}

# Free sites for the new cells: each cell takes the place nearest to the
# centroid of the pins that its nets reach, among runs of filler cells in the
# rows, and only the fillers under it go. Clock nets and nets of over 16 pins
# (scan enable, resets) spread over a leaf or the block, so they do not count.
set fillers {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_SPACER"} continue
    set box [$inst getBBox]
    dict lappend fillers [$box yMin] [list [$box xMin] [$box xMax] $inst]
}
set rows {}
foreach row [$block getRows] {
    dict lappend rows [[$row getBBox] yMin] $row
}
proc pin_centroid {inst placed} {
    set x 0.0
    set y 0.0
    set count 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
        set others [$net getITerms]
        if {[llength $others] > 16} continue
        foreach other $others {
            set other_inst [$other getInst]
            if {$other_inst eq $inst || ![dict exists $placed [$other_inst getName]]} continue
            set box [$other getBBox]
            set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
            set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
            incr count
        }
        foreach bterm [$net getBTerms] {
            set box [$bterm getBBox]
            set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
            set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
            incr count
        }
    }
    if {$count == 0} { return {} }
    return [list [expr {$x / $count}] [expr {$y / $count}] $count]
}
proc place_on_fillers {inst x y} {
    global fillers rows
    set master [$inst getMaster]
    set width [$master getWidth]
    set height [$master getHeight]
    set best {}
    foreach radius {5000 10000 20000 40000} {
        foreach row_y [lsort -integer [dict keys $fillers]] {
            set dy [expr {abs($row_y + $height / 2.0 - $y)}]
            if {$dy > $radius} continue
            set run_start ""
            set run_end ""
            foreach piece [concat [lsort -integer -index 0 [dict get $fillers $row_y]] {{"" "" ""}}] {
                lassign $piece xmin xmax
                if {$xmin ne "" && $run_start ne "" && $xmin == $run_end} {
                    set run_end $xmax
                    continue
                }
                # a run of fillers from run_start to run_end
                if {$run_start ne "" && $run_end - $run_start >= $width} {
                    foreach row [dict get $rows $row_y] {
                        set box [$row getBBox]
                        if {$run_start < [$box xMin] || $run_end > [$box xMax]} continue
                        set site [[$row getSite] getWidth]
                        set origin [$box xMin]
                        set left [expr {$origin + round(($x - $width / 2.0 - $origin) / $site) * $site}]
                        set left [expr {max($run_start, min($run_end - $width, $left))}]
                        set cost [expr {abs($left + $width / 2.0 - $x) + $dy}]
                        if {$best eq "" || $cost < [lindex $best 0]} {
                            set best [list $cost $left $row_y [$row getOrient]]
                        }
                    }
                }
                set run_start $xmin
                set run_end $xmax
            }
        }
        if {$best ne "" && [lindex $best 0] <= $radius} break
    }
    if {$best eq ""} { error "eco: no free sites for [$inst getName] near $x $y" }
    lassign $best cost left row_y orient
    set kept {}
    foreach piece [dict get $fillers $row_y] {
        lassign $piece xmin xmax filler
        if {$xmin < $left + $width && $xmax > $left} {
            odb::dbInst_destroy $filler
        } else {
            lappend kept $piece
        }
    }
    dict set fillers $row_y $kept
    $inst setOrient $orient
    $inst setLocation $left $row_y
    $inst setPlacementStatus PLACED
    return [expr {$cost / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# One cell at a time, the one that reaches the most placed pins first, so
# that each cell counts the new cells placed before it.
set placed {}
set chosen {}
foreach name [array names start_cells] { dict set placed $name 1 }
foreach name $removed_cells { dict unset placed $name }
set unplaced $added_cells
while {[llength $unplaced]} {
    set best {}
    foreach name $unplaced {
        set centroid [pin_centroid [find_inst $name] $placed]
        if {$centroid ne "" && ($best eq "" || [lindex $centroid 2] > [lindex $best 3])} {
            set best [list $name {*}$centroid]
        }
    }
    if {$best eq ""} { error "eco: no placed pin reaches $unplaced" }
    lassign $best name x y count
    set inst [find_inst $name]
    set distance [place_on_fillers $inst $x $y]
    dict set placed $name 1
    dict set chosen $name [list {*}[$inst getLocation] [$inst getOrient]]
    set unplaced [lsearch -all -inline -not -exact $unplaced $name]
    puts [format "eco: placed %s (%s) at %.3f %.3f %s, %.2f um from the centroid of %d pins" $name \
        [[$inst getMaster] getName] {*}[lmap value [$inst getLocation] { expr {double($value) / [$block getDbUnitsPerMicron]} }] \
        [$inst getOrient] $distance $count]
}

# Legalize with every start cell locked, so that only the new cells may move;
# each start cell then takes its own status again.
proc lock_start_cells {} {
    global start_cells
    foreach inst [[ord::get_db_block] getInsts] {
        if {[info exists start_cells([$inst getName])]} { $inst setPlacementStatus LOCKED }
    }
}
proc restore_start_cells {} {
    global start_cells
    foreach inst [[ord::get_db_block] getInsts] {
        if {[info exists start_cells([$inst getName])]} { $inst setPlacementStatus [lindex $start_cells([$inst getName]) 4] }
    }
}
lock_start_cells
detailed_placement
restore_start_cells

# no start cell may move
proc moved_start_cells {} {
    global start_cells
    set moved {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {![info exists start_cells($name)]} continue
        lassign $start_cells($name) x y orient
        if {[list {*}[$inst getLocation] [$inst getOrient]] ne [list $x $y $orient]} { lappend moved $name }
    }
    return $moved
}
set moved [moved_start_cells]
if {[llength $moved]} { error "eco: [llength $moved] start cells moved, e.g. [lrange $moved 0 4]" }
foreach name $added_cells {
    set inst [find_inst $name]
    if {[list {*}[$inst getLocation] [$inst getOrient]] ne [dict get $chosen $name]} {
        puts "eco: legalization moved $name to [$inst getLocation] [$inst getOrient]"
    }
}

# Wires of every net that lost a pin are routed again from scratch, since a
# wire to the pin that left would stay as a stub. A net that only gained pins
# keeps its wires when ECO_KEEP_GAINED is 1, and the router adds branches to
# the new pins. The router keeps every other wire, though it may shift one to
# make way. With ECO_NET_LAYERS (such as M2-M3) the signal nets routed here
# keep to that layer range, apart from the ways into pins, and the router may
# route a kept wire outside the range again; clock nets keep the clock layers.
# New wires on M4 and above put line ends and vias next to the start's wires,
# where the DRC deck marks parallel runs under 44 nm (M4.S.5, M5.S.5) and the
# router's V5 (V5.M6.AUX.2); M2 and M3 wires of the ECO made no such marker.
set keep_gained [expr {[info exists ::env(ECO_KEEP_GAINED)] && $::env(ECO_KEEP_GAINED) eq "1"}]
set net_layers [expr {[info exists ::env(ECO_NET_LAYERS)] ? $::env(ECO_NET_LAYERS) : ""}]
set kept_nets {}
# Nets of a repair round are routed from scratch: a buffer takes loads off a
# net without a note here, so may_keep is 0 for them.
proc route_again {nets {may_keep 1}} {
    global out_dir thread_count route_thread_count keep_gained net_layers nets_losing_pins new_nets kept_nets
    set kept {}
    set ranged {}
    foreach name $nets {
        set net [find_net $name]
        if {$net_layers ne "" && [$net getSigType] ne "CLOCK"} { lappend ranged $name }
        if {$may_keep && $keep_gained && ![dict exists $nets_losing_pins $name] && $name ni $new_nets} {
            lappend kept $name
            continue
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    puts "eco: nets that keep their wires and gain branches: [llength $kept] ([join $kept {, }])"
    set kept_nets [lsort -unique [concat $kept_nets $kept]]
    if {[llength $ranged]} {
        set ranged_nets [get_nets $ranged]
        if {[llength $ranged_nets] != [llength $ranged]} {
            error "eco: [llength $ranged] nets to hold to $net_layers, [llength $ranged_nets] found"
        }
        set_net_routing -layers $net_layers $ranged_nets
        puts "eco: nets held to layers $net_layers: [llength $ranged]"
    }
    global_route -end_incremental
    set_thread_count $route_thread_count
    detailed_route -output_drc $out_dir/route_drc.rpt
    set_thread_count $thread_count
}
set rerouted {}
foreach name [lsort [concat [dict keys $changed_nets] $new_nets]] {
    if {[$block findNet $name] ne "NULL"} { lappend rerouted $name }
}
puts "eco: nets routed again: [llength $rerouted] ([join $rerouted {, }])"
route_again $rerouted

# Touched paths run through the new cells, the reconnected pins and the scan
# input that moved: their endpoints are those pins' fanout, clock pins aside.
foreach name $added_cells {
    foreach iterm [[find_inst $name] getITerms] {
        lappend touched_pins [list $name [[$iterm getMTerm] getName]]
    }
}
set seeds {}
foreach entry $touched_pins {
    lassign $entry name pin
    set iterm [[find_inst $name] findITerm $pin]
    if {[$iterm getNet] eq "NULL" || [[$iterm getMTerm] getSigType] in {CLOCK POWER GROUND}} continue
    lappend seeds [sta::db_to_sta_pin $iterm]
}
set touched_endpoints [get_fanout -from $seeds -endpoints_only]
puts "eco: [llength $touched_endpoints] endpoints on touched paths: [join [lsort [lmap pin $touched_endpoints { get_full_name $pin }]] {, }]"

# worst slack of the touched endpoints by corner and check, with its endpoint
proc touched_timing {label} {
    global corners touched_endpoints out_dir
    set report [open $out_dir/touched_paths.txt a]
    set result {}
    foreach corner $corners {
        foreach {check delay} {setup max hold min} {
            set paths [find_timing_paths -to $touched_endpoints -corner $corner -path_delay $delay \
                -group_path_count [llength $touched_endpoints] -endpoint_path_count 1]
            set worst ""
            set at ""
            foreach path $paths {
                set slack [get_property $path slack]
                if {$worst eq "" || $slack < $worst} {
                    set worst $slack
                    set at [get_full_name [get_property $path endpoint]]
                }
            }
            dict set result $corner $check $worst
            set line [format "eco: %s: touched paths %s %s worst %.1f ps at %s" $label $corner $check $worst $at]
            puts $line
            puts $report $line
        }
    }
    close $report
    return $result
}
file delete $out_dir/touched_paths.txt
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
set timing_file [open $out_dir/after_patch.txt w]
corner_timing $timing_file $corners
close $timing_file
set touched [touched_timing patched]

# The touched paths are repaired up to the start's worst setup slack, so
# that no path of the patch sets a new worst, and up to the flow's ECO hold
# margin. The start meets both everywhere, so only paths that the edit made
# worse can miss them. Start cells keep their place: setup repair may swap
# thresholds and buffer, hold repair pads, and the new cells take free sites
# as the patch's cells did.
source tools/hold_repair.tcl
set setup_target [tcl::mathfunc::min {*}[lmap corner $corners { set start_setup($corner) }]]
set hold_target $hold_margin(eco)
puts [format "eco: repair targets: setup %.1f ps, hold %.1f ps" $setup_target $hold_target]
proc misses {touched target check} {
    set worst [tcl::mathfunc::min {*}[lmap corner [dict keys $touched] { dict get $touched $corner $check }]]
    expr {$worst < $target}
}

# a resized start cell keeps its origin and may take only fillers beside it
proc clear_fillers_under {inst} {
    global fillers
    set box [$inst getBBox]
    set row_y [$box yMin]
    set kept {}
    foreach piece [dict get $fillers $row_y] {
        lassign $piece xmin xmax filler
        if {$xmin < [$box xMax] && $xmax > [$box xMin]} {
            odb::dbInst_destroy $filler
        } else {
            lappend kept $piece
        }
    }
    dict set fillers $row_y $kept
    foreach other [[ord::get_db_block] getInsts] {
        set other_box [$other getBBox]
        if {$other ne $inst && [$other_box xMin] < [$box xMax] && [$other_box xMax] > [$box xMin] \
                && [$other_box yMin] < [$box yMax] && [$other_box yMax] > [$box yMin]} {
            error "eco: resized [$inst getName] overlaps [$other getName]"
        }
    }
}

# A threshold swap keeps the cell's pins, so its nets are not released; the
# router may still route them again.
proc same_pins {master other} {
    if {[$master getWidth] != [$other getWidth]} { return 0 }
    foreach mterm [$master getMTerms] {
        set other_mterm [$other findMTerm [$mterm getName]]
        if {$other_mterm eq "NULL"} { return 0 }
        set shapes [lmap mpin [$mterm getMPins] { lmap box [$mpin getGeometry] { list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] } }]
        set other_shapes [lmap mpin [$other_mterm getMPins] { lmap box [$mpin getGeometry] { list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] } }]
        if {$shapes ne $other_shapes} { return 0 }
    }
    return 1
}

set repair_cells {}
set resized_cells {}
set repair_rounds 0
set patch_masters {}
foreach name $added_cells {
    dict set patch_masters $name [[[find_inst $name] getMaster] getName]
}
while {$repair_rounds < 3 && ([misses $touched $setup_target setup] || [misses $touched $hold_target hold])} {
    incr repair_rounds
    set cells_before_round [lmap inst [$block getInsts] { $inst getName }]
    global_route -start_incremental
    if {[misses $touched $setup_target setup]} {
        repair_timing -setup -setup_margin $setup_target -sequence {vt_swap buffer} -skip_cell_moves -skip_last_gasp
    }
    if {[misses $touched $hold_target hold]} {
        repair_timing -hold -hold_margin $hold_target {*}$hold_repair_options -skip_cell_moves
    }

    # cells that the round added or resized, and the nets on them
    set round_nets {}
    set round_cells {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[info exists start_cells($name)]} {
            if {[[$inst getMaster] getName] eq [lindex $start_cells($name) 3] || $name in $resized_cells} continue
            lappend resized_cells $name
            puts "eco: repair round $repair_rounds resized $name from [lindex $start_cells($name) 3] to [[$inst getMaster] getName]"
            set start_master [$db findMaster [lindex $start_cells($name) 3]]
            if {[same_pins $start_master [$inst getMaster]]} continue
            if {[[$inst getMaster] getWidth] != [$start_master getWidth]} { clear_fillers_under $inst }
        } elseif {$name in $added_cells} {
            set master [[$inst getMaster] getName]
            if {$master eq [dict get $patch_masters $name]} continue
            puts "eco: repair round $repair_rounds resized $name of the patch from [dict get $patch_masters $name] to $master"
            set patch_master [$db findMaster [dict get $patch_masters $name]]
            dict set patch_masters $name $master
            if {[same_pins $patch_master [$inst getMaster]]} continue
            if {[[$inst getMaster] getWidth] != [$patch_master getWidth]} { clear_fillers_under $inst }
        } elseif {$name ni $repair_cells} {
            lappend repair_cells $name
            lappend round_cells $name
        } else {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set round_nets [$net getName] 1 }
        }
    }
    foreach name $cells_before_round {
        if {[$block findInst $name] eq "NULL"} { error "eco: repair round $repair_rounds removed $name" }
    }
    foreach name $round_cells {
        set inst [find_inst $name]
        set centroid [pin_centroid $inst $placed]
        if {$centroid eq ""} { error "eco: no placed pin reaches $name" }
        set distance [place_on_fillers $inst {*}[lrange $centroid 0 1]]
        dict set placed $name 1
        puts [format "eco: repair round %d added %s (%s), %.2f um from the centroid of %d pins" $repair_rounds $name \
            [[$inst getMaster] getName] $distance [lindex $centroid 2]]
    }
    global_connect
    lock_start_cells
    detailed_placement
    restore_start_cells
    set moved [moved_start_cells]
    if {[llength $moved]} { error "eco: [llength $moved] start cells moved, e.g. [lrange $moved 0 4]" }

    set round_nets [lsort [dict keys $round_nets]]
    puts "eco: repair round $repair_rounds routes again [llength $round_nets] nets ([join $round_nets {, }])"
    set rerouted [lsort -unique [concat $rerouted $round_nets]]
    route_again $round_nets 0
    extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
    set touched [touched_timing "repair round $repair_rounds"]
}

# every repair cell lies on a touched path
set touched_cells [lmap cell [get_fanin -to $touched_endpoints -only_cells] { get_full_name $cell }]
foreach name [concat $repair_cells $resized_cells] {
    set cell [sta::db_inst_to_sta [find_inst $name]]
    if {[get_full_name $cell] ni $touched_cells} { error "eco: repair cell $name lies on no touched path" }
}
if {[misses $touched $setup_target setup] || [misses $touched $hold_target hold]} {
    puts "eco: touched paths still miss the repair targets after $repair_rounds rounds"
}
set cells_before_hold {}
foreach inst [$block getInsts] {
    if {[$inst getName] ni $repair_cells} { lappend cells_before_hold [$inst getName] }
}
source flow/hold_report.tcl

# fill the gaps, with names apart from the start's fillers
filler_placement -prefix ECO_FILLER_ $fill_cells
global_connect
check_placement
set moved [moved_start_cells]
if {[llength $moved]} { error "eco: [llength $moved] start cells moved, e.g. [lrange $moved 0 4]" }

drt::check_drc -output_file $out_dir/drc.rpt
set handle [open $out_dir/drc.rpt]
set router_violations [regexp -all -line {^violation type} [read $handle]]
close $handle
puts "eco: $router_violations router violations"
set wiring_faults [check_wiring]
puts "eco: $wiring_faults wiring faults"
foreach net {VDD VSS} {
    check_power_grid -net $net
}
source flow/checks.tcl

# extraction drops the router's patches, so the layout is written first
write_db $out_dir/$design_top.odb
write_def $out_dir/$design_top.def
write_verilog $out_dir/$design_top.v

# the new cells, for the picture of the ECO
set handle [open $out_dir/new_cells.txt w]
foreach {kind names} [list patch $added_cells repair $repair_cells] {
    foreach name $names {
        set box [[find_inst $name] getBBox]
        set microns [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { format %.3f [expr {double($value) / [$block getDbUnitsPerMicron]}] }]
        puts $handle [join [list $name $kind {*}$microns] "\t"]
    }
}
close $handle

# what the ECO changed against the start, fillers apart
set counts {}
foreach kind {added removed resized moved fillers_added fillers_removed} { dict set counts $kind 0 }
set present {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    dict set present $name 1
    set filler [expr {[[$inst getMaster] getType] eq "CORE_SPACER"}]
    if {![info exists start_cells($name)]} {
        dict incr counts [expr {$filler ? "fillers_added" : "added"}]
        continue
    }
    lassign $start_cells($name) x y orient master
    if {[[$inst getMaster] getName] ne $master} { dict incr counts resized }
    if {[list {*}[$inst getLocation] [$inst getOrient]] ne [list $x $y $orient]} { dict incr counts moved }
}
foreach name [array names start_cells] {
    if {[dict exists $present $name]} continue
    set master [$db findMaster [lindex $start_cells($name) 3]]
    dict incr counts [expr {[$master getType] eq "CORE_SPACER" ? "fillers_removed" : "removed"}]
}
puts "eco: cells added [dict get $counts added] (patch [llength $added_cells], repair [llength $repair_cells])"
puts "eco: cells removed [dict get $counts removed]"
puts "eco: cells resized [dict get $counts resized]"
puts "eco: cells moved [dict get $counts moved]"
puts "eco: fillers removed [dict get $counts fillers_removed], fillers added [dict get $counts fillers_added]"
puts "eco: nets routed again [llength $rerouted], of which [llength $kept_nets] kept their wires"
puts "eco: repair rounds $repair_rounds"
if {[dict get $counts moved]} { error "eco: start cells moved" }

extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
set timing_file [open $out_dir/after_eco.txt w]
corner_timing $timing_file $corners
close $timing_file
touched_timing final
set clock_report $out_dir/clock_tree.txt
file delete $clock_report
set clock_report_title "routed, after the ECO"
source flow/clock_report.tcl
source flow/timing_report.tcl
puts "eco: run time [expr {[clock seconds] - $started}] s"
if {$router_violations || $wiring_faults} {
    error "eco: $router_violations router violations and $wiring_faults wiring faults, where release 1.1 has none"
}
