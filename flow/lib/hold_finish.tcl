# Hold endpoints that the resizer's repair leaves
# repair_timing -hold stops (RSZ-0064) with some endpoints short of the
# margin, and more passes, more buffers or -allow_setup_violations leave
# the same ones: the partition's SRAM write data (-7.8 ps at FF at the clock
# tree with 201 ps of setup slack, run bank_scan_groups) and the top's
# rst_n in shift mode. OpenROAD's insert_buffer puts a buffer where the
# resizer would not (run hold_finish). Each such endpoint gets a buffer of its own in front
# of its pin, named and placed here, for as long as its setup slack allows,
# and timing is read again after each round.
#
# hold_finish margin rounds buffer ?setup_reserve? ?limit? ?estimate?
#   margin        hold margin in ps, as given to repair_timing -hold
#   rounds        rounds at most; each puts at most one buffer on an endpoint
#   buffer        the buffer's library cell
#   setup_reserve setup slack in ps that an endpoint keeps after a buffer,
#                 on top of 20 ps for the buffer's own delay at SS
#   limit         endpoints at most in one round
#   estimate      1: estimate_parasitics -placement after each round (a
#                 placed database); 0: a routed session keeps its extracted
#                 parasitics, and the resizer estimates the nets it changes
# Returns the number of buffers inserted.

proc hold_finish {margin rounds buffer {setup_reserve 20} {limit 500} {estimate 1}} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $buffer]
    if {$master eq "NULL"} {
        error "hold_finish: no master $buffer"
    }
    set inserted 0
    set index 0
    while {[$block findInst hold_finish_$index] ne "NULL"} {
        incr index
    }
    for {set round 1} {$round <= $rounds} {incr round} {
        set ends [find_timing_paths -path_delay min -group_path_count $limit -endpoint_path_count 1 \
            -slack_max [expr {$margin - 0.01}] -sort_by_slack]
        if {![llength $ends]} {
            puts "hold_finish: round $round, no endpoint under $margin ps"
            break
        }
        # The path ends are read out before the first edit, which frees them.
        # A pin's setup slack is read after them, since that search frees
        # them too.
        set pin_holds {}
        foreach path_end $ends {
            lappend pin_holds [get_property $path_end endpoint] [get_property $path_end slack]
        }
        set found {}
        foreach {pin hold} $pin_holds {
            lappend found $pin $hold [get_property $pin slack_max]
        }
        set placed 0
        set skipped 0
        foreach {pin hold setup} $found {
            set name [get_full_name $pin]
            # The buffer's own delay at SS is below 20 ps on these loads;
            # an endpoint whose setup slack can't pay it is left.
            if {$setup ne "INF" && $setup < $setup_reserve + 20} {
                incr skipped
                continue
            }
            set net [get_nets -of_objects $pin]
            if {[llength $net] != 1} {
                incr skipped
                continue
            }
            set iterm [sta::sta_to_db_pin $pin]
            if {$iterm eq "NULL" || $iterm eq ""} {
                incr skipped
                continue
            }
            set box [$iterm getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2000.0}]
            set y [expr {([$box yMin] + [$box yMax]) / 2000.0}]
            while {[$block findInst hold_finish_$index] ne "NULL"} {
                incr index
            }
            insert_buffer -buffer_cell $buffer -net $net -load_pins $pin -location [list $x $y] \
                -buffer_name hold_finish_$index -net_name hold_finish_net_$index
            puts [format "hold_finish: round %d, %s hold %.1f setup %s, hold_finish_%d" \
                $round $name $hold $setup $index]
            incr index
            incr placed
        }
        incr inserted $placed
        puts "hold_finish: round $round, $placed buffers, $skipped endpoints left for setup or shape"
        if {!$placed} {
            break
        }
        if {$estimate} {
            estimate_parasitics -placement
        }
    }
    return $inserted
}
