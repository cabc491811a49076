# Hang the macros, whose clock pins came off before the tree, on the register
# tree. Each macro gets a cell of its own at its clock pins: a buffer for an
# ungated macro, and a copy of its gate for a gated one (the gate itself for
# the first macro of its group). That cell is driven by a tap buffer on the
# tree net at which the macro's arrival comes nearest the mean register
# arrival less the advance.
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

# the first cell above a clock pin that is not a buffer, or none at the port
proc clock_driver {iterm} {
    set driver [driver_iterm [$iterm getNet]]
    while {$driver ne "" && [get_property [get_cells [[$driver getInst] getName]] is_buffer]} {
        set driver [driver_iterm [[[$driver getInst] findITerm A] getNet]]
    }
    return $driver
}

# A cell that moves onto the trunk must have had no gate above it, or the
# move would clock it past that gate.
proc on_trunk {inst} {
    if {[clock_driver [$inst findITerm CLK]] ne ""} {
        error "macro clocks: [$inst getName] sits below another clock gate and cannot join the trunk"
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
    if {![info exists root_nets]} {
        set root_nets $next
    }
    set frontier $next
}

estimate_parasitics -placement
set target [expr {[mean_clock_arrival $macro_clock_root slow] - $macro_clock_advance}]

# a cell at each macro's clock pins; its input joins the tree below
set buffer_master [$db findMaster $macro_clock_buffer]
set tap_master [$db findMaster $macro_tap_buffer]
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
            on_trunk $gate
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

    # The wire from the tree to a macro is up to 100 um long. A tap buffer
    # beside the tree net's driver carries it, so that the wire loads no net
    # of the register tree and the branches below keep their balance.
    set tap [odb::dbInst_create $block $tap_master [string map {macro_clock_ macro_clock_tap_} $name]]
    set tap_net [odb::dbNet_create $block ${name}_tap]
    $tap_net setSigType CLOCK
    [$tap findITerm Y] connect $tap_net
    $input connect $tap_net
    $tap setPlacementStatus PLACED
    lappend hangers [$tap findITerm A] $pins $input $target macro
}

# the gates' former nets are left without pins
dict for {net gate} $gates {
    if {![llength [$net getITerms]]} {
        odb::dbNet_destroy $net
    }
}

# Registers that capture the stream inputs are clocked ahead of the mean
# register arrival too. An input's hold counts from the mean with no delay
# outside, and its path is a port buffer and a mux, so on a balanced tree
# every input bit needs hold cells. Each clock gate of such registers moves,
# with the subtree below it, onto a tap of its own, chosen as the macros'.
set port_gates {}
set port_trunk_registers {}
foreach port [get_ports $port_clock_ports] {
    if {[get_property $port direction] ne "input"} continue
    foreach cell [get_fanout -from $port -endpoints_only -only_cells] {
        if {[get_property $cell is_clock_gate] || [get_property $cell is_memory]} continue
        set clock_pin [[$block findInst [get_full_name $cell]] findITerm CLK]
        if {$clock_pin eq "NULL"} continue
        set driver [clock_driver $clock_pin]
        if {$driver ne "" && [get_property [get_cells [[$driver getInst] getName]] is_clock_gate] && [$driver getInst] ni $port_gates} {
            lappend port_gates [$driver getInst]
        } elseif {$driver eq "" && $clock_pin ni $port_trunk_registers} {
            lappend port_trunk_registers $clock_pin
        }
    }
}
set port_target [expr {[mean_clock_arrival $macro_clock_root slow] - $port_clock_advance}]
foreach gate $port_gates {
    on_trunk $gate

    # a sample of the gate's register clock pins
    set pins {}
    set frontier [list [[$gate findITerm GCLK] getNet]]
    while {[llength $frontier] && [llength $pins] < 16} {
        set next {}
        foreach net $frontier {
            foreach iterm [$net getITerms] {
                if {[$iterm getIoType] ne "INPUT"} continue
                set inst [$iterm getInst]
                if {[get_property [get_cells [$inst getName]] is_buffer]} {
                    lappend next [output_net $inst]
                } elseif {[$iterm getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] eq "CLK"} {
                    lappend pins $iterm
                }
            }
        }
        set frontier $next
    }

    # the gate leaves its tree net; a buffer left driving nothing goes too
    set input [$gate findITerm CLK]
    set net [$input getNet]
    $input disconnect
    while {[llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]} {
        set driver [[driver_iterm $net] getInst]
        set above [[$driver findITerm A] getNet]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        set tree [lsearch -all -inline -not -exact $tree $net]
        set net $above
    }

    set name port_clock_tap_[string map {. _ \\ {} [ _ ] _} [$gate getName]]
    set tap [odb::dbInst_create $block $tap_master $name]
    set tap_net [odb::dbNet_create $block ${name}_out]
    $tap_net setSigType CLOCK
    [$tap findITerm Y] connect $tap_net
    $input connect $tap_net
    $tap setPlacementStatus PLACED
    lappend hangers [$tap findITerm A] $pins $input $port_target port
}

# Registers on the trunk that capture a stream input (the unit-gate enables
# that take the port's valid) join the tree net whose arrival comes nearest
# the port gates' target, so that they stay in the port registers' window.
# They keep their place; only their clock pin moves.
foreach clock_pin $port_trunk_registers {
    set net [$clock_pin getNet]
    $clock_pin disconnect
    while {[llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]} {
        set driver [[driver_iterm $net] getInst]
        set above [[$driver findITerm A] getNet]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        set tree [lsearch -all -inline -not -exact $tree $net]
        set net $above
    }
    lappend hangers $clock_pin [list $clock_pin] $clock_pin $port_target register
}

# each tap stands beside the driver of its tree net
proc place_tap {tap net} {
    set driver [[driver_iterm $net] getInst]
    lassign [$driver getLocation] x y
    $tap setLocation [expr {$x + [[$driver getMaster] getWidth]}] $y
}

# Join each cell to the nearest tree net first, then to the net that brings
# its macro or registers nearest the target by the delay below the cell as
# last measured.
# Each round is measured, since a new wire and load shift that delay, and
# every cell keeps the net of its best round.
proc arrival_offset {input pins target} {
    expr {abs([tcl::mathop::+ {*}[lmap iterm $pins { clock_arrival $iterm }]] / [llength $pins] - $target)}
}
set best_net {}
set best_offset {}
foreach pass {nearest target target target target} {
    foreach {input pins cell_input target kind} $hangers {
        lassign [iterm_center $cell_input] input_x input_y
        if {$pass ne "nearest"} {
            set below [expr {[tcl::mathop::+ {*}[lmap iterm $pins { clock_arrival $iterm }]] / [llength $pins] - [clock_arrival $input]}]
        }
        set chosen ""
        set chosen_cost 1e30
        foreach net $tree {
            # The root buffer's net runs across the core, and its routed delay
            # came out 70 ps under the estimate at a macro tapped on it (route
            # 7, u_leafmem_max), so no cell hangs there.
            if {$net in $root_nets} continue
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
        if {$kind ne "register"} {
            place_tap [$input getInst] $chosen
        }
    }
    estimate_parasitics -placement
    foreach {input pins cell_input target kind} $hangers {
        set offset [arrival_offset $input $pins $target]
        if {![dict exists $best_offset $input] || $offset < [dict get $best_offset $input]} {
            dict set best_offset $input $offset
            dict set best_net $input [$input getNet]
        }
    }
}
foreach {input pins cell_input target kind} $hangers {
    $input disconnect
    $input connect [dict get $best_net $input]
    if {$kind ne "register"} {
        place_tap [$input getInst] [dict get $best_net $input]
    }
}

# arrival of the macros and the port registers against the targets
estimate_parasitics -placement
foreach {input pins cell_input target kind} $hangers {
    set arrivals [lmap iterm $pins { clock_arrival $iterm }]
    puts [format "$kind clocks: %-34s %-22s on %-20s %6.1f to %6.1f ps, target %.1f ps" [[$cell_input getInst] getName] \
        [[[$cell_input getInst] getMaster] getName] [[$input getNet] getName] \
        [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $target]
}
