# cells, area and worst setup slack of each top-level unit; a unit is the first
# part of an instance name, and cells of the top itself count as "top"
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
array unset unit_cells
array unset unit_area
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match "*SPACER*" [$master getType]]} continue
    set unit [expr {[regexp {^([^.]+)\.} [$inst getName] -> prefix] ? $prefix : "top"}]
    if {[string match TAPCELL* [$master getName]]} { set unit taps }
    if {[string match spare_* [$inst getName]]} { set unit spares }
    if {[$master isBlock]} { set unit "$unit (macros)" }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    incr unit_cells($unit)
    set unit_area($unit) [expr {[info exists unit_area($unit)] ? $unit_area($unit) + $area : $area}]
}

# worst setup slack of each unit's endpoints: register and clock-gate data
# pins and macro inputs
array unset unit_slack
array unset unit_endpoint
set endpoints [all_registers -data_pins]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        foreach iterm [$inst getITerms] {
            set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && $pin ne "" && ![sta::is_clock $pin]} {
                lappend endpoints $pin
            }
        }
    }
}
foreach pin $endpoints {
    set name [get_full_name $pin]
    set unit [expr {[regexp {^([^./]+)\.} $name -> prefix] ? $prefix : "top"}]
    set slack [get_property $pin slack_max]
    if {![info exists unit_slack($unit)] || $slack < $unit_slack($unit)} {
        set unit_slack($unit) $slack
        set unit_endpoint($unit) $name
    }
}

set report [open $units_report w]
puts $report [format "%-20s %8s %10s %10s  %s" unit cells area_um2 slack_ps "worst endpoint"]
set total_cells 0
set total_area 0.0
foreach unit [lsort [array names unit_cells]] {
    set slack ""
    set endpoint ""
    if {[info exists unit_slack($unit)] && $unit_slack($unit) < 1e20} {
        set slack [format %.1f $unit_slack($unit)]
        set endpoint $unit_endpoint($unit)
    }
    puts $report [format "%-20s %8d %10.1f %10s  %s" $unit $unit_cells($unit) $unit_area($unit) $slack $endpoint]
    incr total_cells $unit_cells($unit)
    set total_area [expr {$total_area + $unit_area($unit)}]
}
puts $report [format "%-20s %8d %10.1f" total $total_cells $total_area]
close $report
