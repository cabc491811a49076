# Hold cells in front of the macros' timed inputs: each input is walked back
# through the buffers that hold repair made (it names them hold*), whichever
# stage made them. The plan keeps this under about four buffers an input.
set added [expr {[llength [$block getInsts]] - [llength $cells_before_hold]}]

set inputs 0
set delayed 0
set buffers 0
set deepest 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] ne "INPUT" || [$iterm getSigType] in {CLOCK POWER GROUND} || [$iterm getNet] eq "NULL"} continue
        incr inputs
        set depth 0
        set net [$iterm getNet]
        while {1} {
            set driver ""
            foreach candidate [$net getITerms] {
                if {[$candidate getIoType] eq "OUTPUT"} { set driver [$candidate getInst] }
            }
            if {$driver eq "" || ![string match hold* [$driver getName]]} break
            incr depth
            set net [[$driver findITerm A] getNet]
        }
        if {$depth} { incr delayed }
        incr buffers $depth
        set deepest [expr {max($deepest, $depth)}]
    }
}
set hold_cells [llength [lsearch -all -glob [lmap inst [$block getInsts] { $inst getName }] hold*]]
set hold_summary [format "hold: %d cells added here, %d hold cells in all; at the macros %d on %d of %d inputs, %.2f an input, %d at most" \
    $added $hold_cells $buffers $delayed $inputs [expr {double($buffers) / $inputs}] $deepest]
puts $hold_summary
set report [open $out_dir/hold.txt w]
puts $report $hold_summary
close $report
