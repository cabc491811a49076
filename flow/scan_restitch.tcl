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

    # the flops between the ends, grouped by leaf in the order of each leaf's
    # first flop on the old chain
    set first [lindex $order 0]
    set last [lindex $order end]
    set groups {}
    foreach inst [lrange $order 1 end-1] {
        dict lappend groups [[$inst findITerm CLK] getNet] $inst
    }
    set first_leaf [[$first findITerm CLK] getNet]
    set last_leaf [[$last findITerm CLK] getNet]
    set new_order [list $first]
    if {[dict exists $groups $first_leaf]} {
        lappend new_order {*}[dict get $groups $first_leaf]
    }
    dict for {leaf members} $groups {
        if {$leaf ne $first_leaf && $leaf ne $last_leaf} { lappend new_order {*}$members }
    }
    if {$last_leaf ne $first_leaf && [dict exists $groups $last_leaf]} {
        lappend new_order {*}[dict get $groups $last_leaf]
    }
    lappend new_order $last
    if {[llength $new_order] != [llength $order]} {
        error "scan restitch: chain $chain lost flops"
    }

    # each scan input straight from the flop before it
    for {set index 1} {$index < [llength $order]} {incr index} {
        if {[[[lindex $order $index] findITerm CLK] getNet] ne [[[lindex $order [expr {$index - 1}]] findITerm CLK] getNet]} {
            incr crossings_before
        }
        if {[[[lindex $new_order $index] findITerm CLK] getNet] ne [[[lindex $new_order [expr {$index - 1}]] findITerm CLK] getNet]} {
            incr crossings_after
        }
    }
    for {set index 1} {$index < [llength $new_order]} {incr index} {
        set scan_input [[lindex $new_order $index] findITerm SI]
        $scan_input disconnect
        $scan_input connect [[[lindex $new_order [expr {$index - 1}]] findITerm QN] getNet]
    }
    incr chain
}

# repeaters left driving nothing
set removed 0
set again 1
while {$again} {
    set again 0
    foreach inst [$block getInsts] {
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
puts "scan restitch: $chain chains, hops between leaves $crossings_before before and $crossings_after after, $removed repeaters removed"
