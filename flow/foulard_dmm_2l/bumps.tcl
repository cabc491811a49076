source flow/foulard_dmm/bumps.tcl

# Each macro at its two-lane figure at full load, the specification's figure
# included, and the cap under which the grid estimate met the drop target
# (specification, section "Macro power by bump cell").
set macro_power_mw {fakeram_256x128 4.69 fakeram_256x64 4.34 fakeregfile_32x46 6.50 fakeregfile_64x64 4.21}
set bump_cell_limit_mw 15.92
