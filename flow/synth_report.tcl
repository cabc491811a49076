source $::env(BLOCK_DIR)/setup.tcl
set_thread_count $thread_count
set out_dir $::env(OUT_DIR)

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
source flow/libraries.tcl
read_verilog $::env(NETLIST)
link_design $design_top
read_sdc constraints/flow.sdc

# no wires yet: slack here is of the cells alone
set units_report $out_dir/units.txt
source flow/units.tcl
