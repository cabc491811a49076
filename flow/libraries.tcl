foreach lib [concat $liberty(slow) $macro_libs] {
    read_liberty $lib
}

# restricted cell list
set handle [open $::env(DONT_USE_LIST)]
set dont_use [split [string trim [read $handle]] "\n"]
close $handle
set_dont_use [get_lib_cells -quiet $dont_use]
