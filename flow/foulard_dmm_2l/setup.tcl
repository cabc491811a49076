# the derivative is release 2.0's block with two shell lanes on its own outline
source flow/foulard_dmm/setup.tcl

# core outline
# 3:2 core sized for 54% utilization of the derivative's placed netlist
# (specification, section "Size and outline"): 520 rows by 3,900 sites
set core_rows 520
set core_sites 3900

# the triangle store keeps release 2.1's pins east (MY), toward the lanes,
# where the floorplan check passes on this outline
set tstore_orientation MY

# pins keep release 2.0's sides and order, spread over the longer edges
set pin_scale_x [expr {($core_sites * 0.054 + 2 * $core_margin) / 194.94}]
set pin_scale_y [expr {($core_rows * 0.27 + 2 * $core_margin) / 130.68}]

