# NACK threshold ECO on the frozen routed partition (7_final.odb to 7_eco.odb)
source flow/lib/open.tcl
source flow/settings/$level/cts.tcl
source flow/settings/$level/route.tcl
source flow/settings/$level/eco.tcl
source eco/settings.tcl

set eco_dir $::env(ECO_DIR)
set threads $::env(ECO_THREADS)
set_thread_count $threads
file mkdir $eco_dir/reports

# Fast-corner views, for the hold of the new registers
suppress_message STA 1212
foreach file [concat [kit_libs FF $place_vts] $sram_libs] {
    read_liberty $file
}

# Fill comes out, so that the new cells find room, and goes in again in the
# final stage.
read_db $::env(FROZEN_DB)
set block [ord::get_db_block]
remove_fillers

# Cells and net pins as frozen
set cells [dict create]
foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
proc net_pins {net} {
    set pins [lmap iterm [$net getITerms] {$iterm getName}]
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}
set pins [dict create]
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        dict set pins [$net getName] [net_pins $net]
    }
}

# The incremental global route must be open before the block is edited, as
# in the timing ECO stage, and allows congestion for the same reason.
set_routing_layers -signal [expr {[info exists grt_signal_layers] ? $grt_signal_layers : $signal_layers}] \
    -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental -allow_congestion

proc find_net {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
        error "eco: no net $name"
    }
    return $net
}

proc find_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "eco: no instance $name"
    }
    return $inst
}

proc find_iterm {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "eco: [$inst getName] has no pin $pin"
    }
    return $iterm
}

proc find_pin {path} {
    set split [string last / $path]
    return [find_iterm [find_inst [string range $path 0 [expr {$split - 1}]]] \
        [string range $path [expr {$split + 1}] end]]
}

# A register keeps the bus bit of its RTL name, and the database holds the
# brackets escaped, as the frozen registers have them. With raw brackets the
# timer could not find the new registers in the extracted SPEF.
proc create_inst {name master_name} {
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        error "eco: no master $master_name"
    }
    set name [string map {[ \\[ ] \\]} [string map {\\[ [ \\] ]} $name]]
    set inst [odb::dbInst_create [ord::get_db_block] $master $name]
    if {$inst eq "NULL"} {
        error "eco: cannot create $name"
    }
    return $inst
}

# The anchor register gives the new registers their clock leaf, scan enable
# and place in the scan chain.
set anchor [find_inst $eco_anchor]
set anchor_clock [[find_iterm $anchor CLK] getNet]
set anchor_enable [[find_iterm $anchor SE] getNet]
set anchor_scan_in [[find_iterm $anchor SI] getNet]
set resolved [dict create @clock [$anchor_clock getName] @scan_enable [$anchor_enable getName]]

# Port buffers
# cfg_nack_k now switches, so each bit gets the buffer that the placement
# stage gives every switching port, beside its pin.
set port_buffers {}
for {set bit 0} {$bit < 4} {incr bit} {
    set port [$block findBTerm "cfg_nack_k\[$bit\]"]
    if {$port eq "NULL"} {
        error "eco: no port cfg_nack_k\[$bit\]"
    }
    set port_net [$port getNet]
    if {[$port_net getITermCount] != 0} {
        error "eco: cfg_nack_k\[$bit\] already has loads"
    }
    set buffer [create_inst cfg_nack_k_input$bit $port_buffer]
    set buffered [odb::dbNet_create $block cfg_nack_k_buffered$bit]
    [find_iterm $buffer A] connect $port_net
    [find_iterm $buffer Y] connect $buffered
    set box [$port getBBox]
    $buffer setLocation [$box xMin] [$box yMin]
    lappend port_buffers $buffer
    dict set resolved "@cfg_nack_k\[$bit\]" [$buffered getName]
}

# Loads of the cut nets move to the gated nets, all of them or the pins named
source $eco_dir/patch.tcl
foreach move $patch_moves {
    lassign $move old_name new_name named
    set old [find_net $old_name]
    set new [$block findNet $new_name]
    if {$new eq "NULL"} {
        set new [odb::dbNet_create $block $new_name]
    }
    if {[llength $named]} {
        set loads {}
        foreach pin $named {
            set iterm [find_pin $pin]
            if {[$iterm getNet] ne $old} {
                error "eco: $pin is not on $old_name"
            }
            lappend loads $iterm
        }
    } else {
        if {[llength [$old getBTerms]]} {
            error "eco: $old_name drives a port"
        }
        set loads [lmap iterm [$old getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    }
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $new
    }
    puts "eco: [llength $loads] loads of $old_name moved to $new_name"
}

# New cells
set added {}
foreach entry $patch_cells {
    lassign $entry name master_name connections
    set inst [create_inst $name $master_name]
    foreach {pin net_name} $connections {
        if {[dict exists $resolved $net_name]} {
            set net_name [dict get $resolved $net_name]
        } elseif {[string match @* $net_name]} {
            error "eco: $name/$pin on unresolved $net_name"
        }
        set net [$block findNet $net_name]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block $net_name]
        }
        [find_iterm $inst $pin] connect $net
    }
    lappend added $inst
}

# Scan chain
# The new registers join the anchor's chain just ahead of it, so every
# register stays on a chain and the chain keeps its order elsewhere.
set registers {}
foreach inst $added {
    if {[[$inst getMaster] isSequential]} {
        lappend registers [$inst getName]
    }
}
set registers [lsort $registers]
if {$anchor_scan_in eq "NULL"} {
    error "eco: $eco_anchor is on no scan chain"
}
set previous $anchor_scan_in
[find_iterm $anchor SI] disconnect
foreach name $registers {
    set register [find_inst $name]
    [find_iterm $register SI] connect $previous
    set previous [[find_iterm $register QN] getNet]
}
[find_iterm $anchor SI] connect $previous
puts "eco: [llength $registers] registers join the chain ahead of $eco_anchor"

# Starting places
# Registers start at the anchor, and each gate at the middle of the cells
# that its nets reach, so that the legalizer puts the cone beside the NACK
# scan's cells.
set anchor_box [$anchor getBBox]
foreach inst $added {
    if {[lsearch -exact $registers [$inst getName]] >= 0} {
        $inst setLocation [$anchor_box xMin] [$anchor_box yMin]
        $inst setPlacementStatus PLACED
    }
}
foreach buffer $port_buffers {
    $buffer setPlacementStatus PLACED
}
for {set pass 0} {$pass < 3} {incr pass} {
    foreach inst $added {
        if {[lsearch -exact $registers [$inst getName]] >= 0} {
            continue
        }
        set xs {}
        set ys {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial]} {
                continue
            }
            foreach other [$net getITerms] {
                set other_inst [$other getInst]
                if {$other_inst eq $inst || [$other_inst getPlacementStatus] eq "NONE"} {
                    continue
                }
                lassign [$other_inst getLocation] x y
                lappend xs $x
                lappend ys $y
            }
        }
        if {[llength $xs]} {
            $inst setLocation [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
                [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
            $inst setPlacementStatus PLACED
        }
    }
}

# Legalize the new cells only
proc legalize {movable} {
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[lsearch -exact $movable $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}
legalize [concat $added $port_buffers]

# Hold on the new pin registers
# Each D comes straight from its port buffer, and the input budget allows
# 0 ps outside at the fast corner, so the path gets hold buffers of the
# flow's hold repair cell until its slack clears the flow's hold margin.
# Placement estimates stand in for the wires here, as in the flow's own
# hold repair before routing.
set ::clock_tree_built 1
read_constraints constraints/$level/func.sdc
source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement
set hold_buffers {}
foreach name $registers {
    regexp {\[(\d+)\\?\]} $name match bit
    set register [find_inst $name]
    for {set count 0} {1} {incr count} {
        set slack [get_property [get_pins $name/D] slack_min]
        puts [format "eco: %s/D hold slack %.1f ps at FF with %d hold buffers" $name $slack $count]
        if {$slack >= $eco_hold_margin} {
            break
        }
        if {$count >= $eco_hold_buffer_limit} {
            error "eco: $name/D still short of hold after $count buffers"
        }
        set buffer_name cfg_nack_k_input${bit}_hold$count
        lassign [$register getLocation] x y
        set dbu [$block getDbUnitsPerMicron]
        set buffer [insert_buffer -buffer_cell $eco_hold_buffer -load_pins [get_pins $name/D] \
            -buffer_name $buffer_name -net_name ${buffer_name}_net \
            -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]]

        # insert_buffer adds a number to each name it is given, so the buffer
        # and its net are named again.
        set buffer [sta::sta_to_db_inst $buffer]
        $buffer rename $buffer_name
        [[$buffer findITerm Y] getNet] rename ${buffer_name}_net
        lappend hold_buffers $buffer
        estimate_parasitics -placement
    }
}
if {[llength $hold_buffers]} {
    legalize $hold_buffers
}
check_placement -verbose

# Cells added, resized, moved or removed
set touched [dict create]
set counts [dict create added 0 resized 0 moved 0]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells $name]} {
        dict incr counts added
        dict set touched $name 1
        continue
    }
    lassign [dict get $cells $name] master location
    if {$master ne [[$inst getMaster] getName]} {
        dict incr counts resized
        dict set touched $name 1
    } elseif {$location ne [$inst getLocation]} {
        dict incr counts moved
        dict set touched $name 1
    }
}
dict set counts removed [expr {[dict size $cells] + [dict get $counts added] - [llength [$block getInsts]]}]

# Nets whose pins changed or moved lose their wires
set unwired {}
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    set name [$net getName]
    set changed [expr {![dict exists $pins $name] || [dict get $pins $name] ne [net_pins $net]}]
    foreach iterm [$net getITerms] {
        if {$changed} {
            break
        }
        set changed [dict exists $touched [[$iterm getInst] getName]]
    }
    if {$changed} {
        lappend unwired $name
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
}
global_route -end_incremental -allow_congestion -congestion_report_file $eco_dir/reports/eco_congestion.rpt
puts "eco: [dict get $counts added] cells added, [dict get $counts resized] resized,\
    [dict get $counts moved] moved, [dict get $counts removed] removed"
puts "eco: [llength $unwired] nets to route: [lsort $unwired]"

# Non-default rules off the kept clock wires
# The router reads a stored wire without its TAPER marks, so the pin ends of
# the clock trees' root nets were checked at their rule's double spacing
# (570 markers after the first pass, most on M1, which no pass can clear).
# Nets that keep their wires are routed under the default rule and get their
# own rule back afterwards, as in the timing ECO stage.
set ndr_rules [dict create]
foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL" && [$net getWire] ne "NULL"} {
        dict set ndr_rules [$net getName] $rule
        $net setNonDefaultRule NULL
    }
}

# Detailed route of the changed nets
# A pin that the router finds no access to (DRT-1231) can sit on a net that
# the ECO did not touch. That net loses its wire too and the route runs
# again, up to the retry limit.
set_routing_layers -signal $bottom_routing_layer-$top_routing_layer
for {set attempt 1} {1} {incr attempt} {
    set route_log $eco_dir/reports/eco_route_$attempt.log
    set route [list detailed_route -output_drc $eco_dir/reports/eco_drt_violations.rpt \
        -droute_end_iter $route_iterations -verbose 1]
    if {![catch {tee -file $route_log $route} message]} {
        break
    }
    set log_channel [open $route_log]
    set text [read $log_channel]
    close $log_channel
    set blocked [regexp -all -inline -line {(?:Pin (\S+) does not have access point|No access point for (\S+?)\.?$)} $text]
    if {$attempt > $eco_route_retries || [llength $blocked] == 0} {
        error "eco: detailed route stopped: $message"
    }
    foreach {line pin other} $blocked {
        if {$pin eq ""} {
            set pin $other
        }

        # The router escapes the brackets of a bus bit in the pin's name,
        # and the database keeps them escaped in a flattened register's own
        # name (u_evict_queue.entry_data\[680\]_reg/D, run bank_fifth_route),
        # so the name is looked up as printed and then unescaped.
        set found ""
        foreach name [list $pin [string map {\\\[ \[ \\\] \]} $pin]] {
            if {![catch {find_pin $name} found]} {
                break
            }
            set found ""
        }
        if {$found eq ""} {
            error "eco: no pin $pin in the database"
        }
        set net [$found getNet]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            puts "eco: no access at $pin, [$net getName] loses its wire"
            lappend unwired [$net getName]
            odb::dbWire_destroy [$net getWire]
            if {[dict exists $ndr_rules [$net getName]]} {
                $net setNonDefaultRule [dict get $ndr_rules [$net getName]]
                dict unset ndr_rules [$net getName]
            }
        }
    }
}
dict for {name rule} $ndr_rules {
    [find_net $name] setNonDefaultRule $rule
}

write_db $eco_dir/7_eco.odb

# Summary for the run record
set channel [open $eco_dir/reports/eco_summary.txt w]
foreach key {added resized moved removed} {
    puts $channel "$key [dict get $counts $key]"
}
puts $channel "nets_routed [llength $unwired]"
puts $channel "route_attempts $attempt"
close $channel
