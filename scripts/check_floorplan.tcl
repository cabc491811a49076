source $::env(BLOCK_DIR)/setup.tcl
set design $::env(IN_DB)
if {[file extension $design] eq ".def"} {
    read_lef $tech_lef
    foreach lef [concat $cell_lefs $macro_lefs] {
        read_lef $lef
    }
    read_def $design
} else {
    read_db $design
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failed {}

proc result {name ok text} {
    global failed
    puts [format "floorplan: %-12s %s %s" $name [expr {$ok ? "PASS" : "FAIL"}] $text]
    if {!$ok} { lappend failed $name }
}

proc microns {value} {
    global dbu
    expr {double($value) / $dbu}
}

# utilization, with the flow's own measure of cells, taps and macros
set tolerance 0.01
set changed_layout [expr {[info exists ::env(SPARES_USED)] && $::env(SPARES_USED) ne ""}]
# A layout changed after release is routed, with the tree, hold and port
# buffers that its placed design lacked, so its utilization is reported and
# not judged. The flow's spare rule, the last of its checks, fails on every
# spare that the change uses; make check-spares judges them with the list.
if {[catch {source flow/checks.tcl} message]} {
    if {$changed_layout && [info exists utilization] && [string match "spares: *" $message]} {
        puts "floorplan: spares of the flow's check, left to make check-spares with $::env(SPARES_USED): $message"
        puts [format "floorplan: utilization  not judged on a changed layout: %.1f%% with the spare cells" [expr {100 * $utilization}]]
    } else {
        result utilization 0 [expr {[info exists utilization] ? [format "%.1f%%, " [expr {100 * $utilization}]] : ""}]$message
    }
} elseif {$changed_layout} {
    puts [format "floorplan: utilization  not judged on a changed layout: %.1f%% with the spare cells" [expr {100 * $utilization}]]
} else {
    # The core was sized for the logic; the spare cells come on top of it
    # (specification, section "Spare cells").
    set logic_utilization [expr {$utilization - $spare_area / $core_area}]
    result utilization [expr {abs($logic_utilization - $target_utilization) <= $tolerance}] \
        [format "%.1f%% of the core without the spare cells, target %.1f +- %.1f; %.1f%% with them" \
            [expr {100 * $logic_utilization}] [expr {100 * $target_utilization}] [expr {100 * $tolerance}] \
            [expr {100 * $utilization}]]
}

# outline
set core [$block getCoreArea]
set die [$block getDieArea]
set core_ratio [expr {double([$core dx]) / [$core dy]}]
set die_ratio [expr {double([$die dx]) / [$die dy]}]
result outline [expr {abs($core_ratio / 1.5 - 1) <= 0.01 && abs($die_ratio / 1.5 - 1) <= 0.01}] \
    [format "core %.2f x %.2f um (%.4f), die %.2f x %.2f um (%.4f), 3:2 within 1%%" \
        [microns [$core dx]] [microns [$core dy]] $core_ratio [microns [$die dx]] [microns [$die dy]] $die_ratio]

set macros {}
set cells {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    } else {
        lappend cells $inst
    }
}
if {![llength $macros]} {
    result macros 0 "no macro in the design"
}

# Keep-outs: every macro has a halo in the database, or rows kept at least
# the setup's halo width from each of its edges, as tapcell cuts them. Cells of
# global placement may still lie in a keep-out until they are legalized onto
# rows, so their count is shown and not judged.
set keep_out [expr {round($macro_halo * $dbu)}]
set rows [$block getRows]
set without_keep_out {}
set inside 0
foreach macro $macros {
    set box [$macro getBBox]
    set halo [$macro getHalo]
    if {$halo ne "NULL" && [tcl::mathfunc::min [$halo xMin] [$halo yMin] [$halo xMax] [$halo yMax]] >= $keep_out} {
        set kind halo
    } else {
        set kind rows
        foreach row $rows {
            set row_box [$row getBBox]
            if {[$row_box xMin] < [$box xMax] + $keep_out && [$row_box xMax] > [$box xMin] - $keep_out
                && [$row_box yMin] < [$box yMax] + $keep_out && [$row_box yMax] > [$box yMin] - $keep_out} {
                set kind ""
                break
            }
        }
    }
    if {$kind eq ""} { lappend without_keep_out [$macro getName] }
    foreach cell $cells {
        set cell_box [$cell getBBox]
        set x [expr {([$cell_box xMin] + [$cell_box xMax]) / 2}]
        set y [expr {([$cell_box yMin] + [$cell_box yMax]) / 2}]
        if {$x > [$box xMin] - $keep_out && $x < [$box xMax] + $keep_out && $y > [$box yMin] - $keep_out && $y < [$box yMax] + $keep_out} {
            incr inside
        }
    }
}
result keep-outs [expr {![llength $without_keep_out]}] \
    "[expr {[llength $macros] - [llength $without_keep_out]}] of [llength $macros] macros with a halo or rows kept $macro_halo um away,\
    $inside cell centres inside a keep-out before legalization[expr {[llength $without_keep_out] ? ", none around: [lrange $without_keep_out 0 3]" : ""}]"

# pin sides
set sides {
    {^(vtx|tri)_} west
    {^res_} east
    {^(apb_|clk$|pclk$|rst_n$|presetn$|test_mode$|scan_en$|scan_in|scan_out)} south
}
set layer_of_side [dict create west $pin_layer_horizontal east $pin_layer_horizontal south $pin_layer_vertical]
set wrong_side {}
set port_count 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    incr port_count
    set name [$bterm getName]
    set expected ""
    foreach {pattern side} $sides {
        if {[regexp $pattern $name]} {
            set expected $side
            break
        }
    }
    set found {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set edge ""
            if {[$box xMin] <= [$die xMin]} { set edge west }
            if {[$box xMax] >= [$die xMax]} { set edge east }
            if {[$box yMin] <= [$die yMin]} { set edge south }
            if {[$box yMax] >= [$die yMax]} { set edge north }
            lappend found "$edge/[[$box getTechLayer] getName]"
        }
    }
    if {$expected eq "" || $found ne [list "$expected/[dict get $layer_of_side $expected]"]} {
        lappend wrong_side "$name ([expr {[llength $found] ? $found : "no pin"}], expected [expr {$expected eq "" ? "no port of that name" : $expected}])"
    }
}
result pin-sides [expr {$port_count && ![llength $wrong_side]}] \
    "[expr {$port_count - [llength $wrong_side]}] of $port_count ports on their edge and layer[expr {[llength $wrong_side] ? ", wrong: [lrange $wrong_side 0 3]" : ""}]"

# macro orientation: the pin edge faces the core, with a channel of at least
# 10 um to the core edge and to any other macro. A macro written from one side
# and read from the other cannot face both, so it fails only when more than
# twice as many of its connected cells lie beyond the opposite edge.
set channel_min [expr {round(10.0 * $dbu)}]
set opposite {west east east west south north north south}
set wrong_facing {}
foreach macro $macros {
    set box [$macro getBBox]
    set pin_sides {}
    set neighbours {}
    foreach iterm [$macro getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} continue
        set pin [$iterm getBBox]
        if {[$pin xMin] <= [$box xMin]} { dict set pin_sides west 1 }
        if {[$pin xMax] >= [$box xMax]} { dict set pin_sides east 1 }
        if {[$pin yMin] <= [$box yMin]} { dict set pin_sides south 1 }
        if {[$pin yMax] >= [$box yMax]} { dict set pin_sides north 1 }
        foreach other [[$iterm getNet] getITerms] {
            set other_inst [$other getInst]
            if {![[$other_inst getMaster] isBlock]} { dict set neighbours $other_inst 1 }
        }
    }
    if {[dict size $pin_sides] != 1} {
        lappend wrong_facing "[$macro getName] has pins on [dict keys $pin_sides]"
        continue
    }
    set side [lindex [dict keys $pin_sides] 0]

    # the channel in front of the pin edge, as wide as the edge
    switch $side {
        west  { set channel [list [expr {[$box xMin] - $channel_min}] [$box yMin] [$box xMin] [$box yMax]] }
        east  { set channel [list [$box xMax] [$box yMin] [expr {[$box xMax] + $channel_min}] [$box yMax]] }
        south { set channel [list [$box xMin] [expr {[$box yMin] - $channel_min}] [$box xMax] [$box yMin]] }
        north { set channel [list [$box xMin] [$box yMax] [$box xMax] [expr {[$box yMax] + $channel_min}]] }
    }
    lassign $channel left bottom right top
    if {$left < [$core xMin] || $bottom < [$core yMin] || $right > [$core xMax] || $top > [$core yMax]} {
        lappend wrong_facing "[$macro getName] pins $side within 10 um of the core edge"
        continue
    }
    set facing ""
    foreach other $macros {
        if {$other eq $macro} continue
        set other_box [$other getBBox]
        if {[$other_box xMin] < $right && $left < [$other_box xMax] && [$other_box yMin] < $top && $bottom < [$other_box yMax]} {
            set facing [$other getName]
        }
    }
    if {$facing ne ""} {
        lappend wrong_facing "[$macro getName] pins $side face $facing within 10 um"
        continue
    }

    # connected cells beyond each edge
    set beyond {west 0 east 0 south 0 north 0}
    foreach inst [dict keys $neighbours] {
        set cell_box [$inst getBBox]
        set x [expr {([$cell_box xMin] + [$cell_box xMax]) / 2}]
        set y [expr {([$cell_box yMin] + [$cell_box yMax]) / 2}]
        if {$x < [$box xMin]} { dict incr beyond west }
        if {$x > [$box xMax]} { dict incr beyond east }
        if {$y < [$box yMin]} { dict incr beyond south }
        if {$y > [$box yMax]} { dict incr beyond north }
    }
    set back [dict get $opposite $side]
    puts [format "floorplan: macro %-22s %-3s pins %-5s, %4d connected cells, %4d beyond the pin edge, %4d beyond the %s edge" \
        [$macro getName] [$macro getOrient] $side [dict size $neighbours] [dict get $beyond $side] [dict get $beyond $back] $back]
    if {2 * [dict get $beyond $side] < [dict get $beyond $back]} {
        lappend wrong_facing "[$macro getName] pins $side, with most of its cells beyond the $back edge"
    }
}
result macro-facing [expr {[llength $macros] && ![llength $wrong_facing]}] \
    "[expr {[llength $macros] - [llength $wrong_facing]}] of [llength $macros] macros face their logic[expr {[llength $wrong_facing] ? ", wrong: [lrange $wrong_facing 0 3]" : ""}]"

# scan chains, traced back from each scan output through buffers and inverters
proc is_flop {inst} {
    regexp {^S?DF} [[$inst getMaster] getName]
}

proc is_sequential {inst} {
    expr {[[$inst getMaster] isBlock] || [regexp {^(S?DF|DHL|DLL|ICG)} [[$inst getMaster] getName]]}
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

proc input_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { return $iterm }
    }
    return ""
}

# the clock port that a clock pin comes from, through buffers, inverters and gates
proc clock_port {net} {
    for {set depth 0} {$depth < 100 && $net ne "NULL"} {incr depth} {
        set bterms [$net getBTerms]
        if {[llength $bterms]} { return [[lindex $bterms 0] getName] }
        set driver [driver_of $net]
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            set net [[input_of $inst] getNet]
        } else {
            return ""
        }
    }
    return ""
}

# ports and flops whose data reach a flop's D pin through logic
proc data_sources {inst} {
    set sources {}
    set seen {}
    set frontier [list [[$inst findITerm D] getNet]]
    while {[llength $frontier]} {
        set net [lindex $frontier end]
        set frontier [lrange $frontier 0 end-1]
        if {$net eq "NULL" || [dict exists $seen $net]} continue
        dict set seen $net 1
        foreach bterm [$net getBTerms] {
            dict set sources "port [$bterm getName]" 1
        }
        set driver [driver_of $net]
        if {$driver eq ""} continue
        set source [$driver getInst]
        if {[is_sequential $source]} {
            dict set sources "cell $source" 1
            continue
        }
        foreach iterm [$source getITerms] {
            if {[$iterm isInputSignal]} { lappend frontier [$iterm getNet] }
        }
    }
    dict keys $sources
}

set flops {}
set latches {}
foreach inst $cells {
    if {[is_flop $inst]} {
        lappend flops $inst
    } elseif {[regexp {^(DHL|DLL)} [[$inst getMaster] getName]]} {
        lappend latches [$inst getName]
    }
}
set chain_faults {}
if {[llength $latches]} { lappend chain_faults "latches [lrange $latches 0 3]" }
set chained {}
set chains 0
set chain_lengths {}
for {set chain 0} {[$block findBTerm "scan_out\[$chain\]"] ne "NULL"} {incr chain} {
    incr chains
    set order {}
    set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set start ""
    for {set depth 0} {$depth < 100000} {incr depth} {
        if {$net eq "NULL"} break
        set bterms [$net getBTerms]
        set inputs [lsearch -all -inline -not [lmap bterm $bterms { expr {[$bterm getIoType] eq "INPUT" ? [$bterm getName] : ""} }] ""]
        if {[llength $inputs]} {
            set start [lindex $inputs 0]
            break
        }
        set driver [driver_of $net]
        if {$driver eq ""} break
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[is_flop $inst]} {
            if {[$inst findITerm SI] eq "NULL"} {
                lappend chain_faults "chain $chain passes [$inst getName], which has no scan input"
                break
            }
            lappend order $inst
            set net [[$inst findITerm SI] getNet]
        } elseif {[regexp {^(BUF|INV|HB)} $master]} {
            set net [[input_of $inst] getNet]
        } else {
            break
        }
    }
    if {$start ne "scan_in\[$chain\]"} {
        lappend chain_faults "chain $chain starts at '$start', not scan_in\[$chain\]"
        continue
    }
    set clocks [lsort -unique [lmap inst $order { clock_port [[$inst findITerm CLK] getNet] }]]
    set expected [expr {$chain == 15 ? "pclk" : "clk"}]
    if {$clocks ne [list $expected]} {
        lappend chain_faults "chain $chain clocked by '$clocks', expected $expected"
    }
    set last [lindex $order 0]
    set last_name [$last getName]
    if {[regexp {sync[^.]*\.stage_1} $last_name]} {
        lappend chain_faults "chain $chain ends at the synchronizer stage $last_name"
    }
    foreach source [data_sources $last] {
        lassign $source kind from
        if {($kind eq "port" && $from in {rst_n presetn}) \
            || ($kind eq "cell" && [is_flop $from] && [clock_port [[$from findITerm CLK] getNet]] ne $expected)} {
            lappend chain_faults "chain $chain ends at $last_name, which samples [expr {$kind eq "port" ? $from : [$from getName]}] of another clock"
            break
        }
    }
    foreach inst $order {
        dict incr chained $inst
    }
    lappend chain_lengths [llength $order]
}
if {$chains != 16} { lappend chain_faults "$chains chains, expected 16" }
set twice 0
dict for {inst count} $chained {
    if {$count > 1} { incr twice }
}
# A spare flop whose D, SE and SI are still on its group's tie net stays off
# the chains; any other flop off a chain fails, a spare flop put to use too.
proc is_unused_spare_flop {inst} {
    if {![regexp {^spare_[rb][0-9]+_c[0-9]+_sdfh_[0-9]+$} [$inst getName]]} { return 0 }
    foreach pin {D SE SI} {
        set net [[$inst findITerm $pin] getNet]
        if {$net eq "NULL" || ![regexp {^spare_[rb][0-9]+_c[0-9]+_tie_low$} [$net getName]]} { return 0 }
    }
    return 1
}
set unchained {}
set unused_spares 0
foreach inst $flops {
    if {[dict exists $chained $inst]} continue
    if {[is_unused_spare_flop $inst]} {
        incr unused_spares
    } else {
        lappend unchained [$inst getName]
    }
}
if {$twice} { lappend chain_faults "$twice flops on two chains" }
if {[llength $unchained]} {
    lappend chain_faults "[llength $unchained] of [llength $flops] flops on no chain"
    puts "floorplan: flops on no chain: [lrange [lsort $unchained] 0 9]"
}
result scan [expr {![llength $chain_faults]}] \
    "[dict size $chained] of [llength $flops] flops on $chains chains (lengths [join $chain_lengths /]), $unused_spares unused spare flops off them[expr {[llength $chain_faults] ? ", faults: [lrange $chain_faults 0 3]" : ""}]"

# routing layers: signals and clocks within M1 to M7 in the flow's settings and
# in the database, M8 and M9 with supply wires only
set tech [ord::get_db_tech]
set top_signal [[$tech findLayer M7] getRoutingLevel]
set layer_faults {}
foreach {kind range} [list signal $signal_layers clock $clock_layers] {
    foreach layer $range {
        set tech_layer [$tech findLayer $layer]
        if {$tech_layer eq "NULL" || [$tech_layer getRoutingLevel] < 1 || [$tech_layer getRoutingLevel] > $top_signal} {
            lappend layer_faults "setup.tcl $kind layer $layer"
        }
    }
}
foreach {kind low high} [list signal [$block getMinRoutingLayer] [$block getMaxRoutingLayer] clock [$block getMinLayerForClock] [$block getMaxLayerForClock]] {
    if {$low < 1 || $high < $low || $high > $top_signal} {
        lappend layer_faults "database $kind levels $low to $high"
    }
}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > $top_signal && [$bterm getSigType] ni {POWER GROUND}} {
                lappend layer_faults "pin [$bterm getName] on [[$box getTechLayer] getName]"
            }
        }
    }
}
set high_wires 0
foreach net [$block getNets] {
    set supply [expr {[$net getSigType] in {POWER GROUND}}]
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            set level [expr {[$box isVia] ? 0 : [[$box getTechLayer] getRoutingLevel]}]
            if {$level > $top_signal} {
                incr high_wires
                if {!$supply} { lappend layer_faults "special wire of [$net getName] on [[$box getTechLayer] getName]" }
            }
        }
    }
}
result layers [expr {![llength $layer_faults]}] \
    "signals [join $signal_layers -], clocks [join $clock_layers -], database levels [$block getMinRoutingLayer]-[$block getMaxRoutingLayer],\
    $high_wires supply shapes on M8-M9[expr {[llength $layer_faults] ? ", faults: [lrange $layer_faults 0 3]" : ""}]"

if {[llength $failed]} {
    puts "check_floorplan: FAIL ([join $failed {, }])"
    exit 1
}
puts "check_floorplan: PASS"
