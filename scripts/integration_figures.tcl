source $::env(BLOCK_DIR)/setup.tcl
set_thread_count $thread_count
set corner $::env(CORNER)
set figures $::env(FIGURES)

# the typical views of the slow corner's files, as for the hand-off views
set liberty(typical) [string map {_SS_ _TT_} $liberty(slow)]
source flow/recovery_views.tcl
if {![info exists liberty($corner)]} {
    error "integration: no Liberty files for the corner '$corner'"
}
define_corners $corner
foreach lib [concat $liberty($corner) $macro_libs] {
    read_liberty -corner $corner $lib
}
read_db $::env(IN_DB)
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)
puts "integration: $::env(IN_DB) with $::env(SPEF) at the $corner corner"

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]

proc microns {value} {
    global dbu
    expr {double($value) / $dbu}
}

proc stats {values} {
    set sorted [lsort -real $values]
    list [lindex $sorted 0] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [lindex $sorted end]
}

# Ranges of whole numbers, such as "0..63"; a list that is not one range is
# given as it is.
proc index_range {indices} {
    if {[llength $indices] == 1} { return [lindex $indices 0] }
    set step [expr {[lindex $indices 1] - [lindex $indices 0]}]
    if {abs($step) != 1} { return [join $indices ,] }
    for {set i 1} {$i < [llength $indices]} {incr i} {
        if {[lindex $indices $i] - [lindex $indices $i-1] != $step} { return [join $indices ,] }
    }
    return "[lindex $indices 0]..[lindex $indices end]"
}

# Pin names in their order along the edge, bus bits joined into ranges, and
# two buses that alternate bit by bit joined into one pair.
proc pin_order {names} {
    set runs {}
    foreach name $names {
        if {[regexp {^(.*)\[([0-9]+)\]$} $name -> bus bit]} {
            if {[llength $runs] && [lindex $runs end 0] eq $bus} {
                lset runs end 1 [concat [lindex $runs end 1] $bit]
                continue
            }
            lappend runs [list $bus $bit]
        } else {
            lappend runs [list $name {}]
        }
    }
    if {[llength $runs] >= 4 && [llength $runs] % 2 == 0} {
        set first [lindex $runs 0 0]
        set second [lindex $runs 1 0]
        set alternating 1
        set bits {}
        foreach {a b} $runs {
            if {[lindex $a 0] ne $first || [lindex $b 0] ne $second || [lindex $a 1] ne [lindex $b 1] || [llength [lindex $a 1]] != 1} {
                set alternating 0
                break
            }
            lappend bits [lindex $a 1]
        }
        if {$alternating} {
            return "$first\[i\], $second\[i\] for i = [index_range $bits]"
        }
    }
    set words {}
    foreach run $runs {
        lassign $run bus bits
        if {[llength $bits]} {
            lappend words "$bus\[[index_range $bits]\]"
        } else {
            lappend words $bus
        }
    }
    join $words ", "
}

proc matches {name patterns} {
    foreach pattern $patterns {
        if {[string match $pattern $name]} { return 1 }
    }
    return 0
}

if {"layout" in $figures} {
    set core [$block getCoreArea]
    puts [format "outline: die %.3f x %.3f um, core %.3f x %.3f um at (%.3f, %.3f)" $die_width $die_height \
        [microns [$core dx]] [microns [$core dy]] [microns [$core xMin]] [microns [$core yMin]]]

    # pins by interface
    set interfaces {
        "vertex stream" {vtx_*}
        "triangle stream" {tri_*}
        "result stream" {res_*}
        "scan chains" {scan_in* scan_out*}
        "test controls" {test_mode scan_en}
        "core clock and reset" {clk rst_n}
        "APB clock, reset and bus" {pclk presetn apb_*}
    }
    set counted 0
    foreach {interface patterns} $interfaces {
        set pins {}
        foreach bterm [$block getBTerms] {
            set name [$bterm getName]
            if {![matches $name $patterns]} continue
            set bpin [lindex [$bterm getBPins] 0]
            set box [lindex [$bpin getBoxes] 0]
            set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
            set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
            if {[$box xMin] == [$die xMin]} {
                set edge west
                set position $y
            } elseif {[$box xMax] == [$die xMax]} {
                set edge east
                set position $y
            } elseif {[$box yMin] == [$die yMin]} {
                set edge south
                set position $x
            } else {
                set edge north
                set position $x
            }
            lappend pins [list $name $position $edge [[$box getTechLayer] getName] [microns [$box dx]] [microns [$box dy]]]
        }
        set pins [lsort -real -index 1 $pins]
        incr counted [llength $pins]
        set edges [lsort -unique [lmap pin $pins { lindex $pin 2 }]]
        set layers [lsort -unique [lmap pin $pins { lindex $pin 3 }]]
        set shapes [lsort -unique [lmap pin $pins { format "%.3f x %.3f" [lindex $pin 4] [lindex $pin 5] }]]
        set pitches {}
        for {set i 1} {$i < [llength $pins]} {incr i} {
            lappend pitches [expr {[lindex $pins $i 1] - [lindex $pins $i-1 1]}]
        }
        set pitch_text "-"
        if {[llength $pitches]} {
            lassign [stats $pitches] least mean most
            set pitch_text [format "%.3f to %.3f um (mean %.3f)" $least $most $mean]
        }
        set axis [expr {[lindex $edges 0] in {west east} ? "y" : "x"}]
        puts [format "pins: %-26s %s, %s, %d pins of %s um, %s %.3f to %.3f um, pitch %s, in order: %s" \
            $interface [join $edges /] [join $layers /] [llength $pins] [join $shapes /] $axis \
            [lindex $pins 0 1] [lindex $pins end 1] $pitch_text [pin_order [lmap pin $pins { lindex $pin 0 }]]]
    }
    set signal_ports [llength [lmap bterm [$block getBTerms] { if {[$bterm getSigType] in {POWER GROUND}} continue; list 1 }]]
    puts "pins: $counted of $signal_ports signal ports in the interfaces above"

    # straps of each rail on M8 and M9
    foreach net_name {VDD VSS} {
        foreach layer {M8 M9} {
            set straps {}
            foreach wire [[$block findNet $net_name] getSWires] {
                foreach box [$wire getWires] {
                    if {[$box isVia] || [[$box getTechLayer] getName] ne $layer} continue
                    if {[$box dx] > [$box dy]} {
                        set direction horizontal
                        set strap [list [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] [microns [$box dy]] \
                            [microns [$box xMin]] [microns [$box xMax]]]
                    } else {
                        set direction vertical
                        set strap [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [microns [$box dx]] \
                            [microns [$box yMin]] [microns [$box yMax]]]
                    }
                    lappend straps $strap
                }
            }
            set straps [lsort -unique -real -index 0 $straps]
            if {![llength $straps]} {
                error "integration: no $layer strap of $net_name"
            }
            set centre_axis [expr {$direction eq "horizontal" ? "y" : "x"}]
            set run_axis [expr {$direction eq "horizontal" ? "x" : "y"}]
            set pitches {}
            for {set i 1} {$i < [llength $straps]} {incr i} {
                lappend pitches [format %.3f [expr {[lindex $straps $i 0] - [lindex $straps $i-1 0]}]]
            }
            set widths [lsort -unique [lmap strap $straps { format %.3f [lindex $strap 1] }]]
            set spans [lsort -unique [lmap strap $straps { format "%.3f to %.3f" [lindex $strap 2] [lindex $strap 3] }]]
            puts [format "power: %s %s %s, %d straps %s um wide, pitch %s um, centres %s %.3f to %.3f um, spanning %s %s um" \
                $net_name $layer $direction [llength $straps] [join $widths /] [join [lsort -unique $pitches] /] \
                $centre_axis [lindex $straps 0 0] [lindex $straps end 0] $run_axis [join $spans " or "]]
            set straps_of($net_name,$layer) $straps
        }
    }

    # bumps of the cluster, as sign-off feeds them
    source $::env(BLOCK_DIR)/bumps.tcl
    set pad_half [expr {$bump_pad / 2}]
    foreach net_name {VDD VSS} {
        lassign [dict get $first_bump $net_name] x0 y0
        set xs {}
        set ys {}
        set bumps 0
        set fed 0
        for {set x $x0} {$x < $die_width} {set x [expr {$x + $bump_pitch}]} {
            lappend xs [format %g $x]
            set ys {}
            for {set y $y0} {$y < $die_height} {set y [expr {$y + $bump_pitch}]} {
                lappend ys [format %g $y]
                incr bumps
                foreach strap $straps_of($net_name,M9) {
                    lassign $strap strap_x width low high
                    if {abs($strap_x - $x) <= $pad_half && $y >= $low && $y <= $high} { incr fed }
                }
            }
        }
        puts [format "bumps: %s %d bumps of %g um pads at x %s and y %s um, over %d M9 straps" \
            $net_name $bumps $bump_pad [join $xs /] [join $ys /] $fed]
    }

    # scan chains, each traced back from its scan output
    set chain 0
    set total 0
    while {[set port [$block findBTerm "scan_out\[$chain\]"]] ne "NULL"} {
        set net [$port getNet]
        set flops 0
        set inversions 0
        set clocks {}
        set units {}
        set first ""
        set last ""
        while {[llength [$net getBTerms]] == 0 || [[lindex [$net getBTerms] 0] getIoType] ne "INPUT"} {
            set driver ""
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} { set driver $iterm }
            }
            if {$driver eq ""} {
                error "integration: chain $chain meets the undriven net [$net getName]"
            }
            set inst [$driver getInst]
            set master [[$inst getMaster] getName]
            if {[set scan_input [$inst findITerm SI]] ne "NULL"} {
                incr flops
                if {$last eq ""} { set last [$inst getName] }
                set first [$inst getName]
                if {[string match *QN* [[$driver getMTerm] getName]]} { incr inversions }
                foreach clock [get_property [get_pins "[$inst getName]/CLK"] clocks] {
                    dict incr clocks [get_name $clock]
                }
                dict incr units [lindex [split [$inst getName] .] 0]
                set net [$scan_input getNet]
            } elseif {[regexp {^(BUF|INV)} $master]} {
                if {[string match INV* $master]} { incr inversions }
                set net [[$inst findITerm A] getNet]
            } else {
                error "integration: chain $chain meets [$inst getName] ($master), no scan flop, buffer or inverter"
            }
        }
        set start [[lindex [$net getBTerms] 0] getName]
        if {$start ne "scan_in\[$chain\]"} {
            error "integration: chain $chain starts at $start"
        }
        set unit_text [join [lmap {unit count} [lsort -stride 2 -index 1 -integer -decreasing $units] { string cat "$unit $count" }] ", "]
        puts [format "scan: chain %2d, %4d flops on %s, %s, first %s, last %s; units %s" $chain $flops \
            [join [lmap {clock count} $clocks { string cat "$clock ($count)" }] " and "] \
            [expr {$inversions % 2 ? "inverting" : "not inverting"}] $first $last $unit_text]
        incr total $flops
        incr chain
    }
    puts "scan: $chain chains, $total flops"
}

if {"clocks" in $figures} {
    set code [dict get {slow SS typical TT fast FF} $corner]

    # Arrival of the rising edge at each register and macro clock pin, midway
    # between early and late as the port budgets count it. Clock gates are no
    # sinks of the tree and are left out.
    set macro_names {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} { dict set macro_names [$inst getName] 1 }
    }
    foreach clock [all_clocks] {
        set clock_name [get_name $clock]
        set registers {}
        set macros {}
        foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
            set cell [get_property $pin instance]
            if {[get_property $cell is_clock_gate]} continue
            set early [get_property $pin arrival_min_rise]
            set late [get_property $pin arrival_max_rise]
            set arrival [expr {($early + $late) / 2}]
            if {[dict exists $macro_names [get_full_name $cell]]} {
                dict set macros [get_full_name $pin] $arrival
            } else {
                dict set registers [get_full_name $pin] [list $arrival $late]
            }
        }

        # write clocks have no arc to an output, so all_registers leaves them out
        foreach name [dict keys $macro_names] {
            foreach iterm [[$block findInst $name] getITerms] {
                if {[$iterm getSigType] ne "CLOCK"} continue
                set pin [get_pins "$name/[[$iterm getMTerm] getName]"]
                if {[dict exists $macros [get_full_name $pin]] || $clock_name ni [lmap c [get_property $pin clocks] { get_name $c }]} continue
                dict set macros [get_full_name $pin] [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}]
            }
        }
        if {![dict size $registers]} {
            error "integration: no register on $clock_name"
        }
        set arrivals [lmap entry [dict values $registers] { lindex $entry 0 }]
        set lates [lmap entry [dict values $registers] { lindex $entry 1 }]
        lassign [stats $arrivals] least mean most
        puts [format "clocks: %s %-4s %5d registers, arrival %.1f / %.1f / %.1f ps (minimum / mean / maximum), latest late arrival %.1f ps" \
            $code $clock_name [dict size $registers] $least $mean $most [tcl::mathfunc::max {*}$lates]]
        set register_mean $mean
        set register_means($clock_name) $mean

        # registers on the stream and APB ports
        set port_arrivals {}
        foreach port [get_ports {vtx_* tri_* res_* apb_* scan_in* scan_out*}] {
            if {[get_property $port direction] eq "input"} {
                set cells [get_fanout -from $port -endpoints_only -only_cells]
            } else {
                set cells [get_fanin -to $port -startpoints_only -only_cells]
            }
            foreach cell $cells {
                foreach pin [get_pins -quiet -of_objects $cell -filter "is_register_clock == 1"] {
                    if {[dict exists $registers [get_full_name $pin]]} {
                        dict set port_arrivals [get_full_name $pin] [lindex [dict get $registers [get_full_name $pin]] 0]
                    }
                }
            }
        }
        if {[dict size $port_arrivals]} {
            lassign [stats [dict values $port_arrivals]] least mean most
            puts [format "clocks: %s %-4s %5d port registers, arrival %.1f / %.1f / %.1f ps, %+.1f ps from the registers' mean" \
                $code $clock_name [dict size $port_arrivals] $least $mean $most [expr {$mean - $register_mean}]]
        }
        if {[dict size $macros]} {
            lassign [stats [dict values $macros]] least mean most
            puts [format "clocks: %s %-4s %5d macro clock pins, arrival %.1f / %.1f / %.1f ps, %+.1f to %+.1f ps from the registers' mean" \
                $code $clock_name [dict size $macros] $least $mean $most [expr {$least - $register_mean}] [expr {$most - $register_mean}]]
        }

        # the clock port's net: pin and wire capacitance and its first cell
        set net [[$block findBTerm $clock_name] getNet]
        with_output_to_variable text { report_net -digits 4 $clock_name }
        if {![regexp {Pin capacitance: ([0-9.]+)-([0-9.]+)} $text -> pin_low pin_high]
            || ![regexp {Wire capacitance: ([0-9.]+)} $text -> wire]} {
            error "integration: no capacitance of the net $clock_name in its report"
        }
        set loads [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { list $iterm } else continue }]
        set port_box [[lindex [[$block findBTerm $clock_name] getBPins] 0] getBBox]
        foreach iterm $loads {
            lassign [[$iterm getInst] getLocation] x y
            puts [format "clocks: %s %-4s port net: pins %.3f to %.3f fF, wire %.3f fF, to %s (%s) %.1f um from the pin" \
                $code $clock_name $pin_low $pin_high $wire [[$iterm getInst] getName] [[[$iterm getInst] getMaster] getName] \
                [expr {double(abs($x - [$port_box xMin]) + abs($y - [$port_box yMin])) / $dbu}]]
        }
    }

    # Clock pins that a metal-only change moved (instance, pin, old net, new
    # net), each against the other sinks of the net that it joined. The list
    # is the change's own, so the layout must show each move.
    if {[info exists ::env(CLOCK_MOVES)]} {
        set handle [open $::env(CLOCK_MOVES)]
        set moves [split [string trim [read $handle]] "\n"]
        close $handle
        if {![llength $moves]} {
            error "integration: no clock move in $::env(CLOCK_MOVES)"
        }
        foreach move $moves {
            lassign [split $move "\t"] inst_name pin_name old_name new_name
            set iterm [[$block findInst $inst_name] findITerm $pin_name]
            if {[set net [$iterm getNet]] eq "NULL" || [$net getName] ne $new_name} {
                error "integration: $inst_name/$pin_name is not on $new_name"
            }
            if {[set old_net [$block findNet $old_name]] eq "NULL"} {
                error "integration: no net $old_name"
            }

            # the new net's way back to the clock port
            set way {}
            set trace $net
            while {![llength [$trace getBTerms]]} {
                set driver ""
                foreach pin [$trace getITerms] {
                    if {[$pin isOutputSignal]} { set driver [$pin getInst] }
                }
                if {$driver eq ""} { error "integration: [$trace getName] has no driver" }
                lappend way "[$driver getName] ([[$driver getMaster] getName])"
                set input ""
                foreach pin [$driver getITerms] {
                    if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} { lappend input [$pin getNet] }
                }
                if {[llength $input] != 1} { break }
                set trace [lindex $input 0]
            }
            puts [format "clocks: %s moved %s/%s from %s to %s; drivers to the port %s: %s" $code $inst_name $pin_name \
                $old_name $new_name [expr {[llength [$trace getBTerms]] ? [[lindex [$trace getBTerms] 0] getName] : "not reached"}] [join $way ", "]]

            set moved [get_pins $inst_name/$pin_name]
            set clock_name [get_name [lindex [get_property $moved clocks] 0]]
            set early [get_property $moved arrival_min_rise]
            set late [get_property $moved arrival_max_rise]
            puts [format "clocks: %s moved %s/%s on %s, arrival %.1f ps (early %.1f, late %.1f), %+.1f ps from the mean of the %s registers" \
                $code $inst_name $pin_name $clock_name [expr {($early + $late) / 2}] $early $late \
                [expr {($early + $late) / 2 - $register_means($clock_name)}] $clock_name]
            foreach {label clock_net} [list joined $net left $old_net] {
                set sinks {}
                foreach sink [$clock_net getITerms] {
                    if {[$sink isOutputSignal] || [[$sink getInst] getName] eq $inst_name} continue
                    set pin [sta::db_to_sta_pin $sink]
                    lappend sinks [list [get_full_name $pin] [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
                }
                set arrivals [lmap sink $sinks { expr {([lindex $sink 1] + [lindex $sink 2]) / 2} }]
                lassign [stats $arrivals] least mean most
                with_output_to_variable text { report_net -digits 4 [$clock_net getName] }
                if {![regexp {Wire capacitance: ([0-9.]+)} $text -> wire]} {
                    error "integration: no wire capacitance of [$clock_net getName] in its report"
                }
                puts [format "clocks: %s %s net %s: wire %.3f fF, %d other sinks, arrival %.1f / %.1f / %.1f ps, early %.1f to %.1f, late %.1f to %.1f ps" \
                    $code $label [$clock_net getName] $wire [llength $sinks] $least $mean $most \
                    [tcl::mathfunc::min {*}[lmap sink $sinks { lindex $sink 1 }]] [tcl::mathfunc::max {*}[lmap sink $sinks { lindex $sink 1 }]] \
                    [tcl::mathfunc::min {*}[lmap sink $sinks { lindex $sink 2 }]] [tcl::mathfunc::max {*}[lmap sink $sinks { lindex $sink 2 }]]]
                if {$label eq "joined"} {
                    foreach sink [lsort -index 0 $sinks] {
                        lassign $sink name sink_early sink_late
                        puts [format "clocks: %s joined net %s: sink %s arrival %.1f ps (early %.1f, late %.1f)" \
                            $code [$clock_net getName] $name [expr {($sink_early + $sink_late) / 2}] $sink_early $sink_late]
                    }
                }
            }
        }
    }
}
