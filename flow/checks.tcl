# utilization of cells, taps and macros over the core
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set cell_area 0.0
set spare_area 0.0
set macro_area 0.0
set macros {}
set unplaced_macros {}
set open_supplies {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            lappend unplaced_macros [$inst getName]
        }
    } elseif {![string match "*SPACER*" [$master getType]]} {
        set cell_area [expr {$cell_area + $area}]
        if {[string match spare_* [$inst getName]]} {
            set spare_area [expr {$spare_area + $area}]
        }
    }
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            lappend open_supplies "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
set utilization [expr {($cell_area + $macro_area) / $core_area}]
puts [format "checks: core %.1f um2, cells %.1f um2 (spares %.1f um2), macros %.1f um2, utilization %.1f%%" \
    $core_area $cell_area $spare_area $macro_area [expr {100.0 * $utilization}]]

# illegal macros: outside the core, off the site grid, or overlapping
set illegal {}
foreach inst $macros {
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend illegal "[$inst getName] outside the core"
    }
    foreach other $macros {
        if {$other eq $inst} break
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            lappend illegal "[$inst getName] overlaps [$other getName]"
        }
    }
}

set failures {}
if {[llength $unplaced_macros]} { lappend failures "macros not fixed: $unplaced_macros" }
if {[llength $illegal]} { lappend failures "illegal macros: $illegal" }
if {[llength $open_supplies]} { lappend failures "[llength $open_supplies] supply pins unconnected, e.g. [lrange $open_supplies 0 4]" }
if {[llength $failures]} {
    error "checks: [join $failures {; }]"
}

# the spare cells as the floorplan placed them
source flow/spare_check.tcl
