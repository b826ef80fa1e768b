# Bad input for the channel measure

# u_bank1 2 um east, u_bank6 1 um north into the spine
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach {name dx dy} {u_bank1 2.0 0.0 u_bank6 0.0 1.0} {
    set inst [$block findInst $name]
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x + round($dx * $dbu)}] [expr {$y + round($dy * $dbu)}]
}

# 4,000 cells piled into the channel east of u_bank2
set left [[$block findInst u_bank2] getBBox]
set moved 0
foreach inst [$block getInsts] {
    if {$moved == 4000} break
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    $inst setLocation [expr {[$left xMax] + 1000 + ($moved % 8) * 1000}] \
        [expr {[$left yMin] + 1000 + ($moved / 8) * 200}]
    incr moved
}
