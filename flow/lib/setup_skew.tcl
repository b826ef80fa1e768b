# Later clocks for the registers that the setup repair leaves
# Sourced by the ECO stage of levels that set eco_skew_rounds.
#
# Cause (run full_signoff_four): after the ECO stage's sizing, the
# partition still missed setup by 24.8 ps at SS on 21 endpoints, the meta
# SRAMs' reads into b2_duplicate_reg (-24.8 ps) and into twenty b2_window
# registers (-7.4 ps and less). Those registers launch with room: from
# b2_duplicate_reg the worst path meets setup by 646.7 ps, and from
# b2_window[126], [122] and [110] by 34.9, 67.3 and 48.1 ps, and
# b2_duplicate_reg's input holds by 109.2 ps at SS. The read paths
# themselves are the SRAM's access time and the lookup's compare, which
# the sizing has already worked on.
#
# Each register whose input misses setup gets a buffer in front of its own
# clock pin, for as long as its outputs keep setup_reserve ps of setup
# after the buffer's delay at the slow corner and its data inputs keep
# hold_reserve ps of hold after the buffer's delay at the fast corner (the
# scan input's hold is left to the hold repair that follows).
# Timing is read again after each round, so a register may take a second
# buffer in a later round. Clock gates, macros and ports are left.
#
# setup_skew rounds buffer delay_slow delay_fast setup_reserve hold_reserve ?limit?
#   delay_slow, delay_fast  the buffer's delay on one register's clock pin at
#                           SS and FF, in ps, taken as the cost of a buffer
# Returns the number of buffers inserted.

proc setup_skew_pins {inst direction} {
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq "NULL"} continue
        if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
        set name [[$iterm getMTerm] getName]
        if {$name eq "CLK"} continue
        # The scan pins are left to the hold repair that follows, whose
        # buffers on a scan path cost no functional setup.
        if {$direction eq "in" && $name in {SI SE}} continue
        if {$direction eq "out" && [$iterm isOutputSignal]} {
            lappend pins [get_pins [$inst getName]/$name]
        } elseif {$direction eq "in" && [$iterm isInputSignal]} {
            lappend pins [get_pins [$inst getName]/$name]
        }
    }
    return $pins
}

proc setup_skew_worst {pins property} {
    set worst ""
    foreach pin $pins {
        set slack [get_property $pin $property]
        if {$slack eq "INF" || $slack eq "-INF"} continue
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

proc setup_skew {rounds buffer delay_slow delay_fast setup_reserve hold_reserve {limit 200}} {
    set block [ord::get_db_block]
    if {[[ord::get_db] findMaster $buffer] eq "NULL"} {
        error "setup_skew: no master $buffer"
    }
    set inserted 0
    set index 0
    for {set round 1} {$round <= $rounds} {incr round} {
        set ends [find_timing_paths -path_delay max -group_path_count $limit -endpoint_path_count 1 \
            -slack_max -0.001 -sort_by_slack]
        if {![llength $ends]} {
            puts "setup_skew: round $round, no endpoint misses setup"
            break
        }
        # Path ends are read out before any other search, which frees them.
        set misses {}
        foreach path_end $ends {
            lappend misses [get_property $path_end endpoint] [get_property $path_end slack]
        }
        set candidates {}
        set seen {}
        foreach {pin slack} $misses {
            set iterm [sta::sta_to_db_pin $pin]
            if {$iterm eq "NULL" || $iterm eq ""} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isBlock] || [string match ICG* [$master getName]]} continue
            set clock_pin [$inst findITerm CLK]
            if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} continue
            if {[dict exists $seen [$inst getName]]} continue
            dict set seen [$inst getName] 1
            lappend candidates $inst $slack
        }
        set found {}
        foreach {inst slack} $candidates {
            set launch [setup_skew_worst [setup_skew_pins $inst out] slack_max]
            set hold [setup_skew_worst [setup_skew_pins $inst in] slack_min]
            lappend found $inst $slack $launch $hold
        }
        set placed 0
        set left 0
        foreach {inst slack launch hold} $found {
            set name [$inst getName]
            if {($launch ne "" && $launch - $delay_slow < $setup_reserve)
                    || ($hold ne "" && $hold - $delay_fast < $hold_reserve)} {
                puts [format "setup_skew: round %d, %s setup %.1f left: launch %s, hold %s" \
                    $round $name $slack $launch $hold]
                incr left
                continue
            }
            set clock_pin [$inst findITerm CLK]
            set box [$clock_pin getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2000.0}]
            set y [expr {([$box yMin] + [$box yMax]) / 2000.0}]
            while {[$block findInst clkbuf_skew_$index] ne "NULL"} {
                incr index
            }
            insert_buffer -buffer_cell $buffer -load_pins [get_pins $name/CLK] \
                -location [list $x $y] -buffer_name clkbuf_skew_$index -net_name clknet_skew_$index
            set new_net [[$inst findITerm CLK] getNet]
            set driver [expr {$new_net eq "NULL" ? "NULL" : [$new_net getFirstOutput]}]
            if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ne $buffer} {
                error "setup_skew: no buffer in front of $name/CLK"
            }
            set buffer_name [[$driver getInst] getName]
            $new_net setSigType CLOCK
            puts [format "setup_skew: round %d, %s setup %.1f, launch %s, hold %s, %s on %s" \
                $round $name $slack $launch $hold $buffer_name [$new_net getName]]
            incr index
            incr placed
        }
        incr inserted $placed
        puts "setup_skew: round $round, $placed buffers, $left registers left"
        if {!$placed} {
            break
        }
    }
    return $inserted
}
