# A copy of a database with a clock tree in which one sequencer flop takes
# its clock through an AND gate, a cell that is neither a buffer nor a clock
# gate. The clock still reaches the flop, so the gate-depth walk of the clock
# check must report it as not reached.
read_db $::env(IN_DB)
set block [ord::get_db_block]

set flop ""
foreach inst [$block getInsts] {
    if {[string match u_seq.* [$inst getName]] && [regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
        set flop $inst
        break
    }
}
if {$flop eq ""} {
    error "no sequencer flop in $::env(IN_DB)"
}
set clock_pin [$flop findITerm CLK]
set clock_net [$clock_pin getNet]

set gate [odb::dbInst_create $block [[ord::get_db] findMaster AND2x2_ASAP7_75t_L] planted_clock_and]
lassign [$flop getLocation] x y
$gate setLocation $x $y
$gate setPlacementStatus PLACED
set gated_net [odb::dbNet_create $block planted_clock_and_out]
$clock_pin disconnect
[$gate findITerm A] connect $clock_net
[$gate findITerm B] connect $clock_net
[$gate findITerm Y] connect $gated_net
$clock_pin connect $gated_net
puts "planted: [$flop getName]/CLK clocked through [$gate getName]"

write_db $::env(OUT_DB)
