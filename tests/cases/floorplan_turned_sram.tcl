# Deliberately bad floorplan for scripts/check_floorplan.tcl: the left meta
# SRAM is turned about its origin, so that its pins face the die edge, and
# arr_credit is moved to the top edge. The check must fail on
# macro_orientation and pin_sides, among others.

set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x64" && [$inst getOrient] eq "MY"} {
        $inst setPlacementStatus PLACED
        $inst setOrient R0
    }
}

set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
place_pin -pin_name arr_credit -layer M3 -pin_size {0.018 0.3} \
    -location [list 50.013 [expr {[$die yMax] / double($dbu) - 0.15}]] -force_to_die_boundary
