# Each spare flop's clock pin joins the nearest gated clock net below a unit
# gate, after global placement and before the clock tree, so that the tree
# takes it as a sink. The flop is then clocked only while that unit runs. A
# net below a unit gate is the gate's output or the output of a gate below
# it; the nearest is the one with the register clock pin nearest the flop.
source $::env(BLOCK_DIR)/spares.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc centre_of {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

# the nets below the unit gates, through further gates and buffers, and the
# register clock pins on each
set unit_gates {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]] && [string match $spare_unit_gates [$inst getName]]} {
        lappend unit_gates $inst
    }
}
if {![llength $unit_gates]} {
    error "spare clocks: no unit gate matches $spare_unit_gates"
}
set sinks {}
set frontier {}
foreach gate $unit_gates {
    lappend frontier [[$gate findITerm GCLK] getNet] [$gate getName]
}
set seen {}
while {[llength $frontier]} {
    set next {}
    foreach {net unit} $frontier {
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        set unit_of([$net getName]) $unit
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match ${spare_prefix}* [$inst getName]]} continue
            if {[string match ICG* $master]} {
                lappend next [[$inst findITerm GCLK] getNet] $unit
            } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
                lappend next [[$inst findITerm Y] getNet] $unit
            } elseif {[regexp {^(SDF|DFF)} $master] && [[$iterm getMTerm] getName] eq "CLK"} {
                lappend sinks $net {*}[centre_of $inst]
            }
        }
    }
    set frontier $next
}
puts "spare clocks: [llength $unit_gates] unit gates, [dict size $seen] nets below them, [expr {[llength $sinks] / 3}] register clock pins"

set spare_flops 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match ${spare_prefix}*_$spare_flop_kind $name]} continue
    lassign [centre_of $inst] fx fy
    set best {}
    foreach {net x y} $sinks {
        set distance [expr {abs($x - $fx) + abs($y - $fy)}]
        if {![llength $best] || $distance < [lindex $best 0]} {
            set best [list $distance $net]
        }
    }
    lassign $best distance net
    set clock_pin [$inst findITerm CLK]
    if {[$clock_pin getNet] ne "NULL"} {
        error "spare clocks: $name/CLK is already on [[$clock_pin getNet] getName]"
    }
    # a dont_touch cell takes no new connection: the mark is lifted for it
    $inst setDoNotTouch 0
    $clock_pin connect $net
    $inst setDoNotTouch 1
    incr spare_flops
    puts [format "spare clocks: %-28s on %-48s below %-34s nearest register %.1f um" $name [$net getName] \
        $unit_of([$net getName]) [expr {$distance / $dbu}]]
}
puts "spare clocks: $spare_flops spare flops clocked below unit gates"
