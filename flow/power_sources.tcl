# Feed points for the IR analysis of sign-off: each bump feeds every M9 strap
# of its net under its pad.
source $::env(BLOCK_DIR)/bumps.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]

set pad_half [expr {$bump_pad / 2}]

set out [open $out_dir/power_sources.toml w]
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
