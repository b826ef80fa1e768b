source flow/lib/open.tcl
source flow/lib/checks.tcl
source flow/settings/$level/cts.tcl
source flow/settings/$level/route.tcl
source flow/settings/$level/eco.tcl

# Timing ECO on the routed database (7_route.odb to 7_eco.odb)

define_corners slow fast
suppress_message STA 1212
foreach corner {slow fast} kit_corner {SS FF} {
    set blocks [string map [list _SS.lib _$kit_corner.lib] $block_libs]
    foreach file [concat [kit_libs $kit_corner $place_vts] $sram_libs $blocks] {
        read_liberty -corner $corner $file
    }
}

# Parasitics of the routed wires
# Extraction rewrites every wire of the database it runs on and drops the
# router's patches, and a detailed route on those wires finds markers on
# every net of the block. The routed wires are extracted in a session of
# their own, so this session keeps them as the router left them.
file mkdir $out/eco
# Written where the stage's route stops on a pin without an access point
set stopped_file $out/eco/route_stopped.txt
file delete $stopped_file
set route_spef $out/eco/7_route.spef
file delete $route_spef
set extraction [list \
    "set_thread_count $threads" \
    "read_db $out/7_route.odb" \
    "extract_parasitics -ext_model_file $platform/rcx_patterns.rules" \
    "write_spef $route_spef"]
exec openroad -no_splash -exit << [join $extraction \n] >@ stdout 2>@ stderr
if {![file exists $route_spef]} {
    error "eco: extraction wrote no $route_spef"
}

read_db $out/7_route.odb
set ::clock_tree_built 1
read_constraints constraints/$level/func.sdc
source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal [expr {[info exists grt_signal_layers] ? $grt_signal_layers : $signal_layers}] \
    -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
set_dont_use [get_lib_cells $dont_use]
set block [ord::get_db_block]

# The extracted parasitics replace the placement estimates on every routed
# net. Nets the resizer creates or changes fall back on the placement
# estimates instead of wire load models.
estimate_parasitics -placement
foreach corner {slow fast} {
    read_spef -corner $corner $route_spef
}
read_constraints constraints/$level/func.sdc
puts "eco: before"
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min

# Cells and net pins as they stand before the repair
set cells [dict create]
foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set pins [dict create]
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        dict set pins [$net getName] [lsort [lmap iterm [$net getITerms] {$iterm getName}]]
    }
}

# Repair
# The incremental global router must be open before the resizer edits the
# routed block, which otherwise stops in the router's net callbacks (signal
# 11). Both ends allow congestion, because the existing wires count as
# blockages on top of the layer adjustments, and a congested incremental
# route would take the wires off every net through the overflow, clock nets
# included, and place the whole block again. The nets the resizer touches
# lose their wires here, whether the change is kept or not.
# The routed nets have no global routes for the resizer to rebuffer along
# (RSZ-0074), so setup is repaired by sizing and threshold swaps only. Pin
# swaps are left out, because on the SRAM read paths into b2_window they
# moved the late input of one path onto the next and took the worst slack
# from -55.2 to -61.3 ps after the route.
global_route -start_incremental -allow_congestion
# Sign-off's extraction reads slews a little above this session's: in run
# top_fourth_run, 40 pins from 321 to 391 ps at SS against the limit of 320
# ps, where this stage's repair found 4. A level may repair with a margin
# (eco_slew_margin, in percent).
repair_design -slew_margin [expr {[info exists eco_slew_margin] ? $eco_slew_margin : 0}]

# Late clock gates onto earlier taps (levels that set advance_margin), on
# the routed parasitics, ahead of the repairs that their arrivals steer
if {[info exists advance_margin]} {
    source flow/lib/clock_advance.tcl
    clock_advance $block clk
    clock_advance_report $block clk
}
source flow/lib/clock_cells.tcl
hold_clock_tree $block 1
# Setup is repaired on sign-off's functional constraints, with the test
# controls held low: left free, as the flow leaves them for the hold repair
# of the shift paths, the paths from scan_en into the partitions (-71.7 ps,
# flow only) headed the repair in run top_eco_one, and the fill inputs'
# paths (-46.9 ps) were left.
set test_controls [get_ports -quiet {scan_en test_mode}]
if {[llength $test_controls]} {
    set_case_analysis 0 $test_controls
}
repair_timing -setup -setup_margin 0 -skip_buffer_removal -skip_buffering -skip_gate_cloning \
    -skip_pin_swap -max_passes $eco_setup_passes
# Capture registers of the misses that the sizing leaves in a faster
# threshold flavour (levels that set eco_capture_vt, flow/lib/capture_vt.tcl),
# ahead of the later clocks, which then find more room on their outputs
if {[info exists eco_capture_vt]} {
    source flow/lib/capture_vt.tcl
    capture_vt $eco_capture_vt $eco_capture_vt_hold_reserve $eco_capture_vt_setup_margin
}
# Later clocks for the registers that the sizing leaves (levels that set
# eco_skew_rounds, flow/lib/setup_skew.tcl), on the same constraints. The
# hold repair below then reads every mode's paths again.
if {[info exists eco_skew_rounds]} {
    source flow/lib/setup_skew.tcl
    hold_clock_tree $block 0
    setup_skew $eco_skew_rounds $eco_skew_buffer $eco_skew_delay_slow $eco_skew_delay_fast \
        $eco_skew_setup_reserve $eco_skew_hold_reserve
    hold_clock_tree $block 1
    report_worst_slack -max
    # The sizing once more, on the endpoints that the later clocks left
    repair_timing -setup -setup_margin 0 -skip_buffer_removal -skip_buffering -skip_gate_cloning \
        -skip_pin_swap -max_passes $eco_setup_passes
}
if {[llength $test_controls]} {
    unset_case_analysis $test_controls
}
repair_timing -hold -hold_margin $eco_hold_margin -skip_buffer_removal \
    -max_buffer_percent $eco_hold_buffer_percent
# Endpoints that the repair leaves short of its margin (see hold_finish.tcl),
# on the extracted parasitics
source flow/lib/hold_finish.tcl
hold_finish $eco_hold_margin $eco_hold_finish_rounds $hold_finish_buffer 20 500 0
# Hold of the asynchronous reset inputs as the scan shift mode times them
# (levels that set eco_shift_hold_inputs, pairs of port and clock). The
# functional constraints give these inputs no hold check, since they enter
# two-flop synchronizers; in shift mode test_mode passes them to the logic
# as test inputs with half of the shift period outside, from the mean clock
# arrival, so a synchronizer's first stage clocked late misses hold there
# (rst_n into u_reset.u_core_sync.stage1_reg, -32.8 ps at FF in sign-off of
# run top_eco_two). The shift-mode minimum input delay is put on each such
# port, its functional hold exception taken off, and hold repaired again:
# the other endpoints were repaired just before, so only these paths remain.
if {[info exists eco_shift_hold_inputs]} {
    foreach {port clock} $eco_shift_hold_inputs {
        set pin [get_ports $port]
        unset_path_exceptions -hold -from $pin
        set_input_delay -min 0 {*}[at_mean_arrival $clock] $pin
    }
    repair_timing -hold -hold_margin $eco_hold_margin -skip_buffer_removal \
        -max_buffer_percent $eco_hold_buffer_percent
    hold_finish $eco_hold_margin $eco_hold_finish_rounds $hold_finish_buffer 20 500 0
}
hold_clock_tree $block 0

# Legalize the new and resized cells only
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells $name] && [lindex [dict get $cells $name] 0] eq [[$inst getMaster] getName]
            && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# Cells added, resized or moved
set touched [dict create]
set added 0
set resized 0
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells $name]} {
        incr added
        dict set touched $name 1
        continue
    }
    lassign [dict get $cells $name] master location
    if {$master ne [[$inst getMaster] getName]} {
        incr resized
        dict set touched $name 1
    } elseif {$location ne [$inst getLocation]} {
        incr moved
        dict set touched $name 1
    }
}
set removed [expr {[dict size $cells] + $added - [llength [$block getInsts]]}]

# Nets whose pins changed or moved lose their wires
# Pin swaps and buffers change a net's pins without touching its cells, so
# the pins are compared as well.
set unwired 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} {
        continue
    }
    set name [$net getName]
    set changed [expr {![dict exists $pins $name]
        || [dict get $pins $name] ne [lsort [lmap iterm [$net getITerms] {$iterm getName}]]}]
    foreach iterm [$net getITerms] {
        if {$changed} {
            break
        }
        set changed [dict exists $touched [[$iterm getInst] getName]]
    }
    if {$changed} {
        odb::dbWire_destroy [$net getWire]
        incr unwired
    }
}
global_route -end_incremental -allow_congestion -congestion_report_file $out/reports/eco_congestion.rpt

set to_route 0
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getITermCount] + [$net getBTermCount] > 1 && [$net getWire] eq "NULL"} {
        incr to_route
    }
}
puts "eco: $added cells added, $resized resized, $moved moved, $removed removed"
puts "eco: $to_route nets to route ($unwired unwired here, the rest by the incremental global route)"

# Detailed route of the changed nets
if {[info exists route_threads]} {
    set_thread_count $route_threads
}
set_routing_layers -signal $bottom_routing_layer-$top_routing_layer

# Non-default rules off the kept clock wires
# The tree builder puts the root nets of each clock tree under a non-default
# rule. The router reads a stored wire without its TAPER marks, so the pin
# ends of those nets are checked at the rule's double spacing, and a route
# of an unchanged partition database gave 432 M1 and M2 markers that no pass
# cleared. Nets that keep their wires are routed under the default rule and
# get their own rule back afterwards.
set ndr_rules {}
foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL" && [$net getWire] ne "NULL"} {
        lappend ndr_rules $net $rule
        $net setNonDefaultRule NULL
    }
}

# A pin without an access point (flow/lib/pin_access.tcl)
# A route started again in the session that the router stopped in left
# markers that a session of its own then cleared: in run bank_setup_skew the
# partition's route, started again once after DRT-1231, ended with 64
# markers, which the route retry stage routed to none; in run
# full_signoff_four the top's, started again four times, stalled at 3,599
# markers from its fourth pass on. The stage therefore routes once. On
# DRT-1231 the named cell's nets lose their wires, the database is written
# with its route unfinished and the cell named in eco/route_stopped.txt,
# and the route retry stage (flow/route_retry.tcl) routes it in sessions of
# its own.
source flow/lib/pin_access.tcl
file delete $out/reports/eco_drt_violations.rpt
set route_log ""
set route_stopped {}
if {[catch {tee -variable route_log [list detailed_route -output_drc $out/reports/eco_drt_violations.rpt \
        -droute_end_iter $route_iterations -verbose 1]} message]} {
    if {![string match *DRT-1231* $message]} {
        error $message
    }
    lassign [unwire_access_cell $block $route_log $message] inst_name unwired_here
    set route_stopped $inst_name
    puts "eco: $message on $inst_name; [llength $unwired_here] nets of $inst_name unwired ([join $unwired_here {, }]); the route retry stage routes the block in a session of its own"
}
foreach {net rule} $ndr_rules {
    $net setNonDefaultRule $rule
}
# Markers that the route leaves are routed again in a session of its own
# (flow/route_retry.tcl), which reads this database and the report.
write_db $out/7_eco.odb
if {[llength $route_stopped]} {
    set handle [open $stopped_file w]
    puts $handle $route_stopped
    close $handle
    puts "eco: route stopped on DRT-1231 at $route_stopped; no timing on the unfinished route"
    exit 0
}

# Timing on the routed ECO
# Extracted after the database is written, for the same reason as above.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/eco/7_eco.spef
foreach corner {slow fast} {
    read_spef -corner $corner $out/eco/7_eco.spef
}
read_constraints constraints/$level/func.sdc
puts "eco: after"
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -corner slow -group_path_count 5 -format end > $out/reports/eco_setup_end.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -format end > $out/reports/eco_hold_end.rpt
