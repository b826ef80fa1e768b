# Late clock gates moved onto earlier taps of their tree
#
# The tree builder hangs the clock gates on its macro tree and balances the
# gate pins, not the registers behind them, and the balance after the tree
# (flow/balance_clock.tcl) can only move a group later. A gate whose gated
# tree is deep, or whose clock comes a long way round a partition, keeps
# its registers late. In run top_fourth_run, at the slow corner with the
# routed parasitics, the registers of most groups arrived from 754 to 810
# ps, and those of ten gates from 844 to 924 ps: the eviction port's two
# spare entries (924 ps, their clock running round partition 2 to the north
# strip through a wire buffer) and eight gates of the eviction and event
# merges over partitions 1 and 2 (844 to 876 ps). Their registers set the
# port skew miss (116 ps) and the worst hold misses (read pointer into the
# spare entries).
#
# For each gate whose registers' mean arrival lies more than
# advance_margin after the median of all registers' arrivals, a new buffer
# beside the gate takes the gate's clock pin, and its input goes onto the
# nearest net of the free tree whose arrival lets the gate's registers land
# on the median (within advance_radius of the gate). The gate's old net
# keeps its other loads.
#
# Inputs: advance_margin, advance_radius (um), advance_buffer,
# advance_buffer_delay (ps, the new buffer's delay counted in the choice),
# advance_window (ps, how much earlier than the exact arrival a tap may be,
# to leave room for its wire). Procedures are in the global namespace,
# since ORFS-style hooks may source this inside a procedure.

proc advance_arrival {iterm} {
    set arrival [get_property [get_pins [$iterm getName]] arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF"} {
        error "clock_advance: [$iterm getName] has no clock arrival"
    }
    return $arrival
}

proc advance_output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc advance_is_buffer {master} {
    expr {[string match BUF* $master] || [string match INV* $master]}
}

# Walk the clock network from a net: the free tree's nets (driven by tree
# buffers, with their driver's output), the clock gates, and the register
# clock pins, each register with the gate it sits behind ("" on the free
# tree).
proc advance_walk {root} {
    set tree_nets {}
    set gates {}
    set registers {}
    set pending [list $root ""]
    while {[llength $pending]} {
        set pending [lassign $pending net gate]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[advance_is_buffer $master]} {
                set output [advance_output $inst]
                if {$output ne "" && [$output getNet] ne "NULL"} {
                    if {$gate eq ""} {
                        lappend tree_nets [list [$output getNet] $output]
                    }
                    lappend pending [$output getNet] $gate
                }
            } elseif {[string match ICG* $master]} {
                if {[[$iterm getMTerm] getName] ne "CLK"} continue
                set output [$inst findITerm GCLK]
                if {[$output getNet] ne "NULL"} {
                    lappend gates $inst
                    lappend pending [$output getNet] $inst
                }
            } elseif {[[$iterm getMTerm] getName] eq "CLK" && ![[$inst getMaster] isBlock]} {
                lappend registers [list $iterm $gate]
            }
        }
    }
    return [list $tree_nets $gates $registers]
}

proc advance_median {values} {
    set sorted [lsort -real $values]
    return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

proc advance_distance {net x y} {
    set best ""
    foreach iterm [$net getITerms] {
        lassign [[$iterm getInst] getLocation] ix iy
        set distance [expr {abs($ix - $x) + abs($iy - $y)}]
        if {$best eq "" || $distance < $best} {
            set best $distance
        }
    }
    return $best
}

proc clock_advance {block clock_net_name} {
    global advance_margin advance_radius advance_buffer advance_buffer_delay advance_window
    set dbu [[$block getTech] getDbUnitsPerMicron]
    set root [$block findNet $clock_net_name]
    if {$root eq "NULL"} {
        error "clock_advance: no net $clock_net_name"
    }
    lassign [advance_walk $root] tree_nets gates registers
    if {![llength $registers]} {
        error "clock_advance: no register below $clock_net_name"
    }

    # Arrivals of every register and the groups behind each gate
    set arrivals {}
    set group [dict create]
    foreach entry $registers {
        lassign $entry iterm gate
        set arrival [advance_arrival $iterm]
        lappend arrivals $arrival
        if {$gate ne ""} {
            dict lappend group [$gate getName] $arrival
        }
    }
    set target [advance_median $arrivals]
    puts [format "clock_advance: %d registers, %d gates, %d free tree nets, median arrival %.1f ps" \
        [llength $registers] [llength $gates] [llength $tree_nets] $target]

    # Tap arrivals of the free tree
    set taps {}
    foreach entry $tree_nets {
        lassign $entry net output
        lappend taps [list $net [advance_arrival $output]]
    }

    set buffer_master [[ord::get_db] findMaster $advance_buffer]
    if {$buffer_master eq "NULL"} {
        error "clock_advance: no master $advance_buffer"
    }
    set moved 0
    set old_nets {}
    foreach gate $gates {
        set name [$gate getName]
        if {![dict exists $group $name]} continue
        set values [dict get $group $name]
        set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
        set late [expr {$mean - $target}]
        if {$late <= $advance_margin} continue
        set clock_pin [$gate findITerm CLK]
        set gate_arrival [advance_arrival $clock_pin]
        set wanted [expr {$gate_arrival - $late - $advance_buffer_delay}]
        lassign [$gate getLocation] x y
        set old_net [$clock_pin getNet]

        # The nearest tap whose arrival lies in the window below the wanted
        # arrival
        set best ""
        foreach tap $taps {
            lassign $tap net arrival
            if {$net eq $old_net} continue
            if {$arrival > $wanted || $arrival < $wanted - $advance_window} continue
            set distance [advance_distance $net $x $y]
            if {$distance > $advance_radius * $dbu} continue
            if {$best eq "" || $distance < $best_distance} {
                set best $net
                set best_arrival $arrival
                set best_distance $distance
            }
        }
        if {$best eq ""} {
            puts [format "clock_advance: %-70s registers %.1f ps (%.1f late), no tap within %s um" \
                $name $mean $late $advance_radius]
            continue
        }
        set buffer [odb::dbInst_create $block $buffer_master clkbuf_advance_$moved]
        set net [odb::dbNet_create $block clknet_advance_$moved]
        $net setSigType CLOCK
        [$buffer findITerm A] connect $best
        [$buffer findITerm Y] connect $net
        $clock_pin disconnect
        $clock_pin connect $net
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        puts [format "clock_advance: %-70s registers %.1f ps (%.1f late), gate %.1f ps from [$old_net getName] onto %s at %.1f ps, %.1f um away" \
            $name $mean $late $gate_arrival [$best getName] $best_arrival [expr {double($best_distance) / $dbu}]]
        lappend old_nets $old_net
        incr moved
    }
    puts "clock_advance: $moved gates moved onto earlier taps"

    # Branches left with nothing to clock
    # A net that has lost its gates may be left with the tree builder's
    # dummy loads only. Those loads, and the buffers above them up to the
    # first net with another load, are removed, so that no wire runs to
    # them (in run top_fourth_run, the spare entries' old branch was the
    # worst slew pin, 390.7 ps at wire9437/A).
    set removed 0
    foreach net [lsort -unique $old_nets] {
        while {$net ne "" && [$net getName] ne $clock_net_name} {
            set driver ""
            set loads {}
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driver [$iterm getInst]
                } else {
                    lappend loads [$iterm getInst]
                }
            }
            if {$driver eq "" || [llength [$net getBTerms]]} break
            set live 0
            foreach load $loads {
                if {![advance_dummy_load $load]} {
                    set live 1
                }
            }
            if {$live} break
            set driver_master [[$driver getMaster] getName]
            if {![advance_is_buffer $driver_master]} break
            set input [$driver findITerm A]
            set upstream [expr {$input eq "NULL" ? "" : [$input getNet]}]
            if {$upstream eq "NULL"} {
                set upstream ""
            }
            foreach load $loads {
                puts "clock_advance: dummy load [$load getName] on [$net getName] removed"
                odb::dbInst_destroy $load
                incr removed
            }
            puts "clock_advance: [$driver getName] ($driver_master) and [$net getName] removed, nothing left to clock"
            odb::dbInst_destroy $driver
            odb::dbNet_destroy $net
            incr removed
            set net $upstream
        }
    }
    puts "clock_advance: $removed cells removed from branches left empty"
    return $moved
}

# A dummy load that the tree builder adds (CKINVDCx20 and the like) drives
# nothing.
proc advance_dummy_load {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return 0
        }
    }
    set master [[$inst getMaster] getName]
    return [expr {[advance_is_buffer $master] || [string match CKINV* $master]}]
}

# Group means after the change, for the log
proc clock_advance_report {block clock_net_name} {
    global advance_margin
    lassign [advance_walk [$block findNet $clock_net_name]] tree_nets gates registers
    set arrivals {}
    set group [dict create]
    foreach entry $registers {
        lassign $entry iterm gate
        set arrival [advance_arrival $iterm]
        lappend arrivals $arrival
        if {$gate ne ""} {
            dict lappend group [$gate getName] $arrival
        }
    }
    set target [advance_median $arrivals]
    set late 0
    foreach name [dict keys $group] {
        set values [dict get $group $name]
        set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
        if {$mean - $target > $advance_margin} {
            incr late
            puts [format "clock_advance: after, %-70s registers %.1f ps (median %.1f)" $name $mean $target]
        }
    }
    puts [format "clock_advance: after, median %.1f ps, registers from %.1f to %.1f ps, %d gates still late" \
        $target [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $late]
}
