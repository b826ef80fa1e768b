# Bad input for the utilization measure

# A fifth of the synthesized cells removed
set index 0
foreach inst [$floorplan_block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [physical_only $master]} continue
    if {[incr index] % 5 == 0} {
        odb::dbInst_destroy $inst
    }
}
