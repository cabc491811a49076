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
# 3:2 core sized for 54% utilization of the placed netlist. With one shell
# lane the floorplan holds 7,185 um2 of cells (scan flops swapped in, taps
# included) and 6,201 um2 of macros, so the core takes 13,386 / 0.54 =
# 24,790 um2: 476 rows of 0.27 um by 3,570 sites of 0.054 um
# (192.78 x 128.52 um, 54.0%). This outline is the die-area goal from now on.
set core_rows 476
set core_sites 3570
set core_margin 1.08
set target_utilization 0.54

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
set tap_distance 25

# repair margins by stage, in ps: setup keeps room for the wires still to
# come, hold for the difference between estimated and extracted wires. The
# tree stage repairs no hold: its estimates put skew where routing puts none.
set setup_margin(cts) 20
set setup_margin(groute) 10
set hold_margin(groute) 5
set setup_margin(eco) 5
# the cluster's flat timing reads hold 4 to 6 ps worse inside a block than the
# block alone, so the routed block keeps 8 ps; at 3 ps the fast corner's worst
# hold was +4.3 ps at sign-off, at 8 ps +9.9 ps for 816 more hold cells
set hold_margin(eco) 8

# leakage recovery on the routed layout: LVT cells swap to RVT in rounds,
# from the most setup slack at SS down, while every path keeps this much
set setup_margin(leakage) 45
set leakage_rounds {300 200 120 80 60}

# fill: every gap in the rows, taps kept; each flavour's fillers, since a gap
# takes the implant of the cells beside it
set fill_cells {}
foreach flavour {L R SL} {
    lappend fill_cells FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
