source flow/foulard_dmm/spares.tcl

# Release 2.0's density over the larger core: 48 groups on 24,776 um2 make
# 53.0 on 27,338 um2. An 11 x 6 grid of 18.4 x 22.5 um with the band scaled to
# the core gives 53 groups, but leaves sites below and in front of the leaf
# partials over 20 um from a centre. The two grid points that fall in the
# leaf macros move beside them instead, which makes 55. r4_c10 sits high
# enough to reach the top rows before the leaf macros within 20 um.
set spare_grid_columns 11
set spare_grid_rows 6
set spare_band [list [expr {40.0 * $pin_scale_x}] 0.0 [expr {172.0 * $pin_scale_x}] [expr {55.0 * $pin_scale_y}]]
set spare_moved_points {r3_c10 {196.0 72.0} r4_c10 {186.0 122.0}}
set spare_groups 55
