# The constraints of one mode as one file for the cluster, with every sourced
# part and variable of constraints/ written out.
source $::env(BLOCK_DIR)/setup.tcl
source flow/recovery_views.tcl
set_thread_count $thread_count
set out_dir $::env(OUT_DIR)
set mode $::env(MODE)

set corners {slow}
source flow/libraries.tcl
read_db $::env(IN_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
write_sdc -map_hpins $out_dir/${design_top}_$mode.sdc
