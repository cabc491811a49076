# the result unit's enable register set at every edge
s/^    unit_enable_result <= unit_reset | phase_d_next | /    unit_enable_result <= 1'b1 | unit_reset | phase_d_next | /
