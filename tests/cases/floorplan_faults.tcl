# One fault for each item of the floorplan check, planted in a copy of the
# placed database.
read_db $::env(IN_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# die and core 30 um taller
set die [$block getDieArea]
set core [$block getCoreArea]
$block setDieArea [odb::Rect [$die xMin] [$die yMin] [$die xMax] [expr {[$die yMax] + 30000}]]
$block setCoreArea [odb::Rect [$core xMin] [$core yMin] [$core xMax] [expr {[$core yMax] + 30000}]]

# vertex-store replica A turned to face replica B
set replica [$block findInst u_vstore_a.u_ram]
$replica setPlacementStatus PLACED
$replica setOrient R0
$replica setPlacementStatus LOCKED

# a row in the keep-out east of replica C
set replica [$block findInst u_vstore_c.u_ram]
set row [lindex [$block getRows] 0]
odb::dbRow_create $block fault_row [$row getSite] [expr {[[$replica getBBox] xMax] + 54}] \
    [expr {[[$replica getBBox] yMin] + 2700}] R0 HORIZONTAL 20 [$row getSpacing]

# vtx_valid on the east edge
foreach bpin [[$block findBTerm vtx_valid] getBPins] {
    set box [lindex [$bpin getBoxes] 0]
    set layer [$box getTechLayer]
    set width [$box getDX]
    set height [$box getDY]
    odb::dbBPin_destroy $bpin
}
set bpin [odb::dbBPin_create [$block findBTerm vtx_valid]]
odb::dbBox_create $bpin $layer [expr {[$die xMax] - $width}] 60000 [$die xMax] [expr {60000 + $height}]
$bpin setPlacementStatus FIRM

# the last flop of chain 3 takes its scan input from scan_in[4]
set net [[$block findBTerm "scan_out\[3\]"] getNet]
while {1} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {[$driver findITerm SI] ne "NULL"} break
    set net [[$driver findITerm A] getNet]
}
set scan_input [$driver findITerm SI]
$scan_input disconnect
$scan_input connect [[$block findBTerm "scan_in\[4\]"] getNet]

# a spare flop put to use, its D taken off the tie net, and left off the chains
set spare [$block findInst spare_r2_c4_sdfh_1]
set spare_data [$spare findITerm D]
$spare setDoNotTouch 0
[$spare_data getNet] setDoNotTouch 0
$spare_data disconnect
$spare_data connect [[$block findBTerm test_mode] getNet]

# signals up to M9
$block setMaxRoutingLayer [[$tech findLayer M9] getRoutingLevel]

write_db $::env(OUT_DB)
