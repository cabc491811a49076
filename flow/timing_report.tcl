set timing_file [open $out_dir/timing.txt w]
puts $timing_file "wns [format %.1f [sta::worst_slack -max]] ps"
puts $timing_file "tns [format %.1f [sta::total_negative_slack -max]] ps"
close $timing_file
report_checks -path_delay max -group_path_count 30 -format end >> $out_dir/timing.txt
report_checks -path_delay max -group_path_count 3 -fields {fanout capacitance slew} >> $out_dir/timing.txt
check_setup -verbose >> $out_dir/timing.txt

# Endpoints that only the asynchronous resets reach are bounded by
# set_max_delay alone, which check_setup does not count; any other
# unconstrained endpoint fails the stage.
with_output_to_variable setup_report { check_setup -verbose -unconstrained_endpoints }
set reported 0
regexp {There are (\d+) unconstrained endpoints} $setup_report -> reported
set listed 0
set unconstrained {}
foreach line [split $setup_report "\n"] {
    if {[regexp {^\s+(\S+/\S+)$} $line -> name]} {
        incr listed
        set starts [lmap start [get_fanin -to [get_pins $name] -startpoints_only] { get_full_name $start }]
        if {[llength [lsearch -all -inline -not -regexp $starts {^(rst_n|presetn)$}]] || ![llength $starts]} {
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
puts "timing: $reported unconstrained endpoints, all reached only by the asynchronous resets"
set units_report $out_dir/units.txt
source flow/units.tcl
