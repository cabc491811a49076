set timing_file [open $out_dir/timing.txt w]
puts $timing_file "wns [format %.1f [sta::worst_slack -max]] ps"
puts $timing_file "tns [format %.1f [sta::total_negative_slack -max]] ps"
close $timing_file
report_checks -path_delay max -group_path_count 30 -format end >> $out_dir/timing.txt
report_checks -path_delay max -group_path_count 3 -fields {fanout capacitance slew} >> $out_dir/timing.txt
check_setup -verbose >> $out_dir/timing.txt
set units_report $out_dir/units.txt
source flow/units.tcl
