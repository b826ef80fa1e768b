source flow/lib/open.tcl
source flow/lib/checks.tcl

open_stage $out/3_pdn.odb
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use [get_lib_cells $dont_use]

# Placement
# Levels that set seed_groups hold those registers in boxes of their own
# while the placer runs (port_seeds.tcl).
if {[info exists seed_groups]} {
    source flow/port_seeds.tcl
}
global_placement -timing_driven -routability_driven -density $place_density
if {[info exists seeded]} {
    foreach inst $seeded {
        $inst setPlacementStatus PLACED
    }
}

# Scan chains
source flow/scan_stitch.tcl
source flow/scan_enable_tree.tcl
check_constrained

# Timing estimate
estimate_parasitics -placement
report_worst_slack -max
report_tns -max

write_db $out/4_1_global.odb
