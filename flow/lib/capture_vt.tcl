# Capture registers of the last setup misses in a faster threshold flavour
# Sourced by the ECO stage of levels that set eco_capture_vt (the flavour's
# cell-name suffix), after the sizing and ahead of the later clocks.
#
# Cause (trial bank_capture_vt, on run full_signoff_seven's routed
# partition): after the ECO stage the partition missed setup at SS by 5.0
# ps on b2_window[86] and 0.9 ps on b3_base[23], both LVT scan flops, and
# by 1.1 ps on b2_window[5], already SLVT. The sizing does not change a
# capture register, whose setup time it does not weigh. The SLVT scan flop
# of the same drive needs about 4 ps less setup at SS (12 to 14 ps against
# 16 to 17 ps at these slews) and has the same footprint, so the swap moves
# no wire, and its faster clock to output leaves the later clocks more room
# on its outputs. Swapped on the final database with sign-off's parasitics,
# the two LVT registers took the worst slack to -1.2 ps. Run in the whole
# ECO stage from the routed database (22 registers swapped, 10 later
# clocks where there had been 20), sign-off read -1.5 ps on b2_window[5]
# and 5 endpoints missing by 2.7 ps in all, against -5.0 ps and 7.0 ps, and
# hold at FF +8.1 ps against +9.6 ps.

# A register is swapped when its input has less than setup_margin ps of
# setup, and kept swapped only if that input's setup improves and its
# outputs keep hold_reserve ps of hold. Clock gates, macros and ports are
# left. The margin covers what the stage's own timing reads above
# sign-off's: in the trial's whole ECO stage, b2_window[5] read -0.4 ps at
# the stage's repair and -1.5 ps in sign-off after the route, and four
# registers that the stage read as met missed by up to 1.0 ps in sign-off.
#
# capture_vt suffix hold_reserve setup_margin ?limit?
# Returns the number of registers swapped.

proc capture_vt_worst {inst direction property} {
    set worst ""
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq "NULL"} continue
        if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
        if {$direction eq "out" && ![$iterm isOutputSignal]} continue
        if {$direction eq "in" && ![$iterm isInputSignal]} continue
        # The scan pins are left to the hold repair that follows
        if {$direction eq "in" && [[$iterm getMTerm] getName] in {SI SE}} continue
        set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        set slack [get_property $pin $property]
        if {$slack eq "INF" || $slack eq "-INF"} continue
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

proc capture_vt {suffix hold_reserve setup_margin {limit 200}} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set ends [find_timing_paths -path_delay max -group_path_count $limit -endpoint_path_count 1 \
        -slack_max [expr {$setup_margin - 0.001}] -sort_by_slack]
    # Instances are read out before any swap, which rebuilds their pins.
    set misses {}
    foreach path_end $ends {
        set iterm [sta::sta_to_db_pin [get_property $path_end endpoint]]
        if {$iterm eq "NULL" || $iterm eq ""} continue
        set inst [$iterm getInst]
        if {[lsearch -exact $misses [$inst getName]] < 0} {
            lappend misses [$inst getName]
        }
    }
    set swapped 0
    foreach name $misses {
        set inst [$block findInst $name]
        set old [$inst getMaster]
        if {![regexp {^(SDFH[^_]*_ASAP7_75t)_([A-Z]+)$} [$old getName] -> base flavour]} continue
        if {$flavour eq $suffix} continue
        set new [$db findMaster ${base}_$suffix]
        if {$new eq "NULL"} {
            error "capture_vt: no master ${base}_$suffix"
        }
        set before [capture_vt_worst $inst in slack_max]
        $inst swapMaster $new
        set after [capture_vt_worst $inst in slack_max]
        set hold [capture_vt_worst $inst out slack_min]
        if {$after eq "" || $after <= $before || ($hold ne "" && $hold < $hold_reserve)} {
            $inst swapMaster $old
            puts [format "capture_vt: %s kept as %s: setup %s to %s, outputs' hold %s" \
                $name [$old getName] $before $after $hold]
            continue
        }
        puts [format "capture_vt: %s %s to %s, setup %.1f to %.1f, outputs' hold %s" \
            $name [$old getName] [$new getName] $before $after $hold]
        incr swapped
    }
    # After swaps by the database, the timer's worst slack read -994.7 ps
    # in the trial where every path reported -1.2 ps at worst, until timing
    # was found again in full.
    if {$swapped} {
        sta::find_timing -full_update
    }
    puts "capture_vt: $swapped of [llength $misses] registers swapped"
    return $swapped
}
