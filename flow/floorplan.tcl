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
read_sdc $::env(SDC)
source $platform_dir/setRC.tcl

source $::env(BLOCK_DIR)/floorplan.tcl
source $::env(BLOCK_DIR)/macros.tcl
source $::env(BLOCK_DIR)/pins.tcl
source $::env(BLOCK_DIR)/pdn.tcl
foreach net {VDD VSS} {
    check_power_grid -net $net
}
source flow/scan_swap.tcl
source flow/spares.tcl
source flow/checks.tcl
source flow/bump_power.tcl
if {abs($utilization - $target_utilization) > 0.01} {
    error "floorplan: utilization [format %.3f $utilization] is not within 1 point of [format %.2f $target_utilization]"
}

write_db $out_dir/$design_top.odb
write_def $out_dir/$design_top.def
write_verilog $out_dir/$design_top.v
