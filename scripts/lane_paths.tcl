source $::env(BLOCK_DIR)/setup.tcl
source flow/recovery_views.tcl
set design $::env(IN_DB)
set sdc [expr {[info exists ::env(SDC)] && $::env(SDC) ne "" ? $::env(SDC) : "constraints/func.sdc"}]

proc input {path} {
    if {![file isfile $path]} {
        puts "lane_paths: FAIL, no file $path"
        exit 1
    }
    puts "lane_paths: read $path"
    return $path
}

# slow corner, ideal clocks and wires estimated from the placement
foreach lib [concat $liberty(slow) $macro_libs] {
    read_liberty [input $lib]
}
read_db [input $design]
read_sdc [input $sdc]
source $platform_dir/setRC.tcl
source $::env(BLOCK_DIR)/clock.tcl
estimate_parasitics -placement
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set period [get_property [get_clocks clk] period]
puts [format "lane_paths: SS corner, clk period %.1f ps, ideal clocks, wires estimated from the placement" $period]

set failed {}

proc location {pin} {
    global dbu
    set object [sta::sta_to_db_pin $pin]
    if {$object eq "NULL"} {
        return {}
    }
    lassign [$object getAvgXY] found x y
    if {!$found} {
        set box [[$object getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]
}

# Manhattan length of a path: the start to the end, and the sum of the hops
# from each driver to the pin that it drives
proc lengths {path_end} {
    set points {}
    foreach pin [[$path_end path] pins] {
        set point [location $pin]
        if {[llength $point] && (![llength $points] || $point ne [lindex $points end])} {
            lappend points $point
        }
    }
    lassign [lindex $points 0] x0 y0
    lassign [lindex $points end] x1 y1
    set hops 0.0
    for {set i 1} {$i < [llength $points]} {incr i} {
        lassign [lindex $points [expr {$i - 1}]] ax ay
        lassign [lindex $points $i] bx by
        set hops [expr {$hops + abs($bx - $ax) + abs($by - $ay)}]
    }
    list [expr {abs($x1 - $x0) + abs($y1 - $y0)}] $hops
}

proc segment {lane label from to} {
    global failed period
    set paths [find_timing_paths -from $from -to $to -path_delay max -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
    if {![llength $paths]} {
        puts "lane_paths: lane $lane, $label: no path"
        lappend failed "lane $lane $label: no path"
        return
    }
    set worst [lindex $paths 0]
    set slack [get_property $worst slack]
    lassign [lengths $worst] span hops
    puts [format "lane_paths: lane %d, %-34s slack %7.1f ps, span %6.1f um, path %6.1f um, %s to %s" $lane $label $slack $span $hops \
        [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]]
    if {$slack < -0.03 * $period} {
        lappend failed [format "lane %d %s short by %.1f ps" $lane $label [expr {-$slack}]]
    }
}

set registers [lmap cell [all_registers -cells -edge_triggered] {
    if {[get_property $cell is_clock_gate]} continue
    set cell
}]
proc registers_of {pattern} {
    global registers
    lmap cell $registers {
        if {![string match $pattern [get_full_name $cell]]} continue
        set cell
    }
}

# Lane k reads replica k (A, B, C), the accumulator macros of its column
# (lane 0 the low halves, lane 1 the high halves) and the triangle store.
set replicas {a b c}
set columns {lo hi}
for {set lane 0} {[llength [registers_of "u_spass.g_lane\\\[$lane\\\].*"]]} {incr lane} {
    set lane_registers [registers_of "u_spass.g_lane\\\[$lane\\\].*"]
    set replica [lindex $replicas $lane]
    set column [lindex $columns [expr {$lane % 2}]]
    set bank [registers_of "u_vstore_$replica.*"]
    set column_macros [get_cells -quiet u_accmem_b*_$column.u_rf]
    set store [get_cells -quiet u_tstore.u_ram]
    puts [format "lane_paths: lane %d: %d registers, replica %s (%d registers), column %s (%d macros)" $lane \
        [llength $lane_registers] [string toupper $replica] [llength $bank] $column [llength $column_macros]]
    segment $lane "replica [string toupper $replica] read data" $bank $lane_registers
    segment $lane "column $column read data" $column_macros $lane_registers
    segment $lane "triangle store read data" $store $lane_registers
    segment $lane "column $column read address" $lane_registers [get_pins -of_objects $column_macros -filter "direction == input"]
    segment $lane "triangle store read address" $lane_registers [get_pins -of_objects $store -filter "direction == input"]
}
if {$lane == 0} {
    lappend failed "no lane registers"
}

if {[llength $failed]} {
    puts "lane_paths: FAIL, [join $failed {; }]"
    exit 1
}
puts "lane_paths: PASS, $lane lanes, no read path more than 3% of the period short"
