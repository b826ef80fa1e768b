# Partition clock balance
# The tree builder balances a partition's clock pin against the clock gates'
# pins, since both are macro sinks, so the partition's registers came out
# about 100 ps ahead of the registers behind the gates. Each partition pin
# gets a chain of buffers until the pin's arrival plus the partition's own
# insertion delay meets the mean arrival at this level's registers. The
# insertion delay is the middle of the view's earliest and latest clock
# tree paths at the slow corner.

proc view_insertion_delay {file} {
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

proc own_register_mean {} {
    set total 0.0
    set count 0
    foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "is_clock"] {
        if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} continue
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival eq "" || $arrival eq "INF"} continue
        set total [expr {$total + $arrival}]
        incr count
    }
    if {!$count} {
        error "no register clock pin with an arrival"
    }
    return [expr {$total / $count}]
}

set target [own_register_mean]
puts "balance: mean register arrival [format %.1f $target] ps"
set pins {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master ni $balanced_blocks} continue
    set insertion [view_insertion_delay [lsearch -inline $block_libs *${master}_SS.lib]]
    lappend pins [list [$inst getName]/clk $insertion]
}

set balance_master [[ord::get_db] findMaster $balance_buffer]
set count 0
for {set round 0} {$round < $balance_rounds && [llength $pins]} {incr round} {
    set short {}
    foreach entry $pins {
        lassign $entry pin insertion
        set arrival [get_property [get_pins $pin] arrival_max_rise]
        set missing [expr {$target - $insertion - $arrival}]
        puts "balance: round $round $pin arrival [format %.1f $arrival] short by [format %.1f $missing] ps"
        if {$missing > $balance_step / 2} {
            set iterm [$block findITerm $pin]
            set box [$iterm getBBox]
            set buffer [odb::dbInst_create $block $balance_master clkbuf_balance_$count]
            set net [odb::dbNet_create $block clknet_balance_$count]
            $net setSigType CLOCK
            [$buffer findITerm A] connect [$iterm getNet]
            $iterm disconnect
            $iterm connect $net
            [$buffer findITerm Y] connect $net
            $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
            $buffer setPlacementStatus PLACED
            incr count
            lappend short $entry
        }
    }
    set pins $short
    estimate_parasitics -placement
}
if {[llength $pins]} {
    puts "balance: [llength $pins] partition pins still short after $balance_rounds rounds"
}
