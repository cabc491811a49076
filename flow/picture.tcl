source $::env(BLOCK_DIR)/setup.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $::env(DEF)
save_image -width 1500 $::env(IMAGE)
