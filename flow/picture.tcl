source $::env(BLOCK_DIR)/setup.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $::env(DEF)

# cells and macros over the grid, without the supply wires
save_image -width 1500 -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(IMAGE)
