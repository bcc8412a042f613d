# Deliberate test input: 13% of the top's placed cells one site east and one new flop
read_db $::env(ECO_TOP_BASE)
set block [ord::get_db_block]

set placed {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![[$inst getMaster] isBlock]} {
        lappend placed $inst
    }
}
set count [expr {int(ceil(0.13 * [llength [$block getInsts]]))}]
foreach inst [lrange $placed 0 [expr {$count - 1}]] {
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x + 54}] $y
}
odb::dbInst_create $block [[ord::get_db] findMaster SDFHx1_ASAP7_75t_L] test_flop
puts "moved $count of [llength [$block getInsts]] instances, added test_flop"

write_db $::env(BAD_DB)
