source flow/lib/open.tcl
source flow/settings/$level/route.tcl
source flow/lib/pin_access.tcl

# Route again the nets that the ECO stage's markers name (7_eco.odb to
# 7_retry.odb)
# On the partition the ECO stage's route ended with 221 markers, each between
# a kept wire and a new or changed one, and its last passes changed nothing.
# The nets that the markers named, unwired and routed again in the same
# session, came back to the same 221 markers twice; in a session of their
# own (this script) they routed to none (run hold_finish). With no marker in
# the report, the database is written unchanged.
#
# Where the route stops on a pin without an access point (DRT-1231, in the
# ECO stage or here), the named cell's nets lose their wires, the database is
# written, and the route starts again in a new session, up to
# retry_access_sessions of them: in run full_signoff_four a route started
# again in the session that it stopped in stalled at 3,599 markers (see
# flow/eco.tcl), and this stage's one session stopped on DRT-1231 at a
# fifth register.
if {![info exists retry_access_sessions]} {
    set retry_access_sessions 8
}
set session [expr {[info exists ::env(RETRY_SESSION)] ? $::env(RETRY_SESSION) : 0}]

# Nets that the markers name lose their wires; supply nets keep theirs.
proc unwire_marker_nets {block text markers} {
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
}

# One route of the block's unwired nets. Returns the router's error message
# and log where it stops on DRT-1231, and an empty list where it ends.
proc route_block {block final_report} {
    global bottom_routing_layer top_routing_layer route_threads route_iterations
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
    set route_log ""
    set stopped [catch {tee -variable route_log [list detailed_route -output_drc $final_report \
        -droute_end_iter $route_iterations -verbose 1]} message]
    foreach {net rule} $ndr_rules {
        $net setNonDefaultRule $rule
    }
    if {$stopped} {
        if {![string match *DRT-1231* $message]} {
            error $message
        }
        return [list $message $route_log]
    }
    if {![file exists $final_report]} {
        error "route retry: the router wrote no $final_report"
    }
    set handle [open $final_report]
    set left [regexp -all {violation type:} [read $handle]]
    close $handle
    puts "route retry: $left markers after the route"
    return {}
}

set final_report $out/reports/retry_drt_violations.rpt
set stopped_file $out/eco/route_stopped.txt
if {$session == 0} {
    file delete $final_report
    read_db $out/7_eco.odb
    set block [ord::get_db_block]
    if {[file exists $stopped_file]} {
        # The ECO stage unwired the named cell's nets before it wrote the
        # database; its unrouted nets are routed here.
        set handle [open $stopped_file]
        set cell [string trim [read $handle]]
        close $handle
        puts "route retry: the ECO stage's route stopped on DRT-1231 at $cell; the route starts again here"
        set route 1
    } else {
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
        set route [expr {$markers > 0}]
        if {$route} {
            unwire_marker_nets $block $text $markers
        } else {
            file copy $report $final_report
        }
    }
} else {
    read_db $::env(RETRY_DB)
    set block [ord::get_db_block]
    puts "route retry: session $session"
    set route 1
}

if {$route} {
    set stop [route_block $block $final_report]
    if {[llength $stop]} {
        lassign $stop message route_log
        lassign [unwire_access_cell $block $route_log $message] cell unwired
        puts "route retry: $message on $cell; [llength $unwired] nets of $cell unwired ([join $unwired {, }])"
        set next [expr {$session + 1}]
        if {$next > $retry_access_sessions} {
            error "route retry: the route stopped on DRT-1231 in $next sessions, the limit of retry_access_sessions"
        }
        set database $out/eco/retry_session_$next.odb
        write_db $database
        set ::env(RETRY_SESSION) $next
        set ::env(RETRY_DB) $database
        exec openroad -no_splash -exit flow/route_retry.tcl >@ stdout 2>@ stderr
        exit 0
    }
}
write_db $out/7_retry.odb
