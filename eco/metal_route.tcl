source $::env(BLOCK_DIR)/setup.tcl
set_thread_count $thread_count
set out_dir $::env(OUT_DIR)
set started [clock seconds]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $::env(IN_DEF)
set block [ord::get_db_block]

# changed and kept nets
proc read_names {path} {
    set handle [open $path]
    set names [split [string trim [read $handle]] "\n"]
    close $handle
    return $names
}
set changed [read_names $::env(NETS)]
set kept [expr {[info exists ::env(KEPT)] ? [read_names $::env(KEPT)] : {}}]
foreach name $changed {
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "metal_route: no net $name" }
    if {[$net getWire] ne "NULL" && $name ni $kept} { error "metal_route: changed net $name still has wires" }
}

# clock rules and layers
proc wire_layers {net} {
    set found {}
    set wire [$net getWire]
    if {$wire eq "NULL"} { return {} }
    set shape [odb::dbShape]
    set walk [odb::dbWireShapeItr]
    $walk begin $wire
    while {[$walk next $shape]} {
        if {![$shape isVia]} { dict set found [[$shape getTechLayer] getName] 1 }
    }
    lsort [dict keys $found]
}
proc rule_name {net} {
    set rule [$net getNonDefaultRule]
    expr {$rule eq "NULL" ? "default" : [$rule getName]}
}
set clock_rules {}
set clock_layers_used {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    dict incr clock_rules [rule_name $net]
    foreach layer [wire_layers $net] { dict set clock_layers_used $layer 1 }
}
puts "metal_route: clock nets by rule: [join [lmap {rule count} $clock_rules { format "%s %d" $rule $count }] {, }]; their wires on [join [lsort [dict keys $clock_layers_used]] { }]; clock routing layers [join $clock_layers -]"
foreach name $changed {
    set net [$block findNet $name]
    if {[$net getSigType] eq "CLOCK"} {
        puts "metal_route: changed clock net $name: rule [rule_name $net], wires on [join [wire_layers $net] { }], [llength [$net getITerms]] pins"
    }
}

# held nets
# every other routed net becomes special wiring, which the router can neither
# move nor rip up, and the DEF is read because the router stops on a database
# read back with special nets made from its wires
set held 0
set shapes 0
set shape [odb::dbShape]
set walk [odb::dbWireShapeItr]
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || [$net isSpecial] || [$net getName] in $kept} continue
    set special [odb::dbSWire_create $net ROUTED]
    $walk begin $wire
    while {[$walk next $shape]} {
        if {[$shape isVia]} {
            lassign [$shape getViaXY] x y
            set via [$shape getTechVia]
            if {$via eq "NULL"} { set via [$shape getVia] }
            odb::dbSBox_create $special $via $x $y NONE
        } else {
            odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
        incr shapes
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    incr held
}
puts "metal_route: held $held nets as special wiring, $shapes shapes, in [expr {[clock seconds] - $started}] s"

# changed nets
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
if {[info exists ::env(ECO_NET_LAYERS)] && $::env(ECO_NET_LAYERS) ne ""} {
    set signal_changed {}
    foreach name $changed {
        if {[[$block findNet $name] getSigType] ne "CLOCK"} { lappend signal_changed $name }
    }
    if {[llength $signal_changed]} {
        set_net_routing -layers $::env(ECO_NET_LAYERS) [get_nets $signal_changed]
        puts "metal_route: [llength $signal_changed] signal nets held to $::env(ECO_NET_LAYERS)"
    }
}
global_route
detailed_route -output_drc $out_dir/route_drc.rpt -bridge_antennas -no_timing

set handle [open $out_dir/route_drc.rpt]
set violations [regexp -all -line {^violation type} [read $handle]]
close $handle
set unrouted {}
foreach name $changed {
    if {[[$block findNet $name] getWire] eq "NULL"} { lappend unrouted $name }
}
puts "metal_route: $violations router violations, [llength $unrouted] changed nets without wires"
foreach name $changed {
    set net [$block findNet $name]
    if {[$net getSigType] eq "CLOCK" && [$net getWire] ne "NULL"} {
        puts [format "metal_route: routed clock net %s: rule %s, wires on %s, %.3f um" $name [rule_name $net] \
            [join [wire_layers $net] { }] [expr {[[$net getWire] getLength] / double([$block getDbUnitsPerMicron])}]]
    }
}
write_def $out_dir/routed.def
puts "metal_route: run time [expr {[clock seconds] - $started}] s"
if {$violations || [llength $unrouted]} {
    error "metal_route: $violations violations; unrouted: [join $unrouted {, }]"
}
