# Scan chains by location
# The flops of a clock domain are split by x into as many groups as it has
# chains. Each chain climbs through the left half of its group and comes
# back down through the right half, crossing rows of about 1 um in turn, so
# that it starts and ends near the bottom edge. A chain is spliced in behind
# its scan input: whatever that port drove before (a partition's chain)
# follows the chain's last flop, and a port that drove nothing hands the
# chain to its scan output. The kit's scan flops have only QN, so every stage
# inverts, and the shift test allows for it.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc flop_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc serpentine {flops upwards} {
    global dbu
    set band [expr {round(1.08 * $dbu)}]
    set rows {}
    foreach flop $flops {
        lassign [flop_centre $flop] x y
        dict lappend rows [expr {$y / $band}] [list $x $flop]
    }
    set keys [lsort -integer [dict keys $rows]]
    if {!$upwards} {
        set keys [lreverse $keys]
    }
    set order {}
    set rightwards 1
    foreach key $keys {
        set row [lsort -integer -index 0 [dict get $rows $key]]
        if {!$rightwards} {
            set row [lreverse $row]
        }
        foreach entry $row {
            lappend order [lindex $entry 1]
        }
        set rightwards [expr {!$rightwards}]
    }
    return $order
}

# A synchronizer's second stage follows its first directly, so that the
# first stage feeds nothing but the second. The second stage takes the name
# of the synchronizer's output in synthesis, so it is found through the
# first stage's output, behind any buffers and inverters.
proc flop_loads {net} {
    set flops {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "D"} {
            lappend flops $inst
        } elseif {[regexp {^(INV|BUF|HB)} $master]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend flops {*}[flop_loads [$output getNet]]
                }
            }
        }
    }
    return $flops
}

proc second_stages {flops} {
    set seconds {}
    foreach flop $flops {
        if {![string match *.stage1_reg [$flop getName]]} continue
        set loads [flop_loads [[$flop findITerm QN] getNet]]
        if {[llength $loads] != 1} {
            set pins [lmap iterm [[[$flop findITerm QN] getNet] getITerms] {
                string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]
            }]
            error "synchronizer [$flop getName] feeds [llength $loads] flops through $pins"
        }
        dict set seconds [$flop getName] [lindex $loads 0]
    }
    return $seconds
}

proc synchronizers_together {order seconds} {
    set joined {}
    foreach flop $order {
        lappend joined $flop
        if {[dict exists $seconds [$flop getName]]} {
            lappend joined [dict get $seconds [$flop getName]]
        }
    }
    return $joined
}

# Clock groups
# Levels that set scan_group_by_clock visit the flops of one clock net (a
# gate's output or the free clock) together, as the top's chains do: a shift
# step between two branches of the tree that part near the root loses up to
# about 40 ps of hold to the derate, and such steps took most of the hold
# buffers. A chain goes next to the group with the flop nearest to where it
# stands, and through each group by nearest neighbour.
proc nearest_flop {flops x y} {
    set best 0
    set best_distance ""
    set index 0
    foreach flop $flops {
        lassign [flop_centre $flop] flop_x flop_y
        set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
        if {$best_distance eq "" || $distance < $best_distance} {
            set best $index
            set best_distance $distance
        }
        incr index
    }
    return [list $best $best_distance]
}

proc clock_net_of {flop} {
    return [[[$flop findITerm CLK] getNet] getName]
}

proc clock_crossings {order} {
    set crossings 0
    set previous ""
    foreach flop $order {
        set clock [clock_net_of $flop]
        if {$previous ne "" && $clock ne $previous} {
            incr crossings
        }
        set previous $clock
    }
    return $crossings
}

proc by_clock_group {flops x y} {
    set groups {}
    foreach flop $flops {
        dict lappend groups [clock_net_of $flop] $flop
    }
    set order {}
    while {[dict size $groups]} {
        set best ""
        dict for {clock members} $groups {
            lassign [nearest_flop $members $x $y] index distance
            if {$best eq "" || $distance < $best_distance} {
                set best $clock
                set best_index $index
                set best_distance $distance
            }
        }
        set members [dict get $groups $best]
        dict unset groups $best
        set index $best_index
        while {1} {
            set flop [lindex $members $index]
            set members [lreplace $members $index $index]
            lappend order $flop
            lassign [flop_centre $flop] x y
            if {![llength $members]} break
            set index [lindex [nearest_flop $members $x $y] 0]
        }
    }
    return $order
}

proc output_net {inst} {
    global block
    set iterm [$inst findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_scan"]
        $iterm connect $net
    }
    return $net
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

# The clock net at the root of a register's clock, through clock gates
proc scan_root {net} {
    while {1} {
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            return [$net getName]
        }
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$driver findITerm CLK] getNet]
        } elseif {[string match BUF* $master]} {
            set net [[$driver findITerm A] getNet]
        } else {
            return [$net getName]
        }
    }
}

proc is_tie {inst} {
    return [string match TIE* [[$inst getMaster] getName]]
}

# The chain's last output takes over the scan output from the constant that
# the RTL drives it with, keeping the port buffer where there is one.
proc connect_scan_output {net port} {
    global block
    set bterm [$block findBTerm $port]
    set driver [driver_of [$bterm getNet]]
    if {$driver ne "NULL" && [string match BUF* [[$driver getMaster] getName]]
            && [is_tie [driver_of [[$driver findITerm A] getNet]]]} {
        set input [$driver findITerm A]
        $input disconnect
        $input connect $net
    } elseif {$driver eq "NULL" || [is_tie $driver]} {
        $bterm disconnect
        $bterm connect $net
    } else {
        error "$port is driven by [$driver getName], not by a constant"
    }
}

set stitched 0
foreach domain $scan_domains {
    lassign $domain clock_net ports
    set flops {}
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        set clock [[$inst findITerm CLK] getNet]
        if {[scan_root $clock] eq $clock_net} {
            lappend flops $inst
        }
    }
    set seconds [second_stages $flops]
    set firsts {}
    foreach flop $flops {
        if {$flop ni [dict values $seconds]} {
            lappend firsts $flop
        }
    }
    set by_x [lsort -integer -index 0 [lmap flop $firsts {list [lindex [flop_centre $flop] 0] $flop}]]
    set chains [llength $ports]
    set total [llength $by_x]
    for {set chain 0} {$chain < $chains} {incr chain} {
        set first [expr {$chain * $total / $chains}]
        set last [expr {($chain + 1) * $total / $chains - 1}]
        set group [lmap entry [lrange $by_x $first $last] {lindex $entry 1}]
        set middle [expr {[llength $group] / 2}]
        set order [concat [serpentine [lrange $group 0 [expr {$middle - 1}]] 1] \
            [serpentine [lrange $group $middle end] 0]]
        lassign [lindex $ports $chain] scan_in scan_out
        if {[info exists scan_group_by_clock] && $scan_group_by_clock} {
            set crossings [clock_crossings $order]
            set start [[lindex [[$block findBTerm $scan_in] getBPins] 0] getBBox]
            set order [by_clock_group $order [expr {([$start xMin] + [$start xMax]) / 2}] \
                [expr {([$start yMin] + [$start yMax]) / 2}]]
            puts "scan chain $scan_in: $crossings crossings between clock nets by location, [clock_crossings $order] by clock group"
        }

        set order [synchronizers_together $order $seconds]

        set previous [[$block findBTerm $scan_in] getNet]
        set followers [$previous getITerms]
        foreach flop $order {
            set input [$flop findITerm SI]
            $input disconnect
            $input connect $previous
            set previous [output_net $flop]
        }
        if {[llength $followers]} {
            foreach iterm $followers {
                $iterm disconnect
                $iterm connect $previous
            }
        } else {
            connect_scan_output $previous $scan_out
        }
        puts "scan chain $scan_in -> $scan_out: [llength $order] flops"
        incr stitched [llength $order]
    }
}

# Constants left without loads
foreach inst [$block getInsts] {
    if {![is_tie $inst]} continue
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        if {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $net
        }
    }
}
