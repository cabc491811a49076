# Every macro has its pins on the west edge (M4); MY turns them to the east.
# Positions and sizes are kept on the 48 nm grid of the M4 tracks, so that the
# pins stand on tracks and macros that abut do not overlap.
set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set grid 0.048

proc on_grid {value mode} {
    global grid
    set steps [expr {$value / $grid}]
    set steps [expr {$mode eq "up" ? ceil($steps - 1e-6) : floor($steps + 1e-6)}]
    expr {$steps * $grid}
}

set core_left [on_grid [expr {double([$core xMin]) / $dbu}] up]
set core_bottom [on_grid [expr {double([$core yMin]) / $dbu}] up]
set core_right [on_grid [expr {double([$core xMax]) / $dbu}] down]
set core_top [on_grid [expr {double([$core yMax]) / $dbu}] down]

# channel where a pin edge faces logic: 14 um of rows for taps, plus a halo each side
set channel [on_grid [expr {14.0 + 2 * $macro_halo}] up]

# vertex-store replicas, flush with the north edge in the west half:
# A and B face each other across one channel that holds both read-data banks,
# B and C stand back to back, and C faces the face-normal and accumulator logic
# Macros that stand back to back keep two grid steps between them, so that
# their obstructions are more than the 72 nm apart that wide metal needs.
set macro_gap [expr {2 * $grid}]

set replica_width [on_grid 16.72 up]
set replica_height [on_grid 84.0 up]
set replica_y [expr {$core_top - $replica_height}]
set place(vstore_a) [list $core_left $replica_y MY]
set place(vstore_b) [list [expr {$core_left + $replica_width + $channel}] $replica_y R0]
set place(vstore_c) [list [expr {$core_left + 2 * $replica_width + $channel + $macro_gap}] $replica_y MY]
set replica_east [expr {$core_left + 3 * $replica_width + $channel + $macro_gap}]

# accumulator banks: low halves in a west column with pins east, high halves in
# an east column with pins west, the bank logic between them; rows a quarter of
# the core apart, so that a 50 um bump cell holds at most two banks (4 mW)
set bank_width [on_grid 6.08 up]
set bank_height [on_grid 16.8 up]
set bank_logic [on_grid 32.0 up]
set bank_pitch [expr {($core_top - $core_bottom) / 4.0}]
set low_x [expr {$replica_east + $channel}]
set high_x [expr {$low_x + $bank_width + $bank_logic}]
for {set bank 0} {$bank < 4} {incr bank} {
    set y [on_grid [expr {$core_bottom + ($bank + 0.5) * $bank_pitch - $bank_height / 2}] up]
    set place(accmem_b${bank}_lo) [list $low_x $y MY]
    set place(accmem_b${bank}_hi) [list $high_x $y R0]
}

# triangle store: flush with the south edge east of the accumulator, in the
# design's orientation
set place(tstore) [list [expr {$high_x + $bank_width + $channel}] $core_bottom $tstore_orientation]

# leaf partials: flush with the east edge at the north end, pins west toward
# the lanes and the leaf merge; the result pins take the edge below them
set leaf_width [on_grid 8.36 up]
set leaf_height [on_grid 28.0 up]
set place(leafmem_min) [list [expr {$core_right - $leaf_width}] [expr {$core_top - $leaf_height}] R0]
set place(leafmem_max) [list [expr {$core_right - $leaf_width}] [expr {$core_top - 2 * $leaf_height - $macro_gap}] R0]

# each macro by its master, and its slot by the name of its wrapper
set slots {
    fakeram_256x128 {vstore_[abc]}
    fakeram_256x64 {tstore}
    fakeregfile_32x46 {accmem_b[0-3]_(lo|hi)}
    fakeregfile_64x64 {leafmem_(min|max)}
}
set placed {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    set name [$inst getName]
    if {![dict exists $slots [$master getName]] || ![regexp [dict get $slots [$master getName]] $name slot]} {
        error "macros: no place for $name ([$master getName])"
    }
    if {$slot in $placed} {
        error "macros: two macros for the place of $slot"
    }
    lappend placed $slot
    lassign $place($slot) x y orientation
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
    set_macro_halo -macro_name $name -halo [list $macro_halo $macro_halo]
    puts [format "macros: %-32s %-18s %8.3f %8.3f %s" $name [$master getName] $x $y $orientation]
}
if {[llength $placed] != [array size place]} {
    error "macros: placed [llength $placed] of [array size place] macros"
}

# soft blockage at the mouth of the replica channel, so that global placement
# leaves its entrance to the wires
set mouth_depth 5.0
set mouth_x [expr {$core_left + $replica_width + $macro_halo}]
create_blockage -soft -region [list $mouth_x $replica_y [expr {$mouth_x + $channel - 2 * $macro_halo}] [expr {$replica_y + $mouth_depth}]]

# taps, with rows cut around every macro's halo
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo
