# Last repairs on the routed layout, on extracted parasitics at both corners:
# each round repairs, routes what changed and extracts again, and a round
# that loses is taken back.
source tools/hold_repair.tcl
repair_routed_timing -rounds 3 \
    -setup_margin $setup_margin(eco) -hold_margin $hold_margin(eco) -hold_args $hold_repair_options \
    -extract_args [list -ext_model_file $platform_dir/rcx_patterns.rules] \
    -route_args [list -output_drc $out_dir/route_drc.rpt]
