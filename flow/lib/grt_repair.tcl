# Repair on the global routes, sourced by the global-route stage of levels
# that set grt_repair
#
# Buffers are not removed: at the top's first global route the repair's
# buffer removal took setup from -745 to -3,001 ps. Each repair is legalized
# and its nets routed again incrementally. Hold is repaired on the placement's
# estimates, because on the global routes each of several thousand buffers
# waited for its own incremental route (no result after 25 minutes).
#
# The incremental routes may end congested: in run top_fourth_run the first
# of them, after 397 wire buffers, stopped the stage with GRT-0116 although
# the full route before it had ended with no overflow. They serve only the
# parasitics of the next repair, so they are allowed to leave overflow, and
# the stage then routes every net again from scratch. That last route keeps
# the error: the stage still stops if it cannot end with no overflow.

source flow/lib/shift_paths.tcl
if {[info exists grt_max_wire_length]} {
    repair_design -max_wire_length $grt_max_wire_length
} else {
    repair_design
}
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion
estimate_parasitics -global_routing
source flow/lib/clock_cells.tcl
hold_clock_tree [ord::get_db_block] 1
repair_timing -setup -setup_margin 0 -skip_buffer_removal -max_passes $grt_repair_passes
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion
global_route -start_incremental
estimate_parasitics -placement
repair_timing -hold -hold_margin $hold_margin -skip_buffer_removal -max_passes $grt_repair_passes \
    -max_buffer_percent $hold_buffer_percent
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $out/reports/grt_congestion_repair.rpt
check_placement -verbose
hold_clock_tree [ord::get_db_block] 0

# Every net routed again, without leave to end congested
global_route -congestion_report_file $out/reports/grt_congestion_final.rpt -verbose
estimate_parasitics -global_routing
read_constraints constraints/$level/func.sdc
source flow/lib/shift_paths.tcl
