# the unit's clock gate enabled by a tie-high cell, so it never closes
s/\(\\u_unit_gate\.u_cell  (\.CLK(clk), \.ENA(\)busy)/\1high)/
