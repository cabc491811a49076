source $::env(BLOCK_DIR)/setup.tcl
source flow/recovery_views.tcl
set corner $::env(CORNER)
set design $::env(IN_DB)
if {![info exists liberty($corner)]} {
    puts "clocks: FAIL, no Liberty files for the corner '$corner'"
    exit 1
}

proc input {path} {
    global corner
    if {![file isfile $path]} {
        puts "clocks: $corner FAIL, no file $path"
        puts "clock_report: $corner FAIL (inputs)"
        exit 1
    }
    puts "clocks: $corner read $path"
    return $path
}

foreach lib [concat $liberty($corner) $macro_libs] {
    read_liberty [input $lib]
}
if {[file extension $design] eq ".def"} {
    read_lef [input $tech_lef]
    foreach lef [concat $cell_lefs $macro_lefs] {
        read_lef [input $lef]
    }
    read_def [input $design]
} else {
    read_db [input $design]
}
read_sdc [input constraints/func.sdc]
source $platform_dir/setRC.tcl
source $::env(BLOCK_DIR)/clock.tcl
set_propagated_clock [all_clocks]

# wires of a routed layout from its extraction, else estimated from the placement
set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : ""}]
if {$spef ne ""} {
    read_spef [input $spef]
    puts "clocks: $corner wires from $spef"
} else {
    estimate_parasitics -placement
    puts "clocks: $corner wires estimated from the placement"
}
set block [ord::get_db_block]
set failed {}

proc result {name ok text} {
    global failed corner
    puts [format "clocks: %-5s %-22s %s %s" $corner $name [expr {$ok ? "PASS" : "FAIL"}] $text]
    if {!$ok} { lappend failed $name }
}

# Budgets of the project: the specification sets none for skew and insertion
# delay. Skew takes at most 10% of the period and insertion delay 40%, since
# gate enables lose the insertion delay; registers on port paths stay within
# 30 ps of their mean, the plan's budget inside sign-off's 5% window.
set skew_share 0.10
set insertion_share 0.40
set port_budget 30.0

# a tree: buffers or inverters between the clock port and its sinks
proc tree_cells {net} {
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
            set master [[$inst getMaster] getName]
            if {![regexp {^(BUF|INV|CKINV|CKBUF|HB|ICG)} $master]} continue
            if {![string match ICG* $master]} { incr count }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal]} { lappend frontier [$output getNet] }
            }
        }
    }
    return $count
}

# Arrival of the rising clock edge at each register clock pin and at each
# macro clock pin. Macros are told by their LEF class, since is_macro reads 0
# for them, and their clock pins are taken from their CLOCK pins, since
# all_registers leaves out the write clocks, which have no arc to an output.
array unset arrival
array unset macro_arrival
set macro_names {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { dict set macro_names [$inst getName] 1 }
}
array unset register_arrival
foreach pin [all_registers -clock_pins] {
    if {[dict exists $macro_names [get_full_name [get_property $pin instance]]]} continue
    foreach clock [get_property $pin clocks] {
        lappend arrival([get_name $clock]) [get_property $pin arrival_max_rise]
        dict set register_arrival([get_name $clock]) [get_full_name $pin] [get_property $pin arrival_max_rise]
    }
}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ne "CLOCK"} continue
        set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
        set clocks [get_property $pin clocks]
        if {![llength $clocks]} {
            lappend macro_arrival(none) [get_full_name $pin]
        }
        foreach clock $clocks {
            lappend macro_arrival([get_name $clock]) [list [get_full_name $pin] [get_property $pin arrival_max_rise]]
        }
    }
}
if {[info exists macro_arrival(none)]} {
    result "macro clocks" 0 "no clock reaches [llength $macro_arrival(none)] macro clock pins, e.g. [lindex $macro_arrival(none) 0]"
}

# Gate depth of each clock sink: the number of clock gates between the clock
# port and the pin. Depth one is a gate on the trunk, depth two a gate below a
# unit gate. Buffers and inverters keep the depth; any other cell on a clock
# net ends the walk and is listed.
proc gate_depths {port_net} {
    set depths {}
    set others {}
    set frontier [list $port_net 0]
    set seen {}
    while {[llength $frontier]} {
        set depth [lindex $frontier end]
        set net [lindex $frontier end-1]
        set frontier [lrange $frontier 0 end-2]
        if {$net eq "NULL" || [dict exists $seen $net]} continue
        dict set seen $net 1
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} continue
            set inst [$iterm getInst]
            set pin [sta::db_to_sta_pin $iterm]
            set name [get_full_name $pin]
            if {[[$inst getMaster] isBlock]} {
                dict set depths $name $depth
                continue
            }
            set cell [sta::db_inst_to_sta $inst]
            if {[get_property $cell is_clock_gate]} {
                set next [expr {$depth + 1}]
            } elseif {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
                set next $depth
            } elseif {[get_property $pin is_register_clock]} {
                dict set depths $name $depth
                continue
            } else {
                lappend others $name
                continue
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal]} { lappend frontier [$output getNet] $next }
            }
        }
    }
    list $depths $others
}

proc note {name text} {
    global corner
    puts [format "clocks: %-5s %-22s %s" $corner $name $text]
}

proc spread {values} {
    set sorted [lsort -real $values]
    list [lindex $sorted 0] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [lindex $sorted end]
}

# registers on port paths, by the clock of their ports
set port_groups {
    clk {{vtx_valid vtx_data[*] tri_valid tri_data[*] res_ready} {vtx_ready tri_ready res_valid res_data[*]}}
    pclk {{apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]} {apb_prdata[*] apb_pready apb_pslverr}}
}

set report [open $::env(OUT) w]
puts $report "corner\tclock\tregister clock pin\tarrival_ps\tfrom_mean_ps\tgate_depth"
foreach {clock_name ports} $port_groups {
    set clock [get_clocks -quiet $clock_name]
    if {$clock eq ""} {
        result "$clock_name tree" 0 "no clock $clock_name in the constraints"
        continue
    }
    set period [get_property $clock period]

    # tree
    set port_net [[$block findBTerm $clock_name] getNet]
    set buffers [tree_cells $port_net]
    if {![info exists arrival($clock_name)]} {
        result "$clock_name tree" 0 "no register on $clock_name"
        continue
    }
    set times $arrival($clock_name)
    set latest [tcl::mathfunc::max {*}$times]
    set earliest [tcl::mathfunc::min {*}$times]
    set macro_times {}
    if {[info exists macro_arrival($clock_name)]} {
        set macro_times [lmap entry $macro_arrival($clock_name) { lindex $entry 1 }]
    }
    if {!$buffers || $latest <= 0.0} {
        result "$clock_name tree" 0 "no clock tree built: $buffers buffers on $clock_name, latest arrival [format %.1f $latest] ps"
        continue
    }
    result "$clock_name tree" 1 "$buffers buffers and inverters, [llength $times] register and [llength $macro_times] macro clock pins"

    # register arrivals by gate depth, and the macros against their mean
    lassign [gate_depths $port_net] depths others
    set register_mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set by_depth {}
    set missing {}
    dict for {pin time} $register_arrival($clock_name) {
        if {![dict exists $depths $pin]} {
            lappend missing $pin
            continue
        }
        dict lappend by_depth [dict get $depths $pin] $time
    }
    foreach depth [lsort -integer [dict keys $by_depth]] {
        lassign [spread [dict get $by_depth $depth]] least mean most
        note "$clock_name depth $depth" [format "%d registers, %.1f to %.1f ps (mean %.1f, %+.1f from the registers' mean of %.1f ps), late arrival" \
            [llength [dict get $by_depth $depth]] $least $most $mean [expr {$mean - $register_mean}] $register_mean]
    }
    set macro_groups {}
    if {[info exists macro_arrival($clock_name)]} {
        foreach entry $macro_arrival($clock_name) {
            lassign $entry pin time
            if {![dict exists $depths $pin]} {
                lappend missing $pin
                continue
            }
            set master [get_property [get_property [get_pins $pin] instance] ref_name]
            dict lappend macro_groups "$master depth [dict get $depths $pin]" [expr {$time - $register_mean}]
        }
    }
    foreach group [lsort [dict keys $macro_groups]] {
        lassign [spread [dict get $macro_groups $group]] least mean most
        note "$clock_name macros" [format "%s: %d clock pin%s, %+.1f to %+.1f ps from the registers' mean (mean %+.1f; the plan: %.0f ps ahead at SS)" \
            $group [llength [dict get $macro_groups $group]] [expr {[llength [dict get $macro_groups $group]] == 1 ? "" : "s"}] $least $most $mean $macro_clock_advance]
    }
    if {[llength $others]} {
        note "$clock_name other cells" "[llength $others] pins of cells that are neither gates nor buffers on the tree, e.g. [lrange $others 0 2]"
    }
    result "$clock_name gate depths" [expr {![llength $missing]}] [expr {[llength $missing] \
        ? "[llength $missing] register or macro clock pins not reached from the $clock_name port through buffers and gates, e.g. [lindex $missing 0]" \
        : "every register and macro clock pin reached from the $clock_name port, depths [lsort -integer [dict keys $by_depth]]"}]

    # skew over the registers, insertion delay over registers and macros
    set skew [expr {$latest - $earliest}]
    set skew_budget [expr {$skew_share * $period}]
    result "$clock_name skew" [expr {$skew <= $skew_budget}] \
        [format "%.1f ps over the registers, at most %.1f ps (%.0f%% of %.0f ps)" $skew $skew_budget [expr {100 * $skew_share}] $period]
    set all_times [concat $times $macro_times]
    set first [tcl::mathfunc::min {*}$all_times]
    set last [tcl::mathfunc::max {*}$all_times]
    result "$clock_name insertion" [expr {$last <= $insertion_share * $period}] \
        [format "%.1f to %.1f ps, at most %.1f ps (%.0f%% of the period)" $first $last [expr {$insertion_share * $period}] [expr {100 * $insertion_share}]]

    # Macros may be clocked apart from the registers on purpose, for hold at
    # their inputs; each stays within the skew budget of the registers' mean.
    if {[llength $macro_times]} {
        set register_mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        set farthest 0.0
        set farthest_pin ""
        foreach entry $macro_arrival($clock_name) {
            lassign $entry pin time
            if {abs($time - $register_mean) > abs($farthest)} {
                set farthest [expr {$time - $register_mean}]
                set farthest_pin $pin
            }
        }
        result "$clock_name macro clocks" [expr {abs($farthest) <= $skew_budget}] \
            [format "%d pins, %+.1f to %+.1f ps from the registers' mean, farthest %s, within %.1f ps" [llength $macro_times] \
                [expr {[tcl::mathfunc::min {*}$macro_times] - $register_mean}] [expr {[tcl::mathfunc::max {*}$macro_times] - $register_mean}] \
                $farthest_pin $skew_budget]
    }

    # port registers against their mean
    lassign $ports inputs outputs
    set data_pins [get_fanout -from [get_ports $inputs] -endpoints_only]
    set output_pins [get_fanin -to [get_ports $outputs] -startpoints_only]
    set registers {}
    foreach pin [concat $data_pins $output_pins] {
        if {[get_property $pin is_port]} continue
        set inst [get_property $pin instance]
        foreach clock_pin [get_pins -quiet -of_objects $inst -filter "is_register_clock == 1"] {
            dict set registers [get_full_name $clock_pin] [get_property $clock_pin arrival_max_rise]
        }
    }
    if {![dict size $registers]} {
        result "$clock_name port registers" 0 "no register found on the paths of the $clock_name ports"
        continue
    }
    set mean [expr {[tcl::mathop::+ {*}[dict values $registers]] / [dict size $registers]}]
    set port_depths {}
    dict for {pin time} $registers {
        set depth [expr {[dict exists $depths $pin] ? [dict get $depths $pin] : "-"}]
        dict lappend port_depths $depth $pin
    }
    lassign [spread [dict values $registers]] least - most
    note "$clock_name port window" [format "%d registers at depth %s, %.1f to %.1f ps, window %.1f ps; mean %.1f ps, %+.1f from the registers' mean; budget %.0f ps from their mean" \
        [dict size $registers] [join [lmap depth [lsort [dict keys $port_depths]] { string cat $depth " (" [llength [dict get $port_depths $depth]] ")" }] {, }] \
        $least $most [expr {$most - $least}] $mean [expr {$mean - $register_mean}] $port_budget]
    set worst 0.0
    set worst_pin ""
    dict for {pin time} $registers {
        set depth [expr {[dict exists $depths $pin] ? [dict get $depths $pin] : "-"}]
        puts $report [format "%s\t%s\t%s\t%.1f\t%+.1f\t%s" $corner $clock_name $pin $time [expr {$time - $mean}] $depth]
        if {abs($time - $mean) > abs($worst)} {
            set worst [expr {$time - $mean}]
            set worst_pin $pin
        }
    }
    result "$clock_name port registers" [expr {abs($worst) <= $port_budget}] \
        [format "%d registers, mean %.1f ps, farthest %+.1f ps (%s), within %.0f ps" \
            [dict size $registers] $mean $worst $worst_pin $port_budget]
}
close $report

if {[llength $failed]} {
    puts "clock_report: $corner FAIL ([join $failed {, }])"
    exit 1
}
puts "clock_report: $corner PASS"
