# Clock balance after the tree
# The tree builder balances clock gates and partition pins as macro sinks
# against the register tree, coarsely: at the top's first clock tree the
# registers behind the 63 gates came out in groups whose mean arrivals spread
# from 627 to 824 ps, the free registers' leaves lay about 640 ps, and each
# gate sat 90 to 210 ps ahead of its own registers. The spread between groups
# gives hold misses on the scan paths that join them, and a gate clocked
# early leaves no time for an enable that comes from a port.
#
# Each group of registers that one pin clocks is moved later by buffers put
# in front of that pin, one round at a time, until the group's mean arrival
# (a gate's latest register) reaches the target. The groups are:
#   - a partition: its clock pin, with the view's own insertion delay (the
#     middle of its earliest and latest clock tree paths at the slow corner);
#   - a clock gate: its CLK pin, and the registers its gated tree clocks;
#   - a leaf of the free tree: the input of a tree buffer whose output net
#     clocks registers only.
# The target is the clock_balance_quantile of the groups' mean arrivals;
# groups later than it are left as they are. A group can only be moved later.
#
# Inputs (settings of the level): balance_buffer, balance_step (ps, the
# least shortfall worth a buffer is half of it), balance_rounds,
# clock_balance_quantile, and optionally clock_balance_gate_latest,
# clock_balance_ignore_dummies and clock_balance_ports; block_libs for the
# partitions' views.

proc balance_view_insertion {file} {
    set text [read [set channel [open $file]]]
    close $channel
    set delays {}
    foreach type {min_clock_tree_path max_clock_tree_path} {
        set pattern [format {timing_type : %s;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.]+)"\)} $type]
        if {![regexp $pattern $text -> value]} {
            error "$file: no $type on the clock pin"
        }
        lappend delays $value
    }
    return [expr {([lindex $delays 0] + [lindex $delays 1]) / 2}]
}

proc balance_arrival {pin_name} {
    set arrival [get_property [get_pins $pin_name] arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF"} {
        error "balance: $pin_name has no clock arrival"
    }
    return $arrival
}

# A dummy load that the tree builder adds drives nothing, and with
# clock_balance_ignore_dummies it counts for no group: leaves that carry one
# were left out of the balance before (509 dummy loads at the top's clock
# tree in run top_first_signoff).
proc balance_dummy_load {inst} {
    if {![info exists ::clock_balance_ignore_dummies] || !$::clock_balance_ignore_dummies} {
        return 0
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return 0
        }
    }
    return 1
}

# Register clock pins on a net and below it, through buffers and inverters;
# clock gates below are not entered.
proc balance_registers_below {net} {
    set registers {}
    set pending [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match BUF* $master] || [string match INV* $master]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend pending [$output getNet]
                    }
                }
            } elseif {[[$iterm getMTerm] getName] eq "CLK" && ![string match ICG* $master]} {
                lappend registers "[$inst getName]/CLK"
            }
        }
    }
    return $registers
}

# Groups: {kind pin offset registers}; a group's arrival is the mean of its
# registers' arrivals, or the pin's arrival plus offset where it has none.
proc balance_groups {block clock_net} {
    global balanced_blocks block_libs
    set groups {}
    set mixed 0
    # Partitions and clock gates
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {[info exists balanced_blocks] && $master in $balanced_blocks} {
            set insertion [balance_view_insertion [lsearch -inline $block_libs *${master}_SS.lib]]
            lappend groups [list partition [$inst getName]/clk $insertion {}]
        } elseif {[string match ICG* $master]} {
            set registers [balance_registers_below [[$inst findITerm GCLK] getNet]]
            if {[llength $registers]} {
                lappend groups [list gate [$inst getName]/CLK 0 $registers]
            }
        }
    }
    # Leaves of the free tree
    set pending [list $clock_net]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {![string match BUF* $master]} continue
            set output [$inst findITerm Y]
            set out_net [$output getNet]
            if {$out_net eq "NULL"} continue
            set registers {}
            set others 0
            foreach load [$out_net getITerms] {
                if {[$load isOutputSignal]} continue
                set load_inst [$load getInst]
                set load_master [[$load_inst getMaster] getName]
                if {[[$load getMTerm] getName] eq "CLK" && ![string match ICG* $load_master]
                    && ![[$load_inst getMaster] isBlock]} {
                    lappend registers "[$load_inst getName]/CLK"
                } elseif {![balance_dummy_load $load_inst]} {
                    incr others
                }
            }
            if {[llength $registers] && !$others} {
                lappend groups [list leaf [$inst getName]/A 0 $registers]
            } else {
                if {[llength $registers]} {
                    incr mixed
                }
                lappend pending $out_net
            }
        }
    }
    puts "balance: [llength $groups] groups, $mixed tree nets that clock registers and other loads left alone"
    return $groups
}

# One buffer in front of a clock pin, placed on the pin
proc balance_delay_pin {block pin} {
    global balance_buffer balance_index
    set index [incr balance_index]
    set iterm [$block findITerm $pin]
    set box [$iterm getBBox]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $balance_buffer] clkbuf_balance_$index]
    set net [odb::dbNet_create $block clknet_balance_$index]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
    [$buffer findITerm Y] connect $net
    $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    $buffer setPlacementStatus PLACED
}

# Leaves below each clock gate: tree buffers whose output clocks registers only
proc balance_gated_leaves {block} {
    set groups {}
    foreach gate [$block getInsts] {
        if {![string match ICG* [[$gate getMaster] getName]]} continue
        set gated [[$gate findITerm GCLK] getNet]
        if {$gated eq "NULL"} continue
        set pending [list $gated]
        while {[llength $pending]} {
            set pending [lassign $pending net]
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} continue
                set inst [$iterm getInst]
                if {![string match BUF* [[$inst getMaster] getName]]} continue
                set out_net [[$inst findITerm Y] getNet]
                if {$out_net eq "NULL"} continue
                set registers {}
                set others 0
                foreach load [$out_net getITerms] {
                    if {[$load isOutputSignal]} continue
                    set load_inst [$load getInst]
                    if {[[$load getMTerm] getName] eq "CLK" && ![string match ICG* [[$load_inst getMaster] getName]]
                        && ![[$load_inst getMaster] isBlock]} {
                        lappend registers "[$load_inst getName]/CLK"
                    } elseif {![balance_dummy_load $load_inst]} {
                        incr others
                    }
                }
                if {[llength $registers] && !$others} {
                    lappend groups [list gated_leaf [$inst getName]/A 0 $registers]
                } else {
                    lappend pending $out_net
                }
            }
        }
    }
    return $groups
}

# A group's arrival is its registers' mean. With late set and
# clock_balance_gate_latest, a gate's group counts by its latest register, so that moving the gate never takes
# its late leaves past the target; the leaves below it that stay early are
# moved in the pass for leaves inside gated trees. Moved by the mean, the fill
# port's gate took three buffers and its registers at the north strip ended
# 50 ps past the target (run top_first_signoff's clock-tree database).
proc balance_group_arrival {group {late 0}} {
    lassign $group kind pin offset registers
    if {![llength $registers]} {
        return [expr {[balance_arrival $pin] + $offset}]
    }
    set arrivals [lmap register $registers {balance_arrival $register}]
    if {$late && $kind eq "gate" && [info exists ::clock_balance_gate_latest] && $::clock_balance_gate_latest} {
        return [tcl::mathfunc::max {*}$arrivals]
    }
    return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

# SRAM clock and read-data capture registers
# Returns the latest SRAM clock arrival (empty without SRAMs) and a dict of
# the clock pins of the registers that capture an SRAM's read data.
proc balance_sram_capture {block} {
    set sram_clock {}
    set sram_outputs {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock] || ([info exists ::balanced_blocks] && [$master getName] in $::balanced_blocks)} continue
        set clock_pin [$inst findITerm clk]
        if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} continue
        set arrival [balance_arrival [$inst getName]/clk]
        set sram_clock [expr {$sram_clock eq "" ? $arrival : max($sram_clock, $arrival)}]
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                lappend sram_outputs [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
            }
        }
    }
    set sram_capture {}
    if {[llength $sram_outputs]} {
        foreach pin [get_fanout -from $sram_outputs -endpoints_only -flat] {
            set name [string map {\\ ""} [get_full_name $pin]]
            dict set sram_capture "[string range $name 0 [string last / $name]]CLK" 1
        }
    }
    return [list $sram_clock $sram_capture]
}

# A group's target: the common one, or the latest SRAM clock where the group
# captures SRAM read data and that is later
proc balance_group_target {group target sram_clock sram_capture} {
    lassign $group kind pin offset registers
    if {$sram_clock eq ""} {
        return $target
    }
    foreach register $registers {
        if {[dict exists $sram_capture [string map {\\ ""} $register]]} {
            return [expr {max($target, $sram_clock)}]
        }
    }
    return $target
}

# Clock pins of the registers that capture from the given input ports or
# launch to the given output ports, as a dict
proc balance_port_registers {ports} {
    set registers {}
    set inputs [get_ports -quiet $ports -filter "direction == input"]
    set outputs [get_ports -quiet $ports -filter "direction == output"]
    if {![llength $inputs] && ![llength $outputs]} {
        error "balance: no port matches clock_balance_ports"
    }
    set pins {}
    if {[llength $inputs]} {
        lappend pins {*}[get_fanout -from $inputs -endpoints_only -flat]
    }
    if {[llength $outputs]} {
        lappend pins {*}[get_fanin -to $outputs -startpoints_only -flat]
    }
    foreach pin $pins {
        set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        set master [$inst getMaster]
        if {![$master isBlock] && ![string match ICG* [$master getName]] && [$inst findITerm CLK] ne "NULL"} {
            dict set registers [string map {\\ ""} "[$inst getName]/CLK"] 1
        }
    }
    return $registers
}

proc balance_has_port_register {group port_registers} {
    foreach register [lindex $group 3] {
        if {[dict exists $port_registers [string map {\\ ""} $register]]} {
            return 1
        }
    }
    return 0
}

# Mean clock arrival over the registers of the given groups
proc balance_register_mean {groups} {
    set sum 0.0
    set count 0
    foreach group $groups {
        foreach register [lindex $group 3] {
            set sum [expr {$sum + [balance_arrival $register]}]
            incr count
        }
    }
    return [expr {$count ? $sum / $count : 0.0}]
}

proc balance_quantile {values quantile} {
    set sorted [lsort -real $values]
    set index [expr {min([llength $sorted] - 1, int(floor($quantile * [llength $sorted])))}]
    return [lindex $sorted $index]
}

set block [ord::get_db_block]
set groups [balance_groups $block [$block findNet clk]]
if {![llength $groups]} {
    error "balance: no group found on clk"
}
set means [lmap group $groups {balance_group_arrival $group}]
set target [balance_quantile $means $clock_balance_quantile]
puts [format "balance: group means from %.1f to %.1f ps, target %.1f ps (quantile %.2f)" \
    [tcl::mathfunc::min {*}$means] [tcl::mathfunc::max {*}$means] $target $clock_balance_quantile]

# Registers that capture SRAM read data
# The meta SRAMs are clocked after most registers (328.5 ps against a target
# of 294.8 ps), and a free leaf of b2_window clocked at 278 ps then missed
# setup by 70 ps at the partition's clock tree. Every group that captures
# SRAM read data is moved to the latest SRAM clock instead.
lassign [balance_sram_capture $block] sram_clock sram_capture
set groups [lmap group $groups {
    lappend group [balance_group_target $group $target $sram_clock $sram_capture]
}]

# Port registers
# Sign-off counts the port budgets from the mean clock arrival at the
# registers, and the quantile target lies above that mean. Moved to it, the
# arrival inputs' registers were clocked about 50 ps after the mean and
# missed hold at FF by 54.0 ps, and fill_ready_reg broke the port window
# (run full_signoff_three). Groups that hold a port register are left out of
# the first pass and then moved to the mean arrival of all registers.
set port_registers {}
set port_groups {}
if {[info exists clock_balance_ports]} {
    set port_registers [balance_port_registers $clock_balance_ports]
    set kept {}
    foreach group $groups {
        if {[balance_has_port_register $group $port_registers]} {
            lappend port_groups $group
        } else {
            lappend kept $group
        }
    }
    puts "balance: [dict size $port_registers] port registers in [llength $port_groups] groups, moved to the mean after the rest"
    set groups $kept
}

set balance_index -1
set count 0
set active $groups
for {set round 0} {$round < $balance_rounds && [llength $active]} {incr round} {
    set short {}
    set added 0
    foreach group $active {
        lassign $group kind pin offset registers group_target
        set missing [expr {$group_target - [balance_group_arrival $group 1]}]
        if {$missing <= $balance_step / 2} continue
        balance_delay_pin $block $pin
        incr count
        incr added
        lappend short $group
    }
    puts "balance: round $round, $added buffers"
    set active $short
    estimate_parasitics -placement
}
if {[llength $port_groups]} {
    set port_target [balance_register_mean [concat $groups $port_groups]]
    set port_groups [lmap group $port_groups {lreplace $group 4 4 $port_target}]
    set active $port_groups
    for {set round 0} {$round < $balance_rounds && [llength $active]} {incr round} {
        set short {}
        foreach group $active {
            lassign $group kind pin offset registers group_target
            if {$group_target - [balance_group_arrival $group 1] <= $balance_step / 2} continue
            balance_delay_pin $block $pin
            incr count
            lappend short $group
        }
        set active $short
        estimate_parasitics -placement
    }
    puts [format "balance: port groups to the registers' mean of %.1f ps, %d still short" $port_target [llength $active]]
    set groups [concat $groups $port_groups]
}
set means [lmap group $groups {balance_group_arrival $group}]
puts [format "balance: $count buffers; group means now from %.1f to %.1f ps, [llength $active] groups still short" \
    [tcl::mathfunc::min {*}$means] [tcl::mathfunc::max {*}$means]]

foreach group $groups mean $means {
    lassign $group kind pin offset registers group_target
    puts [format "balance: %-8s %-70s %.1f (target %.1f)" $kind $pin $mean $group_target]
}

# Leaves inside gated trees
# A gate's group moves by its registers' mean, so a leaf below the gate can
# stay far ahead of it. At the partition's second route one leaf of the lookup
# stage's gate clocked the registers that capture the meta SRAMs' read data
# at 257 ps, while the SRAMs were clocked at 309 ps (-55 ps of setup, run
# bank_second_route). Leaves inside gated trees are therefore moved to the
# target as well. A leaf that clocks registers capturing an SRAM's read data
# is moved to the latest such SRAM's clock where that is later, so that no
# SRAM is clocked after its capture registers. Moving every gated leaf to the
# SRAMs' clock instead cost the clock gates' enables 57 ps at the partition's
# clock tree.
lassign [balance_sram_capture $block] sram_clock sram_capture
set gated_leaves [lmap group [balance_gated_leaves $block] {
    if {[llength $port_groups] && [balance_has_port_register $group $port_registers]} {
        lappend group $port_target
    } else {
        lappend group [balance_group_target $group $target $sram_clock $sram_capture]
    }
}]
set gated_count 0
set active $gated_leaves
for {set round 0} {$round < $balance_rounds && [llength $active]} {incr round} {
    set short {}
    foreach group $active {
        lassign $group kind pin offset registers leaf_target
        if {$leaf_target - [balance_group_arrival $group] <= $balance_step / 2} continue
        balance_delay_pin $block $pin
        incr gated_count
        lappend short $group
    }
    set active $short
    estimate_parasitics -placement
}
puts [format "balance: %d leaves inside gated trees, target %.1f ps (%s ps where they capture SRAM data), %d buffers, %d leaves still short" \
    [llength $gated_leaves] $target [expr {$sram_clock eq "" ? "none" : [format %.1f $sram_clock]}] $gated_count [llength $active]]
foreach group $gated_leaves {
    lassign $group kind pin offset registers leaf_target
    puts [format "balance: %-8s %-70s %.1f (target %.1f)" $kind $pin [balance_group_arrival $group] $leaf_target]
}
