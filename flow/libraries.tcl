# One corner (slow) unless the stage names several; the macros have one view,
# which serves every corner.
if {![info exists corners]} {
    set corners {slow}
}
if {[llength $corners] > 1} {
    define_corners {*}$corners
    foreach corner $corners {
        foreach lib [concat $liberty($corner) $macro_libs] {
            read_liberty -corner $corner $lib
        }
    }
} else {
    foreach lib [concat $liberty([lindex $corners 0]) $macro_libs] {
        read_liberty $lib
    }
}

# restricted cell list
set handle [open $::env(DONT_USE_LIST)]
set dont_use [split [string trim [read $handle]] "\n"]
close $handle
set_dont_use [get_lib_cells -quiet $dont_use]
