source $::env(BLOCK_DIR)/setup.tcl
source flow/recovery_views.tcl
set design $::env(IN_DB)
set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : ""}]
set sdc [expr {[info exists ::env(SDC)] && $::env(SDC) ne "" ? $::env(SDC) : "constraints/func.sdc"}]

proc input {path} {
    if {![file isfile $path]} {
        puts "loop_timing: FAIL, no file $path"
        exit 1
    }
    puts "loop_timing: read $path"
    return $path
}

# the slow corner alone: the loops are setup paths
foreach lib [concat $liberty(slow) $macro_libs] {
    read_liberty [input $lib]
}
read_db [input $design]
set block [ord::get_db_block]

# A placed design has no clock tree, and its clocks stay ideal. Once the
# tree is built, the port budgets refer to the mean register arrival.
proc tree_buffers {net} {
    set count 0
    set frontier [list $net]
    set seen {}
    while {[llength $frontier]} {
        set net [lindex $frontier end]
        set frontier [lrange $frontier 0 end-1]
        if {$net eq "NULL" || [dict exists $seen $net]} continue
        dict set seen $net 1
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} continue
            set inst [$iterm getInst]
            if {[[$inst getMaster] isBlock]} continue
            set cell [get_cells -quiet [$inst getName]]
            if {$cell eq ""} continue
            set buffer [expr {[get_property $cell is_buffer] || [get_property $cell is_inverter]}]
            if {!$buffer && ![get_property $cell is_clock_gate]} continue
            if {$buffer} { incr count }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal]} { lappend frontier [$output getNet] }
            }
        }
    }
    return $count
}
set tree_buffer_count [tree_buffers [[$block findBTerm clk] getNet]]
set propagated [expr {$tree_buffer_count > 0}]
set ::clock_tree_built $propagated

# the constraints, with every file that they source
rename ::source ::source_file
proc ::source {args} {
    puts "loop_timing: read [lindex $args end]"
    uplevel 1 [list ::source_file {*}$args]
}
read_sdc [input $sdc]
rename ::source {}
rename ::source_file ::source
source $platform_dir/setRC.tcl
source $::env(BLOCK_DIR)/clock.tcl

if {$propagated} {
    set_propagated_clock [all_clocks]
    puts "loop_timing: clocks propagated through the tree ($tree_buffer_count buffers and inverters on clk)"
} else {
    puts "loop_timing: clocks ideal, since $design has no clock tree: launch and capture arrivals are the clock edges"
}
if {$spef ne ""} {
    read_spef [input $spef]
    puts "loop_timing: wires from $spef"
} else {
    estimate_parasitics -placement
    puts "loop_timing: wires estimated from the placement"
}
set period [get_property [get_clocks clk] period]
puts [format "loop_timing: SS corner, clk period %.1f ps, setup" $period]

set failed {}
proc fail {reason} {
    global failed
    lappend failed $reason
}

proc ps {seconds} {
    sta::time_sta_ui $seconds
}

# Late clock arrival at the register or macro that launches a path. Ideal
# clocks arrive at the edge; the pin's own arrival would then hold the
# unbuffered clock net's delay, which the timing does not use.
proc launch_arrival {path_end} {
    global propagated
    if {!$propagated} {
        return 0.0
    }
    set inst [get_property [get_property $path_end startpoint] instance]
    set clock_pins [get_pins -of_objects $inst -filter "is_register_clock == 1"]
    if {[llength $clock_pins] != 1} {
        error "loop_timing: [get_full_name $inst] has [llength $clock_pins] launching clock pins"
    }
    get_property [lindex $clock_pins 0] arrival_max_rise
}

# Worst path of each endpoint from one set of objects to another, the five
# worst reported. Returns the worst slack, or "" where no path exists.
proc segment {loop label from through to} {
    set options [list -from $from -to $to -path_delay max -group_path_count 5 -endpoint_path_count 1 -sort_by_slack]
    if {[llength $through]} {
        lappend options -through $through
    }
    set paths [find_timing_paths {*}$options]
    if {![llength $paths]} {
        puts "loop_timing: $loop, $label: no path"
        return ""
    }
    set worst [lindex $paths 0]
    set launch [launch_arrival $worst]
    set capture [ps [$worst target_clk_delay]]
    set data [expr {[ps [$worst data_arrival_time]] - $launch}]
    puts [format "loop_timing: %s, %s: worst slack %.1f ps, data path %.1f ps, launch clock %.1f ps, capture clock %.1f ps (capture - launch %+.1f ps)" \
        $loop $label [get_property $worst slack] $data $launch $capture [expr {$capture - $launch}]]
    puts "loop_timing:     worst path [get_full_name [get_property $worst startpoint]] to [get_full_name [get_property $worst endpoint]]"
    set rank 0
    foreach path $paths {
        incr rank
        puts [format "loop_timing:     endpoint %d %-48s slack %7.1f ps from %s" $rank [get_full_name [get_property $path endpoint]] \
            [get_property $path slack] [get_full_name [get_property $path startpoint]]]
    }
    return [get_property $worst slack]
}

# Each loop: its macros by master and name, their read-data pins and write
# pins (data, mask, address, enable), and the registers of the unit between.
# The unit registers its sum before the write, so the loop runs from the read
# data into the unit's registers, and from those registers into the write
# pins; a path straight from read data to a write pin is reported when there
# is one.
set loops {
    accumulator fakeregfile_32x46 u_accmem_* u_accum
    leaf        fakeregfile_64x64 u_leafmem_* u_leaf
}
set write_names {wdata_in* wmask_in* waddr_in* wen_in}
set registers [lmap cell [all_registers -cells -edge_triggered] {
    if {[get_property $cell is_clock_gate]} continue
    set cell
}]
foreach {loop master pattern unit} $loops {
    set macros [get_cells -quiet -filter "ref_name == $master" $pattern]
    if {![llength $macros]} {
        puts "loop_timing: $loop: no $master instance matches $pattern"
        fail "$loop: no macro"
        continue
    }
    set read_pins [get_pins -of_objects $macros -filter "direction == output"]
    set write_pins {}
    foreach macro $macros {
        foreach name $write_names {
            lappend write_pins {*}[get_pins -quiet [get_full_name $macro]/$name]
        }
    }
    set unit_registers [lmap cell $registers {
        if {![string match $unit.* [get_full_name $cell]]} continue
        set cell
    }]
    puts [format "loop_timing: %s: %d macros %s (%s), %d read-data pins, %d write pins, %d registers of %s" $loop \
        [llength $macros] $pattern $master [llength $read_pins] [llength $write_pins] [llength $unit_registers] $unit]
    if {![llength $read_pins] || ![llength $write_pins] || ![llength $unit_registers]} {
        fail "$loop: pins or registers not found"
        continue
    }

    set read [segment $loop "read data to $unit registers" $macros $read_pins $unit_registers]
    set direct [segment $loop "read data to write pins" $macros $read_pins $write_pins]
    set write [segment $loop "$unit registers to write pins" $unit_registers {} $write_pins]
    if {$direct eq ""} {
        puts "loop_timing: $loop: the read data reaches the write pins only through registers of $unit"
    }
    if {$read eq ""} { fail "$loop: no path from the read data into $unit" }
    if {$write eq ""} { fail "$loop: no path from $unit into the write pins" }
    set slacks [lsearch -all -inline -not -exact [list $read $direct $write] ""]
    if {![llength $slacks]} continue
    set worst [tcl::mathfunc::min {*}$slacks]
    puts [format "loop_timing: %s loop: worst slack %.1f ps" $loop $worst]
    if {$worst < 0} { fail [format "%s loop slack %.1f ps" $loop $worst] }
}

if {[llength $failed]} {
    puts "loop_timing: FAIL, [join $failed {; }]"
    exit 1
}
puts "loop_timing: PASS"
