# Every flop becomes the kit's scan flop of the same size and flavour. The scan
# input stays open until the chains are stitched after global placement.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

set swapped 0
set skipped {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} [$master getName] -> size flavour]} {
        if {[regexp {^(DFF|DHL|DLL|SDF)} [$master getName]]} {
            lappend skipped "[$inst getName] ([$master getName])"
        }
        continue
    }
    set scan_master [$db findMaster SDFHx${size}_ASAP7_75t_$flavour]
    set name [$inst getName]
    set connections {}
    foreach pin {CLK D QN} {
        lappend connections $pin [[$inst findITerm $pin] getNet]
    }
    set location [$inst getLocation]
    set orientation [$inst getOrient]
    set status [$inst getPlacementStatus]

    $inst rename "${name}__swapped"
    set scan [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $connections {
        if {$net ne "NULL"} {
            [$scan findITerm $pin] connect $net
        }
    }
    [$scan findITerm SE] connect $scan_enable
    $scan setLocation {*}$location
    $scan setOrient $orientation
    $scan setPlacementStatus $status
    odb::dbInst_destroy $inst
    incr swapped
}
global_connect
puts "scan: swapped $swapped flops"
if {[llength $skipped]} {
    error "scan: sequential cells without a scan twin: [lrange $skipped 0 9]"
}
