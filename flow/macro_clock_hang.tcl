# Hang the macros, whose clock pins came off before the tree, on the register
# tree. Each macro gets a cell of its own at its clock pins: a buffer for an
# ungated macro, and a copy of its gate for a gated one (the gate itself for
# the first macro of its group). That cell then joins the tree net at which
# the macro's arrival comes nearest the mean register arrival less the advance.
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc driver_iterm {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} { return $iterm }
    }
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} { return [$iterm getNet] }
    }
}

proc iterm_center {iterm} {
    set box [$iterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# arrival of the rising clock edge at an instance pin at the slow corner,
# midway between early and late as the port budgets count it
proc clock_arrival {iterm} {
    set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    with_output_to_variable text { report_arrival -scene slow -digits 3 $pin }
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "macro clocks: no clock arrival at [get_full_name $pin]"
    }
    return [expr {($early + $late) / 2}]
}

# nets of the buffer tree below the root's first buffer, clock gates excluded
set root [[$block findBTerm $macro_clock_root] getNet]
set tree {}
set frontier [list $root]
while {[llength $frontier]} {
    set next {}
    foreach net $frontier {
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm getIoType] ne "INPUT" || [[$inst getMaster] isBlock]} continue
            if {![get_property [get_cells [$inst getName]] is_buffer]} continue
            lappend tree [output_net $inst]
            lappend next [output_net $inst]
        }
    }
    set frontier $next
}

estimate_parasitics -placement
set target [expr {[mean_clock_arrival $macro_clock_root slow] - $macro_clock_advance}]

# a cell at each macro's clock pins; its input joins the tree below
set buffer_master [$db findMaster $macro_clock_buffer]
set gate_master [$db findMaster $macro_gate_cell]
set gates {}
foreach {macro net pins} $macro_clock_pins {
    if {$net ne $root && ![dict exists $gates $net]} {
        dict set gates $net [[driver_iterm $net] getInst]
    }
}
set hangers {}
set gates_used {}
foreach {macro net pins} $macro_clock_pins {
    set name macro_clock_[string map {. _ \\ {} [ _ ] _} [$macro getName]]
    if {$net eq $root} {
        set cell [odb::dbInst_create $block $buffer_master $name]
        set input [$cell findITerm A]
        set output [$cell findITerm Y]
    } else {
        set gate [dict get $gates $net]
        if {![get_property [get_cells [$gate getName]] is_clock_gate]} {
            error "macro clocks: [$macro getName] is clocked by [$gate getName], neither the root nor a clock gate"
        }
        if {$gate ni $gates_used} {
            lappend gates_used $gate
            set cell $gate
            $cell swapMaster $gate_master
        } else {
            set cell [odb::dbInst_create $block $gate_master $name]
            foreach pin {ENA SE} {
                [$cell findITerm $pin] connect [[$gate findITerm $pin] getNet]
            }
        }
        set input [$cell findITerm CLK]
        set output [$cell findITerm GCLK]
    }
    set cell_net [odb::dbNet_create $block ${name}_out]
    $cell_net setSigType CLOCK
    $output disconnect
    $output connect $cell_net
    foreach iterm $pins {
        $iterm connect $cell_net
    }
    set master [$cell getMaster]
    lassign [iterm_center [lindex $pins 0]] x y
    $cell setLocation [expr {$x - [$master getWidth]}] [expr {$y - [$master getHeight] / 2}]
    $cell setPlacementStatus PLACED
    lappend hangers $input $pins
}

# the gates' former nets are left without pins
dict for {net gate} $gates {
    if {![llength [$net getITerms]]} {
        odb::dbNet_destroy $net
    }
}

# Join each cell to the nearest tree net first, then to the net that brings
# its macro nearest the target by the delay below the cell as last measured.
# Each round is measured, since a new wire and load shift that delay, and
# every cell keeps the net of its best round.
proc macro_offset {input pins target} {
    expr {abs([tcl::mathop::+ {*}[lmap iterm $pins { clock_arrival $iterm }]] / [llength $pins] - $target)}
}
set best_net {}
set best_offset {}
foreach pass {nearest target target target target} {
    foreach {input pins} $hangers {
        lassign [iterm_center $input] input_x input_y
        if {$pass ne "nearest"} {
            set below [expr {[tcl::mathop::+ {*}[lmap iterm $pins { clock_arrival $iterm }]] / [llength $pins] - [clock_arrival $input]}]
        }
        set chosen ""
        set chosen_cost 1e30
        foreach net $tree {
            lassign [iterm_center [driver_iterm $net]] x y
            set distance [expr {double(abs($x - $input_x) + abs($y - $input_y)) / $dbu}]
            set cost $distance
            if {$pass ne "nearest"} {
                set cost [expr {abs([clock_arrival [driver_iterm $net]] + $below - $target) + $macro_clock_distance_cost * $distance}]
            }
            if {$cost < $chosen_cost} {
                set chosen $net
                set chosen_cost $cost
            }
        }
        if {[$input getNet] ne "NULL"} {
            $input disconnect
        }
        $input connect $chosen
    }
    estimate_parasitics -placement
    foreach {input pins} $hangers {
        set offset [macro_offset $input $pins $target]
        if {![dict exists $best_offset $input] || $offset < [dict get $best_offset $input]} {
            dict set best_offset $input $offset
            dict set best_net $input [$input getNet]
        }
    }
}
foreach {input pins} $hangers {
    $input disconnect
    $input connect [dict get $best_net $input]
}

# macros' arrival against the target
estimate_parasitics -placement
foreach {input pins} $hangers {
    set arrivals [lmap iterm $pins { clock_arrival $iterm }]
    puts [format "macro clocks: %-34s %-22s on %-20s %6.1f to %6.1f ps, target %.1f ps" [[$input getInst] getName] \
        [[[$input getInst] getMaster] getName] [[$input getNet] getName] \
        [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $target]
}
