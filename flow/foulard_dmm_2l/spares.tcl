source flow/foulard_dmm/spares.tcl

# Release 2.0's density over the larger core: 48 groups on 26,685 um2 make
# 52.4 on 29,115 um2. An 11 x 6 grid of 19.0 x 23.2 um leaves sites below and
# in front of the leaf partials over 20 um from a centre. The two grid points
# that fall in the leaf macros move beside them instead, and the points that
# fall in the halos of the accumulator columns move west of each column, which
# makes 55. r4_c10 sits high enough
# to reach the top rows before the leaf macros within 20 um, r4_c9 stands
# east of its point to reach the rows in front of the leaf macros, and r1_c0
# sits high enough to reach the west edge below replica A. The band keeps
# its place on the outline of release 2.2's derivative, where its points
# reach the rows below the first accumulator bank.
set spare_grid_columns 11
set spare_grid_rows 6
set spare_band {42.0 0.0 180.6 57.9}
set spare_band_replaces {r0_c2 r0_c4 r0_c5 r0_c6}
set spare_moved_points {
    r1_c0 {10.6 40.0}
    r3_c10 {202.5 76.3}
    r4_c9 {186.0 102.0}
    r4_c10 {192.5 126.3}
    r2_c4 {83.9 59.13}
    r3_c4 {83.9 82.35}
    r5_c4 {83.9 128.79}
    r2_c6 {120.7 59.13}
    r3_c6 {120.7 82.35}
    r5_c6 {120.7 128.79}
}
set spare_groups 55
