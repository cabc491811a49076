# Hand-off views at one corner a session, since with several corners loaded a
# fast view takes the slow clock-to-output.
source $::env(BLOCK_DIR)/setup.tcl
set_thread_count $thread_count
set out_dir $::env(OUT_DIR)
set corner $::env(CORNER)

# the typical views of the slow corner's files
set liberty(typical) [string map {_SS_ _TT_} $liberty(slow)]
source flow/recovery_views.tcl
set corners [list $corner]
source flow/libraries.tcl
read_db $::env(IN_DB)
source $platform_dir/setRC.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# The timer takes the extracted wires only from a SPEF read back. Without
# them the models leave out every wire, and gave clock-to-output delays up to
# 212 ps short of the flat layout's at SS. One set of extraction rules serves
# every corner, but the last digits of a SPEF follow the Liberty files that
# its session has read, so only the typical session's SPEF is handed off.
set spef $out_dir/$design_top.spef
if {$corner ne "typical"} {
    set spef $out_dir/$design_top.$corner.spef
}
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $spef
read_spef $spef
set code [dict get {slow SS typical TT fast FF} $corner]
write_timing_model -library_name ${design_top}_$code $out_dir/${design_top}_$code.lib

if {$corner eq "typical"} {
    write_sdc -map_hpins $out_dir/${design_top}_models.sdc

    # every routing layer the block uses is obstructed whole, so the cluster
    # routes over the block only on the layers it leaves free
    write_abstract_lef -bloat_occupied_layers $out_dir/$design_top.lef
} else {
    file delete $spef
}
