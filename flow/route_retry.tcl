source flow/lib/open.tcl
source flow/settings/$level/route.tcl

# Route again the nets that the ECO stage's markers name (7_eco.odb to
# 7_retry.odb)
# On the partition the ECO stage's route ended with 221 markers, each between
# a kept wire and a new or changed one, and its last passes changed nothing.
# The nets that the markers named, unwired and routed again in the same
# session, came back to the same 221 markers twice; in a session of their
# own (this script) they routed to none (run hold_finish). With no marker in
# the report, the database is written unchanged.

proc route_retry {block text markers final_report} {
    global bottom_routing_layer top_routing_layer route_threads route_iterations

    # Nets that the markers name lose their wires; supply nets keep theirs.
    set unwired {}
    foreach name [lsort -unique [lmap {- name} [regexp -all -inline {net:(\S+)} $text] {set name}]] {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            set net [$block findNet [string map {\\ {}} $name]]
        }
        if {$net eq "NULL"} {
            error "route retry: no net $name in the markers"
        }
        if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
        odb::dbWire_destroy [$net getWire]
        lappend unwired [$net getName]
    }
    if {![llength $unwired]} {
        error "route retry: the $markers markers name no signal net with a wire"
    }
    puts "route retry: [llength $unwired] nets unwired"

    set_routing_layers -signal $bottom_routing_layer-$top_routing_layer
    # Kept wires are routed under the default rule and get their own rule
    # back afterwards, as in the ECO stage (see eco.tcl).
    set ndr_rules {}
    foreach net [$block getNets] {
        set rule [$net getNonDefaultRule]
        if {$rule ne "NULL" && [$net getWire] ne "NULL"} {
            lappend ndr_rules $net $rule
            $net setNonDefaultRule NULL
        }
    }
    global_route -start_incremental -allow_congestion
    global_route -end_incremental -allow_congestion
    if {[info exists route_threads]} {
        set_thread_count $route_threads
    }
    detailed_route -output_drc $final_report -droute_end_iter $route_iterations -verbose 1
    foreach {net rule} $ndr_rules {
        $net setNonDefaultRule $rule
    }
    if {![file exists $final_report]} {
        error "route retry: the router wrote no $final_report"
    }
    set handle [open $final_report]
    set left [regexp -all {violation type:} [read $handle]]
    close $handle
    puts "route retry: $left markers after the route"
}

read_db $out/7_eco.odb
set block [ord::get_db_block]
set report $out/reports/eco_drt_violations.rpt
if {![file exists $report]} {
    error "route retry: no $report from the ECO stage"
}
set handle [open $report]
set text [read $handle]
close $handle
set markers [regexp -all {violation type:} $text]
set named [regexp -all {srcs:} $text]
if {$markers != $named} {
    error "route retry: $markers markers in $report, but $named source lines"
}
puts "route retry: $markers markers in the ECO stage's route"

set final_report $out/reports/retry_drt_violations.rpt
file delete $final_report
if {$markers == 0} {
    file copy $report $final_report
} else {
    route_retry $block $text $markers $final_report
}
write_db $out/7_retry.odb
