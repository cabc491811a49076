# The RVT views join from the leakage recovery on. No repair before it may
# pick an RVT cell, and every step after it times the cells that it swapped.
foreach corner [array names liberty] {
    lappend liberty($corner) {*}[string map {_LVT_ _RVT_} [lsearch -all -inline $liberty($corner) *_LVT_*]]
}
