# gatesyn script: words are name value pairs (setup, sources, sdc, dont_use, out)
set options [dict create {*}$argv]
source [dict get $options setup]
set out_dir [dict get $options out]
set_thread_count $thread_count

# libraries: base flavour first, since the first file sets the units
set handle [open [dict get $options dont_use]]
set dont_use [split [string trim [read $handle]] "\n"]
close $handle
read_liberty -dont_use $dont_use [concat $liberty(slow) $macro_libs]
read_lef $tech_lef
foreach lef [concat [lsearch -all -inline -regexp $cell_lefs [join [lmap flavour $logic_flavours { string cat _ $flavour _1x }] |]] $macro_lefs] {
    read_lef $lef
}
set_tie_cells -high $tie_high -low $tie_low

# design
set handle [open [dict get $options sources]]
set sources [split [string trim [read $handle]] "\n"]
close $handle
set define_options {}
if {[dict exists $options defines]} {
    foreach define [dict get $options defines] {
        lappend define_options -define $define
    }
}
read_rtl -top $design_top {*}$define_options {*}$sources

# Units stay modules only to name the cells after them; logic is optimised
# across their ports. Registers keep their names and polarity so that the
# netlist can be proved against the RTL register by register.
set_keep_hierarchy -all -across
# The reset synchronizers keep their ports, so that the test bypass stays
# inside them; merged into its readers it came out with a term that keeps the
# output known when test_mode is unknown, through which the raw reset reached
# every reader with test_mode held at 0.
set_keep_hierarchy -ports dmm_rst_sync
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir /opt/signoff [dict get $options sdc]

# the inner stages guide eqcheck and leave the netlist as it is
synthesize -effort high -stages $out_dir/stages
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cells_by_module.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_checks -path_count 20 -format end > $out_dir/endpoints.txt
report_checks > $out_dir/worst_path.txt
write_register_record -flat $out_dir/registers.tsv
write_netlist -flat -paths $out_dir/$design_top.v
