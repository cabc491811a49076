# Static drop of one supply net (GRID_NET) on a planned grid. The layout of
# GRID_DEF may be stretched to another core (GRID_CORE, sites_rows), the grid
# of GRID_PDN is redrawn, at another M8 and M9 pitch and offset where given
# (GRID_PITCH, GRID_OFFSET, and GRID_M8 as pitch_offset for M8 alone), the
# layers of GRID_IDEAL are taken as lossless, and every instance draws the
# watts of GRID_WATTS. The voltages go to GRID_OUT.
set platform $::env(PLATFORM_DIR)/lef
read_lef $platform/asap7_tech_1x_201209.lef
foreach flavour {L R SL} { read_lef $platform/asap7sc7p5t_28_${flavour}_1x_220121a.lef }
foreach macro {fakeram_256x128 fakeram_256x64 fakeregfile_32x46 fakeregfile_64x64} { read_lef $platform/$macro.lef }
read_def $::env(GRID_DEF)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# cells without power and every signal wire
foreach inst [$block getInsts] {
    if {[string match {FILLER*} [$inst getName]] || [string match {PHY_EDGE*} [$inst getName]]
            || [string match {TAP_*} [$inst getName]]} {
        odb::dbInst_destroy $inst
    }
}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
foreach name {VDD VSS} {
    set net [$block findNet $name]
    foreach wire [$net getSWires] { odb::dbSWire_destroy $wire }
    foreach port [$net getBTerms] { foreach pin [$port getBPins] { odb::dbBPin_destroy $pin } }
}

# stretch to the core given in sites and rows; each cell keeps the
# orientation of its row, so every row index keeps its parity
set site_width 54
set row_height 270
set first_row_y 1080
set margin 1080
set old_sites 0
set old_rows 0
foreach row [$block getRows] {
    lassign [$row getOrigin] x y
    set end [expr {($x - $margin) / $site_width + [$row getSiteCount]}]
    if {$end > $old_sites} { set old_sites $end }
    set index [expr {($y - $first_row_y) / $row_height + 1}]
    if {$index > $old_rows} { set old_rows $index }
}
if {[info exists ::env(GRID_CORE)]} {
    lassign [split $::env(GRID_CORE) _] sites rows
} else {
    set sites $old_sites
    set rows $old_rows
}
set scale_x [expr {double($sites) / $old_sites}]
set scale_y [expr {double($rows) / $old_rows}]
proc new_row {index} {
    set target [expr {round($index * $::scale_y)}]
    if {($target - $index) % 2} {
        set target [expr {$target + ($index * $::scale_y > $target ? 1 : -1)}]
    }
    return [expr {min($target, $::rows - 1)}]
}
if {$sites != $old_sites || $rows != $old_rows} {
    set site [[lindex [$block getRows] 0] getSite]
    foreach row [$block getRows] { odb::dbRow_destroy $row }
    for {set index 0} {$index < $rows} {incr index} {
        odb::dbRow_create $block ROW_$index $site $margin [expr {$first_row_y + $index * $row_height}] \
            [expr {$index % 2 ? "MX" : "R0"}] HORIZONTAL $sites $site_width
    }
    foreach inst [$block getInsts] {
        lassign [$inst getLocation] x y
        set new_x [expr {$margin + round(($x - $margin) * $scale_x / $site_width) * $site_width}]
        if {[[$inst getMaster] getType] eq "BLOCK"} {
            set new_y [expr {$margin + round(($y - $margin) * $scale_y)}]
        } else {
            set new_y [expr {$first_row_y + [new_row [expr {($y - $first_row_y) / $row_height}]] * $row_height}]
        }
        set status [$inst getPlacementStatus]
        $inst setPlacementStatus PLACED
        $inst setLocation $new_x $new_y
        $inst setPlacementStatus $status
    }
    $block setDieArea [odb::new_Rect 0 0 [expr {2 * $margin + $sites * $site_width}] \
        [expr {$first_row_y + $rows * $row_height + $margin}]]
    $block setCoreArea [odb::new_Rect $margin $margin [expr {$margin + $sites * $site_width}] \
        [expr {$first_row_y + $rows * $row_height}]]
}

# the grid of pdn.tcl, with the M8 and M9 straps at the pitch and offset given
set handle [open $::env(GRID_PDN)]
set grid [read $handle]
close $handle
# straps spread evenly, each rail's strap midway between two of the other's;
# M8 takes the M9 pitch unless GRID_M8 gives its own pitch and offset
proc redraw {grid layer pitch offset} {
    set spacing [expr {$pitch / 2.0 - 2.0}]
    regsub -line "^(add_pdn_stripe -grid core -layer $layer -width 2.0) -spacing \\S+ -pitch \\S+ -offset \\S+\$" $grid \
        "\\1 -spacing $spacing -pitch $pitch -offset $offset" grid
    return $grid
}
if {[info exists ::env(GRID_PITCH)]} {
    set grid [redraw $grid M9 $::env(GRID_PITCH) $::env(GRID_OFFSET)]
    set grid [redraw $grid M8 $::env(GRID_PITCH) $::env(GRID_OFFSET)]
}
if {[info exists ::env(GRID_M8)]} {
    set grid [redraw $grid M8 {*}[split $::env(GRID_M8) _]]
}
eval $grid
foreach name {VDD VSS} {
    foreach port [[$block findNet $name] getBTerms] { foreach pin [$port getBPins] { odb::dbBPin_destroy $pin } }
}

# resistances of the kit, as sign-off's ir check takes them
set ohms {M1 1.268 V1 17.2 M2 0.832 V2 17.2 M3 0.654 V3 17.2 M4 0.487 V4 11.8 M5 0.463 V5 11.8 M6 0.38 V6 8.2
    M7 0.401 V7 8.2 M8 0.401 V8 6.3 M9 0.401 V9 6.3 Pad 0.401 V0 0.0}
dict for {layer value} $ohms {
    if {[info exists ::env(GRID_IDEAL)] && $layer in [split $::env(GRID_IDEAL) _]} { set value 1e-6 }
    [$tech findLayer $layer] setResistance $value
}
set_pdnsim_net_voltage -net VDD -voltage 0.7
set_pdnsim_net_voltage -net VSS -voltage 0.0

# feed points: each bump feeds every M9 strap of its net under its 16 um pad
set net [$block findNet $::env(GRID_NET)]
set first_x [dict get {VDD 20.0 VSS 45.0} $::env(GRID_NET)]
set die [$block getDieArea]
set straps {}
foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
            lappend straps [expr {([$box xMin] + [$box xMax]) / 2}]
        }
    }
}
set port [odb::dbBTerm_create $net grid_source]
set pin [odb::dbBPin_create $port]
set feeds 0
for {set x [expr {round($first_x * $dbu)}]} {$x < [$die xMax]} {incr x [expr {50 * $dbu}]} {
    for {set y [expr {14 * $dbu}]} {$y < [$die yMax]} {incr y [expr {50 * $dbu}]} {
        foreach strap [lsort -unique $straps] {
            if {abs($strap - $x) <= 8 * $dbu} {
                odb::dbBox_create $pin [$tech findLayer M9] [expr {$strap - $dbu}] [expr {$y - $dbu}] \
                    [expr {$strap + $dbu}] [expr {$y + $dbu}]
                incr feeds
            }
        }
    }
}
$pin setPlacementStatus FIRM
puts "grid: $::env(GRID_NET) $feeds feed points, [llength [lsort -unique $straps]] M9 straps at [lrange [lsort -integer -unique $straps] 0 3] ..."

# instance power
set handle [open $::env(GRID_WATTS)]
set watts [dict create]
foreach line [split [string trim [read $handle]] "\n"] { dict set watts {*}[split $line "\t"] }
close $handle
set total 0.0
set placed 0
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[dict exists $watts $name]} {
        psm::set_inst_power $inst [sta::cmd_scene] [dict get $watts $name]
        set total [expr {$total + [dict get $watts $name]}]
        incr placed
    }
}
# a name that the layout lacks would drop its power without a trace
if {$placed != [dict size $watts]} {
    puts "grid: FAIL, [expr {[dict size $watts] - $placed}] instances of $::env(GRID_WATTS) are not in the layout"
    exit 1
}
puts [format "grid: %.3f mW on a die of %.2f x %.2f um" [expr {$total * 1e3}] \
    [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]]

# macro power of each 50 um bump cell, each macro's power spread over its
# area, as flow/bump_power.tcl counts it
set macros {}
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[[$inst getMaster] getType] eq "BLOCK" && [dict exists $watts $name]} {
        set box [$inst getBBox]
        lappend macros [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}] \
            [expr {double([$box yMin]) / $dbu}] [expr {double([$box yMax]) / $dbu}] [dict get $watts $name]]
    }
}
set worst_mw 0.0
set worst_cell ""
foreach {rail first} {VDD 20.0 VSS 45.0} {
    for {set x $first} {$x * $dbu < [$die xMax]} {set x [expr {$x + 50.0}]} {
        for {set y 14.0} {$y * $dbu < [$die yMax]} {set y [expr {$y + 50.0}]} {
            set cell_mw 0.0
            foreach macro $macros {
                lassign $macro left right bottom top power
                set overlap_x [expr {max(0.0, min($right, $x + 25.0) - max($left, $x - 25.0))}]
                set overlap_y [expr {max(0.0, min($top, $y + 25.0) - max($bottom, $y - 25.0))}]
                set share [expr {$overlap_x * $overlap_y / (($right - $left) * ($top - $bottom))}]
                set cell_mw [expr {$cell_mw + $share * $power * 1e3}]
            }
            if {$cell_mw > $worst_mw} {
                set worst_mw $cell_mw
                set worst_cell "$rail bump at ($x, $y)"
            }
        }
    }
}
puts [format "grid: at most %.2f mW of macro power in one bump cell, at the %s" $worst_mw $worst_cell]

analyze_power_grid -net $::env(GRID_NET) -voltage_file $::env(GRID_OUT)
