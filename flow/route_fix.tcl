source flow/lib/open.tcl
source flow/settings/$level/route.tcl

# Markers that the route retry leaves (7_retry.odb to 7_fix.odb), for levels
# whose final stage reads this stage's database
# In run six the top's route retry ended with one marker that 13 more passes
# of its router did not remove: a Short between net12322 and u_bank6, an M2
# wire at y = 141.94 um along the partition's top edge (142.04 um), inside
# the partition's obstruction, where the net's global route ran in the
# gcell row that the edge cuts. Each signal net that a marker names loses its
# wire and is routed again globally (marked changed inside an incremental
# global route, so that it gets new guides on today's congestion) and then
# in detail. The stage stops where markers remain. With no marker in the
# retry's report, the database is written unchanged.
set report $out/reports/retry_drt_violations.rpt
if {![file exists $report]} {
    error "route fix: no $report from the route retry"
}
set handle [open $report]
set text [read $handle]
close $handle
set markers [regexp -all {violation type:} $text]
set named [regexp -all {srcs:} $text]
if {$markers != $named} {
    error "route fix: $markers markers in $report, but $named source lines"
}
puts "route fix: $markers markers after the route retry"
set final_report $out/reports/fix_drt_violations.rpt
file delete $final_report
read_db $out/7_retry.odb
set block [ord::get_db_block]
if {$markers} {
    set nets {}
    foreach name [lsort -unique [lmap {- name} [regexp -all -inline {net:(\S+)} $text] {set name}]] {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            set net [$block findNet [string map {\\ {}} $name]]
        }
        if {$net eq "NULL"} {
            error "route fix: no net $name in the markers"
        }
        if {[$net isSpecial]} continue
        lappend nets $net
    }
    if {![llength $nets]} {
        error "route fix: the $markers markers name no signal net"
    }
    set_routing_layers -signal $bottom_routing_layer-$top_routing_layer
    # Kept wires are routed under the default rule and get their own rule
    # back afterwards, as in the route retry.
    set ndr_rules {}
    foreach net [$block getNets] {
        set rule [$net getNonDefaultRule]
        if {$rule ne "NULL" && [$net getWire] ne "NULL"} {
            lappend ndr_rules $net $rule
            $net setNonDefaultRule NULL
        }
    }
    global_route -start_incremental -allow_congestion
    foreach net $nets {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        # A pin taken off and put back marks the net changed for the
        # incremental global route.
        set iterm [lindex [$net getITerms] 0]
        $iterm disconnect
        $iterm connect $net
        puts "route fix: [$net getName] unwired"
    }
    global_route -end_incremental -allow_congestion
    if {[info exists route_threads]} {
        set_thread_count $route_threads
    }
    detailed_route -output_drc $final_report -droute_end_iter $route_iterations -verbose 1
    foreach {net rule} $ndr_rules {
        $net setNonDefaultRule $rule
    }
    if {![file exists $final_report]} {
        error "route fix: the router wrote no $final_report"
    }
    set handle [open $final_report]
    set left [regexp -all {violation type:} [read $handle]]
    close $handle
    puts "route fix: $left markers after the route"
    if {$left} {
        error "route fix: $left markers remain"
    }
} else {
    file copy $report $final_report
}
write_db $out/7_fix.odb
