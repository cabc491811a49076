source $::env(BLOCK_DIR)/spares.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]

proc um {value} {
    global dbu
    expr {double($value) / $dbu}
}

proc dbu_of {value} {
    global dbu
    expr {int(round($value * $dbu))}
}

# rectangles are {x0 y0 x1 y1} in database units
proc overlaps {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}

proc box_of {box} {
    list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# keep-outs
set halo [dbu_of $macro_halo]
set strip [dbu_of [expr {$macro_halo + $spare_pin_strip}]]
set macro_boxes {}
set keepouts {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lassign [box_of [$inst getBBox]] x0 y0 x1 y1
    set grown [list [expr {$x0 - $halo}] [expr {$y0 - $halo}] [expr {$x1 + $halo}] [expr {$y1 + $halo}]]
    lappend macro_boxes $grown
    lappend keepouts [list "[$inst getName] and its halo" $grown]
    # the pin edge is the macro edge nearest the mean of its signal pins
    set sum_x 0.0
    set sum_y 0.0
    set pins 0
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} continue
        set box [$iterm getBBox]
        set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
        set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
        incr pins
    }
    if {!$pins} {
        error "spares: [$inst getName] has no connected signal pin"
    }
    set mean_x [expr {$sum_x / $pins}]
    set mean_y [expr {$sum_y / $pins}]
    set edges [list west [expr {$mean_x - $x0}] east [expr {$x1 - $mean_x}] south [expr {$mean_y - $y0}] north [expr {$y1 - $mean_y}]]
    set side [lindex [lsort -real -stride 2 -index 1 $edges] 0]
    switch $side {
        west { set pin_strip [list [expr {$x0 - $strip}] [expr {$y0 - $halo}] $x0 [expr {$y1 + $halo}]] }
        east { set pin_strip [list $x1 [expr {$y0 - $halo}] [expr {$x1 + $strip}] [expr {$y1 + $halo}]] }
        south { set pin_strip [list [expr {$x0 - $halo}] [expr {$y0 - $strip}] [expr {$x1 + $halo}] $y0] }
        north { set pin_strip [list [expr {$x0 - $halo}] $y1 [expr {$x1 + $halo}] [expr {$y1 + $strip}]] }
    }
    lappend keepouts [list "pin edge ($side) of [$inst getName]" $pin_strip]
}
foreach blockage [$block getBlockages] {
    lappend keepouts [list "placement blockage" [box_of [$blockage getBBox]]]
}
# block pin edges: the die edge nearest each pin
set pin_edges {}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set cx [expr {([$box xMin] + [$box xMax]) / 2}]
            set cy [expr {([$box yMin] + [$box yMax]) / 2}]
            set edges [list west [expr {$cx - [$die xMin]}] east [expr {[$die xMax] - $cx}] \
                south [expr {$cy - [$die yMin]}] north [expr {[$die yMax] - $cy}]]
            dict set pin_edges [lindex [lsort -integer -stride 2 -index 1 $edges] 0] 1
        }
    }
}
set band [dbu_of $spare_edge_band]
lassign [box_of $core] core_x0 core_y0 core_x1 core_y1
foreach side [dict keys $pin_edges] {
    switch $side {
        west { set box [list $core_x0 $core_y0 [expr {$core_x0 + $band}] $core_y1] }
        east { set box [list [expr {$core_x1 - $band}] $core_y0 $core_x1 $core_y1] }
        south { set box [list $core_x0 $core_y0 $core_x1 [expr {$core_y0 + $band}]] }
        north { set box [list $core_x0 [expr {$core_y1 - $band}] $core_x1 $core_y1] }
    }
    lappend keepouts [list "$side pin edge band" $box]
}
puts "spares: [llength $keepouts] keep-outs, pin edges [lsort [dict keys $pin_edges]]"

proc in_macro {x y} {
    global macro_boxes
    foreach box $macro_boxes {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} { return 1 }
    }
    return 0
}

# group masters and width
set masters {}
set run_width 0
foreach {kind master_name} $spare_group {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
        error "spares: no master $master_name"
    }
    lappend masters $kind $master
    incr run_width [$master getWidth]
}

# rows and tap sites
set rows {}
foreach row [$block getRows] {
    lassign [box_of [$row getBBox]] x0 y0 x1 y1
    lappend rows [list $row $x0 $y0 $x1 $y1 [[$row getSite] getWidth]]
    set occupied($y0) {}
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] in {NONE UNPLACED}} continue
    lassign [box_of [$inst getBBox]] x0 y0 x1 y1
    if {[info exists occupied($y0)]} {
        lappend occupied($y0) [list $x0 $x1]
    }
}

proc run_is_legal {x0 y0 x1 y1} {
    global keepouts occupied
    foreach interval $occupied($y0) {
        if {$x0 < [lindex $interval 1] && [lindex $interval 0] < $x1} { return 0 }
    }
    foreach keepout $keepouts {
        if {[overlaps [list $x0 $y0 $x1 $y1] [lindex $keepout 1]]} { return 0 }
    }
    return 1
}

# the legal run of sites nearest a point, as {distance row x}, or {}
proc nearest_run {px py} {
    global rows run_width spare_search
    set limit [dbu_of $spare_search]
    set best {}
    foreach entry $rows {
        lassign $entry row rx0 ry0 rx1 ry1 site
        set dy [expr {($ry0 + $ry1) / 2.0 - $py}]
        if {abs($dy) > $limit || ([llength $best] && abs($dy) >= [lindex $best 0])} continue
        set ideal [expr {$rx0 + round(($px - $run_width / 2.0 - $rx0) / $site) * $site}]
        set steps [expr {int($limit / $site)}]
        for {set step 0} {$step <= $steps} {incr step} {
            set found 0
            foreach x [list [expr {$ideal - $step * $site}] [expr {$ideal + $step * $site}]] {
                if {$x < $rx0 || $x + $run_width > $rx1} continue
                if {[run_is_legal $x $ry0 [expr {$x + $run_width}] $ry1]} {
                    set distance [expr {hypot($x + $run_width / 2.0 - $px, $dy)}]
                    if {![llength $best] || $distance < [lindex $best 0]} {
                        set best [list $distance $row $x]
                    }
                    set found 1
                }
            }
            if {$found} break
        }
    }
    return $best
}

# grid and band points
set points {}
set pitch_x [expr {double($core_x1 - $core_x0) / $spare_grid_columns}]
set pitch_y [expr {double($core_y1 - $core_y0) / $spare_grid_rows}]
puts [format "spares: grid pitch %.3f x %.3f um" [um $pitch_x] [um $pitch_y]]
set left_out {}
for {set r 0} {$r < $spare_grid_rows} {incr r} {
    for {set c 0} {$c < $spare_grid_columns} {incr c} {
        set x [expr {$core_x0 + ($c + 0.5) * $pitch_x}]
        set y [expr {$core_y0 + ($r + 0.5) * $pitch_y}]
        set group r${r}_c${c}
        if {[dict exists $spare_moved_points $group]} {
            lassign [dict get $spare_moved_points $group] moved_x moved_y
            lappend points $group [dbu_of $moved_x] [dbu_of $moved_y]
            continue
        }
        if {[in_macro $x $y]} {
            lappend left_out "$group (macro)"
            continue
        }
        if {$group in $spare_band_replaces} {
            lappend left_out "$group (band)"
            continue
        }
        lappend points $group $x $y
    }
}
lassign $spare_band bx0 by0 bx1 by1
for {set r 0} {$r < $spare_band_rows} {incr r} {
    for {set c 0} {$c < $spare_band_columns} {incr c} {
        set group b${r}_c${c}
        if {[dict exists $spare_moved_points $group]} {
            lassign [dict get $spare_moved_points $group] moved_x moved_y
            lappend points $group [dbu_of $moved_x] [dbu_of $moved_y]
            continue
        }
        set x [dbu_of [expr {$bx0 + ($c + 0.5) * ($bx1 - $bx0) / $spare_band_columns}]]
        set y [dbu_of [expr {$by0 + ($r + 0.5) * ($by1 - $by0) / $spare_band_rows}]]
        lappend points $group $x $y
    }
}
puts "spares: grid points left out: $left_out"
if {[llength $points] / 3 != $spare_groups} {
    error "spares: [expr {[llength $points] / 3}] groups planned, not $spare_groups"
}

# place the groups
set table [open $out_dir/spares.tsv w]
puts $table "# spare cells written by the floorplan stage: name, master, x, y (database units), orientation, group"
set centres {}
set cells 0
set tie_master_pin L
foreach {group px py} $points {
    set run [nearest_run $px $py]
    if {![llength $run]} {
        error "spares: no legal run of sites within $spare_search um of the point of group $group"
    }
    lassign $run distance row x
    lassign [box_of [$row getBBox]] rx0 ry0 rx1 ry1
    set orientation [$row getOrient]
    lappend occupied($ry0) [list $x [expr {$x + $run_width}]]
    lappend centres $group [expr {$x + $run_width / 2.0}] [expr {($ry0 + $ry1) / 2.0}]
    puts [format "spares: group %-6s at %8.3f %8.3f um, %5.2f um from its point" $group [um $x] [um $ry0] [um $distance]]

    set tie_net [odb::dbNet_create $block ${spare_prefix}${group}_tie_low]
    $tie_net setSigType SIGNAL
    set x_next $x
    foreach {kind master} $masters {
        set name ${spare_prefix}${group}_$kind
        set inst [odb::dbInst_create $block $master $name]
        $inst setOrient $orientation
        $inst setLocation $x_next $ry0
        $inst setPlacementStatus FIRM
        incr x_next [$master getWidth]
        incr cells
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND}} continue
            set pin [[$iterm getMTerm] getName]
            if {$kind eq $spare_tie_kind && $pin eq $tie_master_pin} {
                $iterm connect $tie_net
            } elseif {[$iterm isInputSignal] && !($kind eq $spare_flop_kind && $pin eq "CLK")} {
                $iterm connect $tie_net
            }
        }
        # The tree builder takes a register marked so as a sink (make
        # spare-probe), so the flop is marked too.
        $inst setDoNotTouch 1
        puts $table [join [list $name [$master getName] {*}[$inst getLocation] $orientation $group] "\t"]
    }
    $tie_net setDoNotTouch 1
}
close $table
global_connect

# reach of every site
set reach [dbu_of $spare_reach]
set farthest 0.0
set farthest_at {}
set sample [dbu_of 1.0]
foreach entry $rows {
    lassign $entry row rx0 ry0 rx1 ry1 site
    if {($ry0 - $core_y0) % ($sample * 3) >= ($ry1 - $ry0)} continue
    set y [expr {($ry0 + $ry1) / 2.0}]
    for {set x [expr {$rx0 + $sample / 2}]} {$x < $rx1} {incr x $sample} {
        if {[in_macro $x $y]} continue
        set nearest 1e30
        foreach {group cx cy} $centres {
            set d [expr {hypot($x - $cx, $y - $cy)}]
            if {$d < $nearest} { set nearest $d }
        }
        if {$nearest > $farthest} {
            set farthest $nearest
            set farthest_at [list $x $y]
        }
    }
}
puts [format "spares: %d groups, %d cells; farthest placeable site %.2f um from a group centre, at %.2f %.2f um" \
    [expr {[llength $centres] / 3}] $cells [um $farthest] [um [lindex $farthest_at 0]] [um [lindex $farthest_at 1]]]
if {$farthest > $reach} {
    error [format "spares: a placeable site lies %.2f um from the nearest group centre, more than %.1f um" [um $farthest] $spare_reach]
}
