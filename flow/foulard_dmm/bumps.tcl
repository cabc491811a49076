# Bumps of the cluster: each rail has one every 50 um, VSS 25 um east of VDD,
# with 16 um pads. Macro power for IR is the specification's estimate.
set bump_pitch 50.0
set bump_pad 16.0
set first_bump {VDD {20.0 14.0} VSS {45.0 14.0}}
set macro_power_mw {fakeram_256x128 2.0 fakeram_256x64 2.0 fakeregfile_32x46 1.0 fakeregfile_64x64 1.0}
set bump_cell_limit_mw 4.0
