set design_top foulard_dmm
set platform_dir $::env(PLATFORM_DIR)
set thread_count 4

# threshold plan
# LVT is the base flavour and SLVT is kept for critical paths; RVT is loaded
# only for the leakage recovery after routing.
set logic_flavours {L SL}
set base_flavour L
set tap_cell TAPCELL_ASAP7_75t_$base_flavour
set tie_high {TIEHIx1_ASAP7_75t_L H}
set tie_low {TIELOx1_ASAP7_75t_L L}
set scan_buffer BUFx2_ASAP7_75t_$base_flavour
set port_buffer BUFx2_ASAP7_75t_$base_flavour

# views
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach flavour {L R SL} {
    lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
set macro_masters {fakeram_256x128 fakeram_256x64 fakeregfile_32x46 fakeregfile_64x64}
set macro_lefs [lmap master $macro_masters { string cat $platform_dir/lef/$master.lef }]
set macro_libs [lmap master $macro_masters { string cat $platform_dir/lib/NLDM/$master.lib }]

# liberty by corner, base flavour first since the first file sets the units
set liberty(slow) {}
set liberty(fast) {}
foreach flavour $logic_flavours {
    set vt [string map {L LVT SL SLVT R RVT} $flavour]
    foreach {corner code} {slow SS fast FF} {
        lappend liberty($corner) \
            $platform_dir/lib/NLDM/asap7sc7p5t_AO_${vt}_${code}_nldm_211120.lib.gz \
            $platform_dir/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${code}_nldm_220122.lib.gz \
            $platform_dir/lib/NLDM/asap7sc7p5t_OA_${vt}_${code}_nldm_211120.lib.gz \
            $platform_dir/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_${code}_nldm_211120.lib.gz \
            $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${code}_nldm_220123.lib
    }
}

# core outline
# 3:2 core sized for 54% utilization of the placed netlist, spares aside
# (specification, section "Area budget"). A 3:2 core is 2k rows of 0.27 um by 15k
# sites of 0.054 um; k = 250 gives 500 rows by 3,750 sites (202.50 x 135.00 um).
set core_rows 500
set core_sites 3750
set core_margin 1.08
set target_utilization 0.54

# pins keep release 2.0's sides and order, spread over the edges of the
# outline on which they were placed first (194.94 x 130.68 um)
set pin_scale_x [expr {($core_sites * 0.054 + 2 * $core_margin) / 194.94}]
set pin_scale_y [expr {($core_rows * 0.27 + 2 * $core_margin) / 130.68}]

# routing
set signal_layers {M2 M7}
set clock_layers {M4 M7}
set pin_layer_horizontal M4
set pin_layer_vertical M5
# Global routing fills under a fifth of the tracks on every layer, so no
# layer's capacity is cut.
set routing_adjustments {}
set route_thread_count 6

# placement
set place_density 0.62
set macro_halo 2.0

# the triangle store's orientation: R0 turns its pins west, toward the
# triangle intake that writes it
set tstore_orientation R0
set tap_distance 25

# repair margins by stage, in ps: setup keeps room for the wires still to
# come. The tree stage repairs no hold: its estimates put skew where routing
# puts none. Hold is repaired on the global routes to no margin, and on the
# extracted wires of the routed layout to 8 ps: sign-off's extraction reads
# the worst scan hop about 2.4 ps under the flow's, and the specification of
# release 1.3 asks for at least +5 ps at sign-off. With the spare cells in,
# margins of 5 and 10 ps took 1,306 hold cells, 5 and 8 ps took 1,114, 0 and
# 10 ps 1,213, and 0 and 8 ps 1,027 (runs/spares_1_3.rst).
set setup_margin(cts) 20
set setup_margin(groute) 10
set hold_margin(groute) 0
set setup_margin(eco) 5
set hold_margin(eco) 8

# leakage recovery on the routed layout: SLVT cells swap to LVT and LVT cells
# to RVT in rounds, from the most setup slack at SS down, while every path
# keeps this much
set setup_margin(leakage) 45
set leakage_rounds {300 200 120 80 60}

# fill: every gap in the rows, taps kept; each flavour's fillers, since a gap
# takes the implant of the cells beside it
set fill_cells {}
foreach flavour {L R SL} {
    lappend fill_cells FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
