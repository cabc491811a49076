# Cells that hold repair put in front of the macros' timed inputs: each input
# is walked back through the buffers that were not there before the repair.
# The plan keeps this under about four buffers an input.
set before [dict create]
foreach name $cells_before_hold {
    dict set before $name 1
}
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
            if {$driver eq "" || [dict exists $before [$driver getName]]} break
            if {![get_property [get_cells [$driver getName]] is_buffer]} break
            incr depth
            set net [[lindex [lmap pin [$driver getITerms] { expr {[$pin getIoType] eq "INPUT" && [$pin getSigType] ni {POWER GROUND} ? $pin : [continue]} }] 0] getNet]
        }
        if {$depth} { incr delayed }
        incr buffers $depth
        set deepest [expr {max($deepest, $depth)}]
    }
}
set hold_summary [format "hold: %d cells added by hold repair; at the macros %d buffers on %d of %d inputs, %.2f an input, %d at most" \
    $added $buffers $delayed $inputs [expr {double($buffers) / $inputs}] $deepest]
puts $hold_summary
set report [open $out_dir/hold.txt w]
puts $report $hold_summary
close $report
