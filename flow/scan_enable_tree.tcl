# Scan enable tree
# The resizer buffers a net of several thousand scattered loads as a chain
# along its Steiner tree, which put 20 to 40 buffers in series on scan_en.
# We build a balanced tree instead: the loads are split in halves across
# the longer side of their bounding box until each group is small enough,
# each group gets a buffer at its centre, and the buffers are grouped the
# same way level by level up to the port.

set block [ord::get_db_block]

proc pin_centre {iterm} {
    set box [[$iterm getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc split_by_location {items size} {
    if {[llength $items] <= $size} {
        return [list $items]
    }
    set xs [lmap item $items {lindex $item 0}]
    set ys [lmap item $items {lindex $item 1}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $items]
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_by_location [lrange $sorted 0 $half-1] $size] \
        [split_by_location [lrange $sorted $half end] $size]]
}

# Loads behind any buffers already on the net
# Timing-driven global placement leaves its own buffer chain on scan_en. It
# is taken out, and its loads join the new tree.
set root [$block findNet $scan_enable_port]
set items {}
set old_buffers {}
set pending [list $root]
while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
        set inst [$iterm getInst]
        if {[string match BUF* [[$inst getMaster] getName]]} {
            lappend old_buffers $inst
            lappend pending [[$inst findITerm Y] getNet]
        } else {
            lappend items [concat [pin_centre $iterm] $iterm]
        }
    }
}
foreach item $items {
    [lindex $item 2] disconnect
}
foreach inst $old_buffers {
    set net [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
}
puts "scan enable: [llength $old_buffers] buffers taken out"
puts "scan enable: [llength $items] loads"

set level 0
set count 0
while {[llength $items] > 1} {
    set size [lindex $scan_enable_fanout [expr {min($level, [llength $scan_enable_fanout] - 1)}]]
    set master [[ord::get_db] findMaster [lindex $scan_enable_buffers [expr {min($level, [llength $scan_enable_buffers] - 1)}]]]
    set next {}
    foreach group [split_by_location $items $size] {
        set net [odb::dbNet_create $block scan_enable_net_$count]
        set buffer [odb::dbInst_create $block $master scan_enable_buffer_$count]
        set x 0
        set y 0
        foreach item $group {
            lassign $item item_x item_y iterm
            $iterm connect $net
            incr x $item_x
            incr y $item_y
        }
        set x [expr {$x / [llength $group]}]
        set y [expr {$y / [llength $group]}]
        [$buffer findITerm Y] connect $net
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        lappend next [list $x $y [$buffer findITerm A]]
        incr count
    }
    puts "scan enable: level $level, [llength $next] buffers of [$master getName]"
    set items $next
    incr level
}
foreach item $items {
    [lindex $item 2] connect $root
}
