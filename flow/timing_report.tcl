set timing_file [open $out_dir/timing.txt w]
puts $timing_file "wns [format %.1f [sta::worst_slack -max]] ps"
puts $timing_file "tns [format %.1f [sta::total_negative_slack -max]] ps"
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    foreach corner $corners {
        puts $timing_file [format "%s: setup wns %.1f tns %.1f ps, hold wns %.1f tns %.1f ps" $corner \
            [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
            [sta::worst_slack -min -corner $corner] [sta::total_negative_slack -min -corner $corner]]
    }
}
close $timing_file
report_checks -path_delay max -group_path_count 30 -format end >> $out_dir/timing.txt
report_checks -path_delay max -group_path_count 3 -fields {fanout capacitance slew} >> $out_dir/timing.txt
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    report_checks -path_delay min -group_path_count 30 -format end >> $out_dir/timing.txt
    report_checks -path_delay min -group_path_count 3 -fields {fanout capacitance slew} >> $out_dir/timing.txt
}
check_setup -verbose >> $out_dir/timing.txt

# Endpoints that only the asynchronous resets reach are bounded by
# set_max_delay alone, which check_setup does not count. Once input delays
# refer to a register of the tree, the timer also lists the input ports that
# nothing reads. Any other unconstrained endpoint fails the stage.
with_output_to_variable setup_report { check_setup -verbose -unconstrained_endpoints }
set reported 0
regexp {There are (\d+) unconstrained endpoints} $setup_report -> reported
set listed 0
set unread 0
set unconstrained {}
foreach line [split $setup_report "\n"] {
    if {[regexp {^\s+(\S+/\S+)$} $line -> name]} {
        incr listed
        set starts [lmap start [get_fanin -to [get_pins $name] -startpoints_only] { get_full_name $start }]
        if {[llength [lsearch -all -inline -not -regexp $starts {^(rst_n|presetn)$}]] || ![llength $starts]} {
            lappend unconstrained $name
        }
    } elseif {[regexp {^\s+(\S+)$} $line -> name] && [get_ports -quiet $name] ne ""} {
        incr listed
        set port [[ord::get_db_block] findBTerm $name]
        if {[$port getIoType] eq "INPUT" && [llength [[$port getNet] getITerms]] == 0} {
            incr unread
        } else {
            lappend unconstrained $name
        }
    }
}
if {$listed != $reported} {
    error "timing: check_setup reported $reported unconstrained endpoints and listed $listed"
}
if {[llength $unconstrained]} {
    error "timing: [llength $unconstrained] unconstrained endpoints, e.g. [lrange $unconstrained 0 4]"
}
puts "timing: $reported unconstrained endpoints: [expr {$reported - $unread}] reached only by the asynchronous resets, $unread unread input ports"
set units_report $out_dir/units.txt
source flow/units.tcl
