# Hand-off views at one corner a session, since with several corners loaded a
# fast view takes the slow clock-to-output.
source $::env(BLOCK_DIR)/setup.tcl
set_thread_count $thread_count
set out_dir $::env(OUT_DIR)
set corner $::env(CORNER)

# the typical views of the slow corner's files
set liberty(typical) [string map {_SS_ _TT_} $liberty(slow)]
set corners [list $corner]
source flow/libraries.tcl
read_db $::env(IN_DB)
source $platform_dir/setRC.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
set code [dict get {slow SS typical TT fast FF} $corner]
write_timing_model -library_name ${design_top}_$code $out_dir/${design_top}_$code.lib

# one set of extraction rules serves every corner
if {$corner eq "typical"} {
    write_spef $out_dir/$design_top.spef
    write_sdc -map_hpins $out_dir/$design_top.sdc
    write_abstract_lef $out_dir/$design_top.lef
}
