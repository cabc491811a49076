# Feed points for the IR analysis of sign-off: one bump of each rail every
# 50 um, VSS 25 um east of VDD, each bump feeding every M9 strap of its net
# under its 16 um pad.
source $::env(BLOCK_DIR)/setup.tcl
read_db $::env(IN_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]

set bump_pitch 50.0
set pad_half 8.0
set first_bump {VDD {20.0 14.0} VSS {45.0 14.0}}

set out [open $::env(OUT_FILE) w]
foreach net_name {VDD VSS} {
    set straps {}
    foreach wire [[$block findNet $net_name] getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia]} continue
            if {[[$box getTechLayer] getName] eq "M9"} {
                lappend straps [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
                    [expr {double([$box yMin]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
            }
        }
    }
    set points {}
    lassign [dict get $first_bump $net_name] x0 y0
    for {set x $x0} {$x < $die_width} {set x [expr {$x + $bump_pitch}]} {
        for {set y $y0} {$y < $die_height} {set y [expr {$y + $bump_pitch}]} {
            foreach strap $straps {
                lassign $strap strap_x low high
                if {abs($strap_x - $x) <= $pad_half && $y >= $low && $y <= $high} {
                    lappend points [format {["M9", %.3f, %.3f]} $strap_x $y]
                }
            }
        }
    }
    puts "power: $net_name [llength $points] feed points on [llength $straps] M9 straps"
    puts $out "sources.$net_name = \[\n    [join $points ",\n    "],\n\]"
}
close $out
