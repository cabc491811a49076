# Spare cells: 48 groups of 16 LVT cells, so that a later functional change
# can be made in the metal layers alone (specification, section "Spare cells").

# cell names start with the prefix, then the group's place and the cell's kind
set spare_prefix spare_

# the group, west to east in its run of sites: kind and master. The TIELO
# ties every input of the group; the TIEHI output is left open for a change
# that needs a constant 1; the flop is the design's scan flop.
set spare_group {
    tielo_1 TIELOx1_ASAP7_75t_L
    tiehi_1 TIEHIx1_ASAP7_75t_L
    inv2_1 INVx2_ASAP7_75t_L
    inv2_2 INVx2_ASAP7_75t_L
    buf4_1 BUFx4_ASAP7_75t_L
    nand2_1 NAND2x1_ASAP7_75t_L
    nand2_2 NAND2x1_ASAP7_75t_L
    nor2_1 NOR2x1_ASAP7_75t_L
    nor2_2 NOR2x1_ASAP7_75t_L
    and2_1 AND2x2_ASAP7_75t_L
    or2_1 OR2x2_ASAP7_75t_L
    xor2_1 XOR2x1_ASAP7_75t_L
    aoi21_1 AOI21x1_ASAP7_75t_L
    oai21_1 OAI21x1_ASAP7_75t_L
    ao22_1 AO22x1_ASAP7_75t_L
    sdfh_1 SDFHx1_ASAP7_75t_L
}
set spare_tie_kind tielo_1
set spare_flop_kind sdfh_1

# Grid: the centres of a 9 x 6 grid of 22.32 um squares over the core
# (200.88 x 133.92 um). Points inside a macro or its halo are left out.
set spare_grid_columns 9
set spare_grid_rows 6

# The south control band, where the sequencer, the APB slave, the crossing
# and the reset logic lie, takes 8 groups of its own on a 4 x 2 lattice, in
# the place of three grid points of the first grid row and one of the second,
# each near a band group (the insertion checks that every placeable site is
# within 20 um of a group centre).
set spare_band [list [expr {40.0 * $pin_scale_x}] 0.0 [expr {172.0 * $pin_scale_x}] [expr {55.0 * $pin_scale_y}]]
set spare_band_columns 4
set spare_band_rows 2
set spare_band_replaces {r0_c2 r0_c4 r0_c5 r0_c6 r1_c7}
set spare_groups 48

# Grid and band points that fall in a macro and are moved beside it instead, in
# um. Band points b0_c2 and b1_c2 fall in the halos of the first two high
# accumulator macros and move west of them. The grid's second column falls in replica B's halo and
# moves to the middle of the channel between replicas A and B. The sixth
# column falls in the halos of the high accumulator macros; two of its points
# move west of them, and the fifth column reaches the rest of the bank logic.
set spare_moved_points {
    b0_c2 {119.0 14.0}
    b0_c3 {139.0 13.75}
    b1_c2 {120.7 50.0}
    r2_c1 {26.9 56.88}
    r3_c1 {26.9 79.2}
    r4_c1 {26.9 101.52}
    r5_c1 {26.9 123.84}
    r3_c5 {120.7 79.2}
    r5_c5 {120.7 123.84}
}

# Keep-outs besides the macros and their halos: the strip in front of a
# macro's pin edge, this far beyond the halo, where the macro's pins reach
# the logic; the placement blockages; and this band inside each core edge
# that holds block pins, where the port buffers stand.
set spare_pin_strip 3.0
set spare_edge_band 5.0

# farthest move from a point to its run of sites, and the distance from every
# placeable site to the nearest group centre
set spare_search 12.0
set spare_reach 20.0

# Each spare flop's clock: the nearest gated clock net below a unit gate,
# never the trunk, so that the flop is clocked only while that unit runs.
set spare_unit_gates {*u_unit_gate*}
