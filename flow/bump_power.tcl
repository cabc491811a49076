# Macro power that each bump cell carries, each macro's power spread evenly
# over its area; a bump cell is the pitch-wide square around a bump.
source $::env(BLOCK_DIR)/bumps.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set worst_mw 0.0
set worst_cell ""
foreach {net first} $first_bump {
    lassign $first x0 y0
    for {set x $x0} {$x < double([$die xMax]) / $dbu} {set x [expr {$x + $bump_pitch}]} {
        for {set y $y0} {$y < double([$die yMax]) / $dbu} {set y [expr {$y + $bump_pitch}]} {
            set cell_mw 0.0
            foreach inst [$block getInsts] {
                set master [[$inst getMaster] getName]
                if {![dict exists $macro_power_mw $master]} continue
                set box [$inst getBBox]
                set left [expr {double([$box xMin]) / $dbu}]
                set right [expr {double([$box xMax]) / $dbu}]
                set bottom [expr {double([$box yMin]) / $dbu}]
                set top [expr {double([$box yMax]) / $dbu}]
                set overlap_x [expr {max(0.0, min($right, $x + $bump_pitch / 2) - max($left, $x - $bump_pitch / 2))}]
                set overlap_y [expr {max(0.0, min($top, $y + $bump_pitch / 2) - max($bottom, $y - $bump_pitch / 2))}]
                set share [expr {$overlap_x * $overlap_y / (($right - $left) * ($top - $bottom))}]
                set cell_mw [expr {$cell_mw + $share * [dict get $macro_power_mw $master]}]
            }
            if {$cell_mw > $worst_mw} {
                set worst_mw $cell_mw
                set worst_cell "$net bump at ($x, $y)"
            }
        }
    }
}
puts [format "bumps: at most %.2f mW of macro power in one bump cell, at the %s" $worst_mw $worst_cell]
if {$worst_mw > $bump_cell_limit_mw * 1.05} {
    error "bumps: a bump cell carries [format %.2f $worst_mw] mW of macro power, over $bump_cell_limit_mw mW"
}
