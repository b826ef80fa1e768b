# Clock arrival at the registers on both sides of every partition port

source scripts/measure/flat.tcl

read_mode func
annotate_after_constraints
apply_damage
worst_slack -max
set out [setting MEASURE_OUT build/measure]/port_skew
file mkdir $out

# Window
# At every corner the registers on port paths must lie within 5% of the
# period or 30 ps of their mean, whichever is wider (sign-off's clock rule
# for ASAP7).
set period [get_property [get_clocks clk] period]
set window [expr {max(0.05 * $period, 30.0)}]

# Netlist walks
# A port register reaches the partition pin through buffers and inverters
# only. Data pins are D and SI, so that the scan enable tree is not taken
# for a port path.
proc is_repeater {pin} {
    set cell [[$pin instance] liberty_cell]
    return [expr {$cell ni {"" NULL} && ([$cell is_buffer] || [$cell is_inverter])}]
}

# Clock pins of the registers that a load pin feeds
proc registers_after {load} {
    set found {}
    set pending [list $load]
    while {[llength $pending]} {
        set pending [lassign $pending pin]
        if {[get_property $pin lib_pin_name] in {D SI}} {
            foreach clock [edges $pin in setup] {
                lappend found $clock
            }
        } elseif {[is_repeater $pin]} {
            foreach output [edges $pin out combinational] {
                lappend pending {*}[edges $output out wire]
            }
        }
    }
    return [lsort -unique $found]
}

# Clock pin of the register behind a driver pin, or nothing
proc register_before {driver} {
    while {1} {
        set clocks [edges $driver in "Reg Clk to Q"]
        if {[llength $clocks]} {
            return [lindex $clocks 0]
        }
        if {![is_repeater $driver]} {
            return ""
        }
        set inputs [edges $driver in combinational]
        if {[llength $inputs] != 1} {
            return ""
        }
        set sources [edges [lindex $inputs 0] in wire]
        if {[llength $sources] != 1} {
            return ""
        }
        set driver [lindex $sources 0]
    }
}

proc inside {pin instance} {
    return [string match $instance/* [get_full_name $pin]]
}

# Links across every partition pin
# An input pin links the top's register that drives it to the partition's
# registers behind it, an output pin the other way round.
set links {}
set unregistered {}
set clock_ports {}
foreach instance $partitions {
    foreach port [get_pins $instance/*] {
        set name [get_full_name $port]
        set outer [get_nets -of_objects $port]
        if {$outer eq ""} continue
        set drivers {}
        set loads {}
        foreach pin [get_pins -of_objects $outer] {
            if {[get_property $pin is_hierarchical]} continue
            if {[get_property $pin direction] eq "output"} {
                lappend drivers $pin
            } else {
                lappend loads $pin
            }
        }
        foreach top_port [get_ports -of_objects $outer] {
            if {[get_property $top_port direction] eq "input"} {
                lappend drivers [sta::get_port_pin $top_port]
            }
        }
        if {[get_property $port direction] eq "input"} {
            if {[llength $drivers] != 1} {
                lappend unregistered "$name ([llength $drivers] drivers)"
                continue
            }
            set driver [lindex $drivers 0]
            if {[sta::is_clock $driver]} {
                lappend clock_ports $name
                continue
            }
            set launch [register_before $driver]
            set captures {}
            foreach load [edges $driver out wire] {
                if {[inside $load $instance]} {
                    lappend captures {*}[registers_after $load]
                }
            }
            set side partition
        } else {
            set inner {}
            foreach load $loads {
                lappend inner {*}[edges $load in wire]
            }
            set inner [lsort -unique $inner]
            if {[llength $inner] != 1} {
                lappend unregistered "$name (no load)"
                continue
            }
            set launch [register_before [lindex $inner 0]]
            set captures {}
            foreach load $loads {
                lappend captures {*}[registers_after $load]
            }
            set side top
        }
        if {$launch eq "" || ![llength $captures]} {
            set missing {}
            if {$launch eq ""} {
                lappend missing [expr {$side eq "partition" ? "top" : "partition"}]
            }
            if {![llength $captures]} {
                lappend missing $side
            }
            lappend unregistered "$name (no register on the [join $missing { or }] side)"
            continue
        }
        set top_registers [expr {$side eq "partition" ? [list $launch] : $captures}]
        if {[llength [lmap pin $top_registers {expr {[lindex [split [get_full_name $pin] /] 0] in $partitions ? $pin : [continue]}}]]} {
            lappend unregistered "$name (faces another partition)"
            continue
        }
        foreach capture [lsort -unique $captures] {
            lappend links [list $instance $name $launch $capture $side]
        }
    }
}
figure ports "[llength $links] links, [llength $unregistered] pins without a register on both sides, [llength $clock_ports] clock pins left out"
if {[llength $unregistered]} {
    figure unregistered [join [lrange $unregistered 0 19] ", "]
}
if {![llength $links]} {
    judge links 0 "no partition pin has a register on both sides"
    finish "port_skew $corner"
}

# Clock arrival at each register, late, in ps
set arrivals {}
set partition_side {}
set top_side {}
foreach link $links {
    lassign $link instance name launch capture side
    foreach pin [list $launch $capture] {
        if {![dict exists $arrivals $pin]} {
            dict set arrivals $pin [get_property $pin arrival_max_rise]
        }
    }
    if {$side eq "partition"} {
        dict set partition_side $capture $instance
        dict set top_side $launch 1
    } else {
        dict set partition_side $launch $instance
        dict set top_side $capture 1
    }
}

proc spread {pins} {
    global arrivals
    set values [lmap pin $pins {dict get $arrivals $pin}]
    set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
    return [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $mean [llength $values]]
}

set report [open $out/$corner.txt w]
puts $report "# clock arrival (ps, late, rise) at port registers, corner $corner"
puts $report [format "%-12s %8s %8s %8s %6s" group min max mean count]
proc row {label pins} {
    global report
    lassign [spread $pins] low high mean count
    set line [format "%-12s %8.1f %8.1f %8.1f %6d" $label $low $high $mean $count]
    puts $report $line
    figure insertion [format "%s: min %.1f, max %.1f, mean %.1f ps over %d registers" $label $low $high $mean $count]
}
row top [dict keys $top_side]
row partitions [dict keys $partition_side]
foreach instance $partitions {
    row $instance [dict keys [dict filter $partition_side value $instance]]
}

# Skew across each link, capture less launch
set worst {}
foreach instance $partitions {
    set low ""
    set high ""
    foreach link $links {
        lassign $link owner name launch capture
        if {$owner ne $instance} continue
        set skew [expr {[dict get $arrivals $capture] - [dict get $arrivals $launch]}]
        if {$low eq "" || $skew < $low} { set low $skew }
        if {$high eq "" || $skew > $high} { set high $skew }
    }
    if {$low eq ""} continue
    puts $report [format "skew %-8s %8.1f %8.1f" $instance $low $high]
    figure link_skew [format "%s: %.1f to %.1f ps, capture less launch" $instance $low $high]
    lappend worst [expr {max(abs($low), abs($high))}]
}

# Window around the mean of both sides
set everyone [concat [dict keys $top_side] [dict keys $partition_side]]
lassign [spread $everyone] low high mean count
set outside {}
foreach pin $everyone {
    set offset [expr {[dict get $arrivals $pin] - $mean}]
    if {abs($offset) > $window} {
        lappend outside [list [get_full_name $pin] $offset [expr {abs($offset)}]]
    }
}
set outside [lsort -real -decreasing -index 2 $outside]
set farthest [lmap entry [lrange $outside 0 4] {format "%s %+.1f" {*}[lrange $entry 0 1]}]
foreach pin $everyone {
    puts $report [format "%-60s %8.1f" [get_full_name $pin] [dict get $arrivals $pin]]
}
foreach entry $unregistered {
    puts $report "unregistered $entry"
}
close $report
figure worst_link_skew [format "%.1f ps" [tcl::mathfunc::max {*}$worst]]
judge port_window [expr {[llength $outside] == 0}] \
    [string trim [format "%d of %d registers more than %.1f ps from the mean of %.1f ps (range %.1f to %.1f) [join $farthest {, }]" \
        [llength $outside] $count $window $mean $low $high]]
if {$development} {
    puts "DEVELOPMENT RUN: figures above are not sign-off figures"
}
finish "port_skew $corner"
