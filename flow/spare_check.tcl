# Every stage leaves the spare cells as the floorplan placed them: the same
# names, masters, places and orientations, a FIRM or LOCKED status, the ties
# intact, gates and tie nets not to be touched, outputs open, and, once the
# place stage has connected it, each flop's clock on a gated net below a unit
# gate. The floorplan's table comes in SPARE_TABLE, and SPARE_CLOCKS is 1 in
# the stages from placement on. A stage that lacks either fails.
source $::env(BLOCK_DIR)/spares.tcl
set block [ord::get_db_block]
if {![info exists ::env(SPARE_TABLE)] || ![file readable $::env(SPARE_TABLE)]} {
    error "spares: no table of the floorplan's spare cells (SPARE_TABLE)"
}
if {![info exists ::env(SPARE_CLOCKS)] || $::env(SPARE_CLOCKS) ni {0 1}} {
    error "spares: SPARE_CLOCKS does not say whether the spare flops are clocked yet"
}
set spare_clocks_due $::env(SPARE_CLOCKS)

set spare_failures {}
set expected {}
set channel [open $::env(SPARE_TABLE)]
foreach line [split [read $channel] "\n"] {
    if {$line eq "" || [string index $line 0] eq "#"} continue
    set fields [split $line "\t"]
    if {[llength $fields] != 6} {
        close $channel
        error "spares: unreadable line in $::env(SPARE_TABLE): $line"
    }
    dict set expected [lindex $fields 0] [lrange $fields 1 end]
}
close $channel

# the group and kind of each spare, from its name
proc spare_parts {name} {
    global spare_prefix
    if {![regexp "^${spare_prefix}(\[rb\]\[0-9\]+_c\[0-9\]+)_(\[a-z0-9\]+_\[0-9\]+)\$" $name -> group kind]} {
        return {}
    }
    list $group $kind
}

# the clock gates above a clock pin, through buffers and inverters
proc gates_above {iterm} {
    set gates {}
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        if {[llength [$net getBTerms]]} { return [list $gates [[lindex [$net getBTerms] 0] getName]] }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver $candidate }
        }
        if {$driver eq ""} break
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            lappend gates [$inst getName]
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            break
        }
    }
    list $gates ""
}

set seen 0
set groups {}
set clocked 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match ${spare_prefix}* $name]} continue
    incr seen
    if {![dict exists $expected $name]} {
        lappend spare_failures "$name is not in the floorplan's table"
        continue
    }
    lassign [dict get $expected $name] master x y orientation group
    dict set groups $group 1
    lassign [spare_parts $name] name_group kind
    if {$name_group ne $group} {
        lappend spare_failures "$name does not name its group $group"
        continue
    }
    if {[[$inst getMaster] getName] ne $master} {
        lappend spare_failures "$name is [[$inst getMaster] getName], not $master"
    }
    lassign [$inst getLocation] ix iy
    if {$ix != $x || $iy != $y || [$inst getOrient] ne $orientation} {
        lappend spare_failures "$name moved from $x $y $orientation to $ix $iy [$inst getOrient]"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
        lappend spare_failures "$name is [$inst getPlacementStatus], not fixed"
    }
    set tie_name ${spare_prefix}${group}_tie_low
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        set pin [[$iterm getMTerm] getName]
        set net [$iterm getNet]
        set net_name [expr {$net eq "NULL" ? "" : [$net getName]}]
        if {$kind eq $spare_tie_kind && [$iterm isOutputSignal]} {
            if {$net_name ne $tie_name} { lappend spare_failures "$name/$pin drives '$net_name', not $tie_name" }
        } elseif {$kind eq $spare_flop_kind && $pin eq "CLK"} {
            if {$spare_clocks_due} {
                if {$net eq "NULL"} {
                    lappend spare_failures "$name/CLK has no clock"
                    continue
                }
                lassign [gates_above $iterm] gates port
                set units [lsearch -all -inline -glob $gates $spare_unit_gates]
                if {$port ne "clk" || ![llength $units]} {
                    lappend spare_failures "$name/CLK on $net_name is not below a unit gate (gates: $gates, port: '$port')"
                } else {
                    incr clocked
                }
            }
        } elseif {[$iterm isInputSignal]} {
            if {$net_name ne $tie_name} { lappend spare_failures "$name/$pin is on '$net_name', not $tie_name" }
        } elseif {$net ne "NULL"} {
            lappend spare_failures "$name/$pin drives $net_name"
        }
    }
    if {![$inst isDoNotTouch]} {
        lappend spare_failures "$name may be touched"
    }
}
if {$seen != [dict size $expected]} {
    lappend spare_failures "$seen spare cells, the floorplan placed [dict size $expected]"
}
# each tie net: the group's tie cell and the group's inputs, nothing else
foreach group [dict keys $groups] {
    set net [$block findNet ${spare_prefix}${group}_tie_low]
    if {$net eq "NULL"} {
        lappend spare_failures "no tie net for group $group"
        continue
    }
    if {![$net isDoNotTouch]} {
        lappend spare_failures "[$net getName] may be touched"
    }
    if {[llength [$net getBTerms]]} {
        lappend spare_failures "[$net getName] reaches a port"
    }
    foreach iterm [$net getITerms] {
        set other [[$iterm getInst] getName]
        if {[lindex [spare_parts $other] 0] ne $group} {
            lappend spare_failures "[$net getName] reaches $other/[[$iterm getMTerm] getName]"
        }
    }
}
if {[llength $spare_failures]} {
    error "spares: [llength $spare_failures] changes, e.g. [join [lrange $spare_failures 0 4] {; }]"
}
set flops [llength [lsearch -all -glob [dict keys $expected] *_$spare_flop_kind]]
if {$spare_clocks_due} {
    set clock_text "$clocked of $flops flops clocked below a unit gate"
} else {
    set clock_text "$flops flops not clocked yet"
}
puts "checks: spares: [dict size $groups] groups, $seen cells unchanged, ties intact, $clock_text"
