# Whether the tree builder accepts a register that may not be touched: the
# placed database with every spare flop marked dont_touch, then the clock
# tree step as the flow runs it. Prints the outcome, which decided that the
# flow marks the spare flops too.
source $::env(BLOCK_DIR)/setup.tcl
source $::env(BLOCK_DIR)/spares.tcl
set_thread_count $thread_count
set corners {slow fast}
source flow/libraries.tcl
read_db $::env(IN_DB)
read_sdc $::env(SDC)
source $platform_dir/setRC.tcl
source $::env(BLOCK_DIR)/clock.tcl
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set block [ord::get_db_block]
set marked 0
foreach inst [$block getInsts] {
    if {[string match ${spare_prefix}*_$spare_flop_kind [$inst getName]]} {
        $inst setDoNotTouch 1
        incr marked
    }
}
puts "spare touch probe: $marked spare flops marked dont_touch"
detailed_placement
if {[catch {clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -no_inverters -max_skew $clock_max_skew} message]} {
    puts "spare touch probe: the tree step stopped: $message"
} else {
    puts "spare touch probe: the tree step ran with dont_touch spare flops"
}
