# Insertion delay and spread of each clock's registers, the macros against
# them, and the registers at the ports against their clock's mean. Arrivals
# are midway between early and late, as the port budgets count them.
set report [open $clock_report a]
puts $report "== $clock_report_title"

proc arrival_at {pin clock corner} {
    with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
    if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        return [list $early $late]
    }
    return {}
}

proc stats {values} {
    set sorted [lsort -real $values]
    list [lindex $sorted 0] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [lindex $sorted end]
}

set port_cells {}
foreach port [get_ports $port_register_ports] {
    if {[get_property $port direction] eq "input"} {
        set found [get_fanout -from $port -endpoints_only -only_cells]
    } else {
        set found [get_fanin -to $port -startpoints_only -only_cells]
    }
    foreach cell $found {
        if {[get_full_name $cell] ne ""} { dict set port_cells [get_full_name $cell] [get_full_name $port] }
    }
}

foreach clock [all_clocks] {
    set clock_name [get_name $clock]
    foreach corner $corners {
        set mids {}
        set lates {}
        set port_mids {}
        foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
            set cell [$pin instance]
            if {[get_property $cell is_macro] || [get_property $cell is_memory] || [get_property $cell is_clock_gate]} continue
            set times [arrival_at $pin $clock_name $corner]
            if {![llength $times]} continue
            lassign $times early late
            set mid [expr {($early + $late) / 2}]
            lappend mids $mid
            lappend lates $late
            if {[dict exists $port_cells [get_full_name $cell]]} {
                lappend port_mids [list $mid [get_full_name $cell] [dict get $port_cells [get_full_name $cell]]]
            }
        }
        if {![llength $mids]} continue
        lassign [stats $lates] least mean most
        set mean_mid [expr {[tcl::mathop::+ {*}$mids] / [llength $mids]}]
        puts $report [format "%s %s: %d registers, insertion %.1f to %.1f ps (mean %.1f, late), spread %.1f ps, mean arrival %.1f ps" \
            $clock_name $corner [llength $mids] $least $most $mean [expr {$most - $least}] $mean_mid]

        # registers at the ports, against their own mean as the window counts
        # them, and that mean against the mean of all registers
        if {[llength $port_mids]} {
            set port_mean [expr {[tcl::mathop::+ {*}[lmap entry $port_mids { lindex $entry 0 }]] / [llength $port_mids]}]
            set worst 0.0
            set worst_cell ""
            set outside 0
            foreach entry $port_mids {
                lassign $entry mid cell port
                set off [expr {$mid - $port_mean}]
                if {abs($off) > $port_register_window} { incr outside }
                if {abs($off) > abs($worst)} {
                    set worst $off
                    set worst_cell "$cell ($port)"
                }
            }
            puts $report [format "%s %s: %d port registers, mean %+.1f ps from the mean of all, farthest %+.1f ps from their mean at %s, %d outside %d ps" \
                $clock_name $corner [llength $port_mids] [expr {$port_mean - $mean_mid}] $worst $worst_cell $outside $port_register_window]
        }

        # macros
        set macro_offsets {}
        foreach inst [$block getInsts] {
            if {![[$inst getMaster] isBlock]} continue
            foreach iterm [$inst getITerms] {
                if {[$iterm getSigType] ne "CLOCK"} continue
                set times [arrival_at [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"] $clock_name $corner]
                if {![llength $times]} continue
                lappend macro_offsets [expr {([lindex $times 0] + [lindex $times 1]) / 2 - $mean_mid}]
            }
        }
        if {[llength $macro_offsets]} {
            lassign [stats $macro_offsets] least mean most
            puts $report [format "%s %s: %d macro clock pins, %+.1f to %+.1f ps from the mean (mean %+.1f)" \
                $clock_name $corner [llength $macro_offsets] $least $most $mean]
        }
    }
}

# the tree's cells, and each clock gate's distance from its registers
set buffers 0
set gate_distances {}
foreach inst [$block getInsts] {
    set cell [get_cells -quiet [$inst getName]]
    if {$cell eq ""} continue
    if {[get_property $cell is_clock_gate]} {
        set xs {}
        set ys {}
        foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
            if {[$iterm getIoType] ne "INPUT"} continue
            lassign [[$iterm getInst] getLocation] x y
            lappend xs $x
            lappend ys $y
        }
        if {[llength $xs]} {
            lassign [$inst getLocation] x y
            lappend gate_distances [expr {double(abs($x - [tcl::mathop::+ {*}$xs] / [llength $xs]) + abs($y - [tcl::mathop::+ {*}$ys] / [llength $ys])) / [$block getDbUnitsPerMicron]}]
        }
    } elseif {[get_property $cell is_buffer] && [regexp {^clk(buf|net)_|^(macro|port)_clock_} [$inst getName]]} {
        incr buffers
    }
}
lassign [stats $gate_distances] least mean most
puts $report [format "tree: %d buffers; %d clock gates, %.1f um from the middle of their first loads on average, %.1f um at most" \
    $buffers [llength $gate_distances] $mean $most]
with_output_to_variable skew { report_clock_skew }
puts $report $skew
close $report
