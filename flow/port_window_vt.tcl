source flow/lib/open.tcl
source flow/settings/$level/route.tcl

# Port window swaps on the routed top (WINDOW_FROM, the threshold stage's
# database, to 7_window.odb)
#
# Cause (run full_signoff_ten): sign-off's port skew at SS read 43.4 ps
# against its bound of 42 ps (5% of the period). 56 of the eviction port's
# spare entries (u_evict_port.g_spare.entry) were clocked 43.4 ps before
# the mean of 805.0 ps, and all 384 of them 35.2 to 43.4 ps before it. Both
# clock gates of that register hang on one delay buffer that the clock
# tree's balance step put in (delaybuf_0_clk). At TT and FF the same
# registers lay within the bound. A clock buffer in a slower threshold
# flavour has the same footprint and pins, so a swap moves no wire and
# needs no new route: only timing and the GDS change.
#
# Rule, at the slow corner, where the window was missed: each port
# register's latency is sign-off's own measure from its SDC helper
# (midway between the early and late arrival), which takes each corner on
# its own in a session of two. While a port register lies
# more than the window less window_margin ps before the mean, the
# earliest one's clock path is walked from its leaf towards the root, and
# the highest buffer on it that is not yet in RVT, and below which every
# port register lies more than half the window before the mean, goes into
# RVT. A swap is kept only if that register moves later, no port register
# comes to lie more than the window less window_margin after the mean (or
# later than the latest did), and setup (functional) and hold (test
# controls free) at SS and FF fall below neither their value before the
# swap nor window_slack_reserve ps. After a swap is undone, the next round
# takes the highest buffer with fewer port registers below (the tree's
# balance step strings delay buffers that all feed the same registers). Clock gates stay: a gate in RVT
# delays its own enable check too. The stage only makes clocks later, so it
# mends no late register; it writes the database unchanged when no register
# is early.
#
# A trial on run full_signoff_ten's final top: delaybuf_0_clk in RVT moved
# the spare entries by 9.5 ps at SS, 5.9 at TT and 3.4 at FF, and left the
# worst setup and hold as they were; the buffer above it that feeds 576
# port registers (delaybuf_51_clk) took hold at FF from +2.1 to -1.3 ps
# into the eviction port's skid entries.

set window_from $::env(WINDOW_FROM)
set window_share 0.05
set window_margin 4.0
set window_slack_reserve 5.0
set window_rounds 12

define_corners slow fast
suppress_message STA 1212
foreach corner {slow fast} kit_corner {SS FF} {
    set blocks [string map [list _SS.lib _$kit_corner.lib] $block_libs]
    foreach file [concat [kit_libs $kit_corner $place_vts] $sram_libs $blocks] {
        read_liberty -corner $corner $file
    }
}

# Parasitics of the routed wires, extracted in a session of their own (see
# flow/eco.tcl)
file mkdir $out/eco
set window_spef $out/eco/window_from.spef
file delete $window_spef
set extraction [list \
    "set_thread_count $threads" \
    "read_db $window_from" \
    "extract_parasitics -ext_model_file $platform/rcx_patterns.rules" \
    "write_spef $window_spef"]
exec openroad -no_splash -exit << [join $extraction \n] >@ stdout 2>@ stderr
if {![file exists $window_spef]} {
    error "port_window: extraction wrote no $window_spef"
}

read_db $window_from
set ::clock_tree_built 1
foreach corner {slow fast} {
    read_spef -corner $corner $window_spef
}
read_constraints constraints/$level/func.sdc
set block [ord::get_db_block]
set db [ord::get_db]
set test_controls [get_ports {scan_en test_mode}]
set_case_analysis 0 $test_controls

# Port registers: the endpoints of paths from the data inputs and the
# startpoints of paths to the outputs, in functional mode
set clock_ports [get_ports {clk hclk}]
set data_inputs {}
set data_outputs {}
foreach port [get_ports *] {
    if {[lsearch -exact $clock_ports $port] >= 0} continue
    if {[get_property $port direction] eq "input"} {
        lappend data_inputs $port
    } elseif {[get_property $port direction] eq "output"} {
        lappend data_outputs $port
    }
}
set port_registers [dict create]
foreach path [find_timing_paths -path_delay max -from $data_inputs -group_path_count 100000 \
        -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
    if {![catch {get_cells -of_objects $pin} cell] && $cell ne ""} {
        dict set port_registers [get_full_name $cell] 1
    }
}
foreach path [find_timing_paths -path_delay max -to $data_outputs -group_path_count 100000 \
        -endpoint_path_count 1000 -unique_paths_to_endpoint] {
    set pin [get_property $path startpoint]
    if {![catch {get_cells -of_objects $pin} cell] && $cell ne ""} {
        dict set port_registers [get_full_name $cell] 1
    }
}
if {![dict size $port_registers]} {
    error "port_window: no port register found"
}

# {register {latency_ps}} of one clock's port registers, and its mean
proc window_latencies {clock} {
    global port_registers
    lassign [::clock_arrival::measure $clock] name pins means
    if {![dict size $means]} {
        error "port_window: no latency measured for clock $clock"
    }
    set mean [expr {1e12 * [dict get $means slow]}]
    set found [dict create]
    dict for {pin corners} $pins {
        set register [file dirname [sta::get_full_name $pin]]
        if {[dict exists $port_registers $register]} {
            dict set found $register [expr {1e12 * [dict get $corners slow]}]
        }
    }
    return [list $mean $found]
}

# The clock-tree cells above a register, from its leaf towards the root
proc window_clock_path {register} {
    global block
    # The database keeps the escaped bus brackets of the netlist's names.
    set inst [$block findInst [string map {[ \\[ ] \\]} $register]]
    if {$inst eq "NULL"} {
        error "port_window: register $register is not in the database"
    }
    set path {}
    set iterm [$inst findITerm CLK]
    while {$iterm ne "NULL" && [llength $path] < 64} {
        set net [$iterm getNet]
        if {$net eq "NULL"} break
        set driver NULL
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver [$candidate getInst]
            }
        }
        if {$driver eq "NULL"} break
        lappend path $driver
        set iterm NULL
        foreach pin {A CLK} {
            set input [$driver findITerm $pin]
            if {$input ne "NULL" && [$input getNet] ne "NULL"} {
                set iterm $input
                break
            }
        }
    }
    return $path
}

# Setup in functional mode, and hold with the test controls free, so that
# shift paths count too; both corners
proc window_slacks {} {
    global test_controls
    sta::find_timing -full_update
    set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
    unset_case_analysis $test_controls
    set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
    set_case_analysis 0 $test_controls
    return [list $setup $hold]
}

proc window_report {clock when} {
    global window_share
    lassign [window_latencies $clock] mean latencies
    set bound [expr {$window_share * [sta::time_sta_ui [[sta::find_clock $clock] period]]}]
    set early ""
    set late ""
    set over 0
    dict for {register latency} $latencies {
        set offset [expr {$latency - $mean}]
        if {$early eq "" || $offset < [lindex $early 1]} { set early [list $register $offset] }
        if {$late eq "" || $offset > [lindex $late 1]} { set late [list $register $offset] }
        if {abs($offset) > $bound} { incr over }
    }
    puts [format "port_window: %s, clock %s: %d port registers, mean %.1f ps, earliest %s %+.1f ps, latest %s %+.1f ps, %d beyond %.1f ps" \
        $when $clock [dict size $latencies] $mean {*}$early {*}$late $over $bound]
}

set swapped {}
foreach clock {clk hclk} {
    set bound [expr {$window_share * [sta::time_sta_ui [[sta::find_clock $clock] period]]}]
    set limit [expr {$bound - $window_margin}]
    window_report $clock before
    set tried [dict create]
    set ceiling [dict size $port_registers]
    incr ceiling
    for {set round 1} {$round <= $window_rounds} {incr round} {
        lassign [window_latencies $clock] mean latencies
        set earliest ""
        dict for {register latency} $latencies {
            if {$earliest eq "" || $latency < [dict get $latencies $earliest]} {
                set earliest $register
            }
        }
        set offset [expr {[dict get $latencies $earliest] - $mean}]
        if {$offset >= -$limit} {
            puts [format "port_window: clock %s, round %d, earliest port register %+.1f ps, within %.1f ps" \
                $clock $round $offset $limit]
            break
        }
        # Port registers below each cell of the earliest one's clock path
        set clock_path [window_clock_path $earliest]
        set below [dict create]
        dict for {register latency} $latencies {
            foreach inst [window_clock_path $register] {
                dict lappend below [$inst getName] [expr {$latency - $mean}]
            }
        }
        set choice NULL
        foreach inst $clock_path {
            set master [$inst getMaster]
            if {[string match ICG* [$master getName]]} continue
            if {![regexp {^(BUF[^_]*|HB[^_]*)_ASAP7_75t_L$} [$master getName] -> base]} continue
            if {[dict exists $tried [$inst getName]]} continue
            set offsets [dict get $below [$inst getName]]
            if {[llength $offsets] >= $ceiling} continue
            if {[tcl::mathfunc::max {*}$offsets] < -$bound / 2.0} {
                set choice $inst
            }
        }
        if {$choice eq "NULL"} {
            puts [format "port_window: clock %s, round %d, earliest %s %+.1f ps, no buffer to swap on its clock path" \
                $clock $round $earliest $offset]
            break
        }
        set name [$choice getName]
        dict set tried $name 1
        set old [$choice getMaster]
        set new [$db findMaster [string map {_ASAP7_75t_L _ASAP7_75t_R} [$old getName]]]
        if {$new eq "NULL"} {
            puts "port_window: no RVT master for [$old getName]"
            continue
        }
        lassign [window_slacks] setup_before hold_before
        set latest_before [expr {[tcl::mathfunc::max {*}[dict values $latencies]] - $mean}]
        $choice swapMaster $new
        lassign [window_slacks] setup_after hold_after
        lassign [window_latencies $clock] mean_after latencies_after
        set moved [expr {[dict get $latencies_after $earliest] - $mean_after}]
        set latest [tcl::mathfunc::max {*}[dict values $latencies_after]]
        set keep [expr {$moved > $offset && $latest - $mean_after <= max($limit, $latest_before)
            && $setup_after >= min($setup_before, $window_slack_reserve)
            && $hold_after >= min($hold_before, $window_slack_reserve)}]
        puts [format "port_window: clock %s, round %d, %s %s to %s (%d port registers below): earliest %s %+.1f to %+.1f ps, latest %+.1f ps, setup %.1f to %.1f ps, hold %.1f to %.1f ps, %s" \
            $clock $round $name [$old getName] [$new getName] [llength [dict get $below $name]] \
            $earliest $offset $moved [expr {$latest - $mean_after}] \
            $setup_before $setup_after $hold_before $hold_after [expr {$keep ? "kept" : "undone"}]]
        if {$keep} {
            lappend swapped $name
        } else {
            $choice swapMaster $old
            sta::find_timing -full_update
            set ceiling [llength [dict get $below $name]]
        }
    }
    window_report $clock after
}
puts "port_window: [llength $swapped] clock buffers swapped: $swapped"

unset_case_analysis $test_controls
report_checks -path_delay max -group_path_count 5 -format end > $out/reports/window_setup_end.rpt
report_checks -path_delay min -group_path_count 5 -format end > $out/reports/window_hold_end.rpt
write_db $out/7_window.odb
