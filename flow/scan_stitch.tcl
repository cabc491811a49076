# Stitch the scan flops into chains by location: 15 chains on clk and one on
# pclk. The clk flops are cut into vertical stripes of equal count; each chain
# runs up the west half of its stripe and down the east half, so that it starts
# and ends near the south edge where its ports stand.
set block [ord::get_db_block]
set db [ord::get_db]
set core_chains 15

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

# the port that a net comes from through buffers, inverters and clock gates
proc source_port {net} {
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        set bterms [$net getBTerms]
        if {[llength $bterms]} { return [[lindex $bterms 0] getName] }
        set driver [driver_of $net]
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

# the flops and ports that reach a net through a few levels of logic
proc data_sources {net} {
    set sources {}
    set frontier [list $net]
    set seen {}
    for {set level 0} {$level < 6 && [llength $frontier]} {incr level} {
        set next {}
        foreach net $frontier {
            if {$net eq "NULL" || [dict exists $seen $net]} continue
            dict set seen $net 1
            foreach bterm [$net getBTerms] {
                lappend sources [list port [$bterm getName]]
            }
            set driver [driver_of $net]
            if {$driver eq ""} continue
            set inst [$driver getInst]
            if {[string match SDFH* [[$inst getMaster] getName]]} {
                lappend sources [list flop $inst]
                continue
            }
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} { lappend next [$iterm getNet] }
            }
        }
        set frontier $next
    }
    return $sources
}

# scan flops and their clocks
# the spare flops stay out of the chains
source $::env(BLOCK_DIR)/spares.tcl
set flops {}
foreach inst [$block getInsts] {
    if {[string match ${spare_prefix}* [$inst getName]]} continue
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        set clock [source_port [[$inst findITerm CLK] getNet]]
        if {$clock ni {clk pclk}} {
            error "scan: [$inst getName] is clocked from '$clock', not clk or pclk"
        }
        set domain($inst) $clock
        lappend flops $inst
    }
}

# synchronizer stages, which must not end a chain: a flop that a reset port or
# a flop of the other clock reaches through a few gates, and the flop behind it
set no_end {}
foreach inst $flops {
    foreach source [data_sources [[$inst findITerm D] getNet]] {
        lassign $source kind from
        if {($kind eq "port" && $from in {rst_n presetn}) || ($kind eq "flop" && $domain($from) ne $domain($inst))} {
            lappend no_end $inst
            break
        }
    }
}
set first_stages $no_end
foreach inst $flops {
    if {$inst in $no_end} continue
    foreach source [data_sources [[$inst findITerm D] getNet]] {
        if {[lindex $source 0] eq "flop" && [lindex $source 1] in $first_stages} {
            lappend no_end $inst
            break
        }
    }
}
puts "scan: [llength $flops] flops, [llength $no_end] synchronizer stages kept off the chain ends"

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# order one stripe: up the west half, down the east half
proc snake {insts} {
    set by_x [lsort -integer -index 1 [lmap inst $insts { list $inst {*}[centre $inst] }]]
    set half [expr {[llength $by_x] / 2}]
    set up [lsort -integer -index 2 [lrange $by_x 0 [expr {$half - 1}]]]
    set down [lsort -integer -decreasing -index 2 [lrange $by_x $half end]]
    lmap entry [concat $up $down] { lindex $entry 0 }
}

set core_flops [lsearch -all -inline -exact -not [lmap inst $flops { expr {$domain($inst) eq "clk" ? $inst : ""} }] ""]
set apb_flops [lsearch -all -inline -exact -not [lmap inst $flops { expr {$domain($inst) eq "pclk" ? $inst : ""} }] ""]
set by_x [lmap entry [lsort -integer -index 1 [lmap inst $core_flops { list $inst {*}[centre $inst] }]] { lindex $entry 0 }]
set chains {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
    set first [expr {$chain * [llength $by_x] / $core_chains}]
    set last [expr {($chain + 1) * [llength $by_x] / $core_chains - 1}]
    lappend chains [snake [lrange $by_x $first $last]]
}
lappend chains [snake $apb_flops]

set buffer_master [$db findMaster $scan_buffer]
set chain 0
foreach order $chains {
    if {![llength $order]} {
        error "scan: chain $chain has no flops"
    }
    # move the last flop that may end the chain to its end
    for {set index [expr {[llength $order] - 1}]} {$index >= 0 && [lindex $order $index] in $no_end} {incr index -1} {}
    if {$index < 0} {
        error "scan: chain $chain holds only synchronizer stages"
    }
    set order [concat [lreplace $order $index $index] [list [lindex $order $index]]]

    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    foreach inst $order {
        set scan_input [$inst findITerm SI]
        if {[$scan_input getNet] ne "NULL"} { $scan_input disconnect }
        $scan_input connect $previous
        set previous [[$inst findITerm QN] getNet]
    }

    # the scan output was tied low until now: its port buffer, or a new one,
    # takes the last flop instead
    set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set driver [driver_of $port_net]
    if {$driver ne "" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
        set buffer [$driver getInst]
        [$buffer findITerm A] disconnect
    } else {
        if {$driver ne ""} { $driver disconnect }
        set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
        [$buffer findITerm Y] connect $port_net
        $buffer setLocation {*}[[lindex $order end] getLocation]
        $buffer setPlacementStatus PLACED
    }
    [$buffer findITerm A] connect $previous
    puts "scan: chain $chain on $domain([lindex $order 0]), [llength $order] flops, ends at [[lindex $order end] getName]"
    incr chain
}

# tie cells that now drive nothing, the spares' kept
foreach inst [$block getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} continue
    if {[string match ${spare_prefix}* [$inst getName]]} continue
    set output_net NULL
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { set output_net [$iterm getNet] }
    }
    if {$output_net eq "NULL" || [llength [$output_net getITerms]] + [llength [$output_net getBTerms]] <= 1} {
        puts "scan: removed [$inst getName], which drives nothing"
        odb::dbInst_destroy $inst
        if {$output_net ne "NULL"} { odb::dbNet_destroy $output_net }
    }
}
global_connect
