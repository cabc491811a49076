# The RVT views join from the leakage recovery on. No repair before it may
# pick an RVT cell, and every step after it times the cells that it swapped.
foreach library_corner [array names liberty] {
    lappend liberty($library_corner) {*}[string map {_LVT_ _RVT_} [lsearch -all -inline $liberty($library_corner) *_LVT_*]]
}
