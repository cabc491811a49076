source $::env(BLOCK_DIR)/setup.tcl
set_thread_count $thread_count
set out_dir $::env(OUT_DIR)

set corners {slow fast}
source flow/libraries.tcl
read_db $::env(IN_DB)
read_sdc $::env(SDC)
source $platform_dir/setRC.tcl
source $::env(BLOCK_DIR)/clock.tcl
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# legal rows for the tree
detailed_placement

# The tree builder would give the macros a tree of their own, clocked far from
# their registers, so their clock pins come off before the tree and hang on it
# afterwards.
set block [ord::get_db_block]
set macro_clock_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] eq "CLOCK" && [$iterm getNet] ne "NULL"} {
            set net [$iterm getNet]
            lappend pins $iterm
            $iterm disconnect
        }
    }
    lappend macro_clock_pins $inst $net $pins
}

clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -no_inverters -max_skew $clock_max_skew
set ::clock_tree_built 1
source flow/macro_clock_hang.tcl
global_connect
detailed_placement
source flow/scan_restitch.tcl

# port budgets from the mean register arrival of the built tree
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set clock_report $out_dir/clock_tree.txt
file delete $clock_report
set clock_report_title "after the tree"
source flow/clock_report.tcl

# Design rules and setup at both corners. Hold is left to the repairs on
# the global routes and the extracted wires: on placement's estimates the
# tree stage's hold cells mostly served skew that routing does not keep.
repair_design
set cells_before_hold [lmap inst [$block getInsts] { $inst getName }]
repair_timing -setup -setup_margin $setup_margin(cts)
detailed_placement
check_placement

estimate_parasitics -placement
set clock_report_title "after repair"
source flow/clock_report.tcl
source flow/hold_report.tcl
source flow/checks.tcl
source flow/timing_report.tcl

write_db $out_dir/$design_top.odb
write_def $out_dir/$design_top.def
write_verilog $out_dir/$design_top.v
