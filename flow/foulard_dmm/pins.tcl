# Pins stand on the die edge, buses in bit order. Streams enter on the west edge
# below the vertex-store replicas, results leave on the east edge below the leaf
# partials, and APB, clocks, resets and test sit on the south edge.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_right [expr {double([$die xMax]) / $dbu}]

proc bus_bits {name width} {
    set bits {}
    for {set bit 0} {$bit < $width} {incr bit} {
        lappend bits "$name\[$bit\]"
    }
    return $bits
}

proc place_pin_row {pins edge from to} {
    global die_right pin_layer_horizontal pin_layer_vertical pin_scale_x pin_scale_y
    set scale [expr {$edge eq "south" ? $pin_scale_x : $pin_scale_y}]
    set from [expr {$from * $scale}]
    set to [expr {$to * $scale}]
    set step [expr {($to - $from) / max(1, [llength $pins] - 1)}]
    set position $from
    foreach pin $pins {
        switch $edge {
            west { place_pin -pin_name $pin -layer $pin_layer_horizontal -location [list 0 $position] -force_to_die_boundary }
            east { place_pin -pin_name $pin -layer $pin_layer_horizontal -location [list $die_right $position] -force_to_die_boundary }
            south { place_pin -pin_name $pin -layer $pin_layer_vertical -location [list $position 0] -force_to_die_boundary }
        }
        set position [expr {$position + $step}]
    }
}

# west: triangle stream low, vertex stream above it, both under replica A
place_pin_row [concat tri_valid tri_ready [bus_bits tri_data 64]] west 2.0 13.5
place_pin_row [concat vtx_valid vtx_ready [bus_bits vtx_data 128]] west 14.5 40.5

# east: result stream under the leaf partials
place_pin_row [concat res_valid res_ready [bus_bits res_data 128]] east 2.0 66.0

# south: scan chains in the west, test controls, the core clock and reset at
# the centre under the accumulator, then the APB clock, reset and bus
set scan_pins {}
for {set chain 0} {$chain < 16} {incr chain} {
    lappend scan_pins "scan_in\[$chain\]" "scan_out\[$chain\]"
}
place_pin_row $scan_pins south 4.0 60.0
place_pin_row {test_mode scan_en} south 62.0 63.0
place_pin_row {clk rst_n} south 95.0 96.0
set apb_pins [concat pclk presetn apb_psel apb_penable apb_pwrite [bus_bits apb_paddr 12] [bus_bits apb_pwdata 32] \
    [bus_bits apb_prdata 32] apb_pready apb_pslverr]
place_pin_row $apb_pins south 104.0 145.0

set unplaced {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
        lappend unplaced [$bterm getName]
    }
}
if {[llength $unplaced]} {
    error "pins: ports without a place: $unplaced"
}
