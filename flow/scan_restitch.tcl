# Restitch the scan chains along the clock tree's leaves. The chains were
# stitched by location before the tree, so about half of their hops joined
# flops on different leaf nets, and each such hop took hold cells. Each chain
# keeps its flops, its first and its last flop; the flops between are grouped
# by leaf net, the groups in the order of their place along the old chain.
set block [ord::get_db_block]

proc scan_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} { return $iterm }
    }
    return ""
}

proc is_repeater {inst} {
    if {[[$inst getMaster] isBlock]} { return 0 }
    set cell [get_cells [$inst getName]]
    expr {[get_property $cell is_buffer] || [get_property $cell is_inverter]}
}

# the clock gate above a leaf net, or the clock port for an ungated leaf
set gate_of_net {}
proc clock_gate {net} {
    global gate_of_net
    if {[dict exists $gate_of_net $net]} {
        return [dict get $gate_of_net $net]
    }
    set gate root
    set current $net
    while {1} {
        set driver [scan_driver $current]
        if {$driver eq ""} break
        set inst [$driver getInst]
        if {[get_property [get_cells [$inst getName]] is_clock_gate]} {
            set gate [$inst getName]
            break
        }
        if {![is_repeater $inst]} break
        set current [[$inst findITerm A] getNet]
    }
    dict set gate_of_net $net $gate
    return $gate
}

# the scan inputs and ports that a net reaches through buffers and inverters,
# which repairs put in as pairs
proc scan_loads {net} {
    set found {}
    set frontier [list $net]
    while {[llength $frontier]} {
        set next {}
        foreach current $frontier {
            foreach bterm [$current getBTerms] {
                if {[$bterm getIoType] eq "OUTPUT"} { lappend found [list port [$bterm getName]] }
            }
            foreach iterm [$current getITerms] {
                if {[$iterm getIoType] ne "INPUT"} continue
                set inst [$iterm getInst]
                if {[string match SDFH* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "SI"} {
                    lappend found [list flop $inst]
                } elseif {[is_repeater $inst]} {
                    foreach out [$inst getITerms] {
                        if {[$out getIoType] eq "OUTPUT" && [$out getNet] ne "NULL"} { lappend next [$out getNet] }
                    }
                }
            }
        }
        set frontier $next
    }
    return $found
}

set crossings_before 0
set crossings_after 0
set gate_crossings_before 0
set gate_crossings_after 0
set chain 0
while {[set port [$block findBTerm "scan_in\[$chain\]"]] ne "NULL"} {
    # the chain as stitched
    set order {}
    set loads [scan_loads [$port getNet]]
    while {1} {
        set flops [lsearch -all -inline -index 0 $loads flop]
        if {[llength $flops] != 1} {
            if {[llength $order] && [lsearch -index 0 $loads port] >= 0 && ![llength $flops]} break
            error "scan restitch: chain $chain branches or breaks after [llength $order] flops"
        }
        set inst [lindex $flops 0 1]
        lappend order $inst
        set loads [scan_loads [[$inst findITerm QN] getNet]]
    }

    # The flops between the ends, grouped by clock gate and within a gate by
    # leaf, each group in the order of its first flop on the old chain. A hop
    # between gates shares only the trunk, whose early and late derates cost
    # hold, so the chain crosses each gate once where it can. The first flop's
    # gate and leaf come first, the last flop's last.
    set first [lindex $order 0]
    set last [lindex $order end]
    set leaves {}
    set gate_leaves {}
    foreach inst [lrange $order 1 end-1] {
        set leaf [[$inst findITerm CLK] getNet]
        if {![dict exists $leaves $leaf]} {
            dict lappend gate_leaves [clock_gate $leaf] $leaf
        }
        dict lappend leaves $leaf $inst
    }
    set first_leaf [[$first findITerm CLK] getNet]
    set last_leaf [[$last findITerm CLK] getNet]
    set first_gate [clock_gate $first_leaf]
    set last_gate [clock_gate $last_leaf]
    set gate_order [list $first_gate]
    foreach gate [dict keys $gate_leaves] {
        if {$gate ne $first_gate && $gate ne $last_gate} { lappend gate_order $gate }
    }
    if {$last_gate ne $first_gate} {
        lappend gate_order $last_gate
    }
    set new_order [list $first]
    foreach gate $gate_order {
        if {![dict exists $gate_leaves $gate]} continue
        set members [dict get $gate_leaves $gate]
        set ordered {}
        if {$first_leaf in $members} { lappend ordered $first_leaf }
        foreach leaf $members {
            if {$leaf ne $first_leaf && $leaf ne $last_leaf} { lappend ordered $leaf }
        }
        if {$last_leaf in $members && $last_leaf ne $first_leaf} { lappend ordered $last_leaf }
        foreach leaf $ordered {
            lappend new_order {*}[dict get $leaves $leaf]
        }
    }
    lappend new_order $last
    if {[llength $new_order] != [llength $order]} {
        error "scan restitch: chain $chain lost flops"
    }

    # each scan input straight from the flop before it
    for {set index 1} {$index < [llength $order]} {incr index} {
        set leaf [[[lindex $order $index] findITerm CLK] getNet]
        set previous [[[lindex $order [expr {$index - 1}]] findITerm CLK] getNet]
        if {$leaf ne $previous} { incr crossings_before }
        if {[clock_gate $leaf] ne [clock_gate $previous]} { incr gate_crossings_before }
        set leaf [[[lindex $new_order $index] findITerm CLK] getNet]
        set previous [[[lindex $new_order [expr {$index - 1}]] findITerm CLK] getNet]
        if {$leaf ne $previous} { incr crossings_after }
        if {[clock_gate $leaf] ne [clock_gate $previous]} { incr gate_crossings_after }
    }
    for {set index 1} {$index < [llength $new_order]} {incr index} {
        set scan_input [[lindex $new_order $index] findITerm SI]
        $scan_input disconnect
        $scan_input connect [[[lindex $new_order [expr {$index - 1}]] findITerm QN] getNet]
    }
    incr chain
}

# repeaters left driving nothing, the spares kept
source $::env(BLOCK_DIR)/spares.tcl
set removed 0
set again 1
while {$again} {
    set again 0
    foreach inst [$block getInsts] {
        if {[string match ${spare_prefix}* [$inst getName]]} continue
        if {![is_repeater $inst]} continue
        set net [[$inst findITerm Y] getNet]
        if {[llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]} {
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $net
            incr removed
            set again 1
        }
    }
}
puts "scan restitch: $chain chains, hops between leaves $crossings_before before and $crossings_after after,\
    between clock gates $gate_crossings_before before and $gate_crossings_after after, $removed repeaters removed"
