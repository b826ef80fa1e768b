# Channels, spine and strips between the partitions of the top

source scripts/measure/common.tcl

set block [open_database sack_cache]
apply_damage
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
proc um {value} {
    global dbu
    return [expr {$value / double($dbu)}]
}

# Limits
# The partitions stand 12 um apart on a 0.144 um pitch, and the column pitch
# is rounded down onto it, so a channel may be up to one step narrower. The
# spine is 30 um high, and the north and south strips are 8 um each.
set channel_limit [dict get [floorplan_setting targets] sack_cache channel]
set grid 0.144
set spine_limit 30.0
set strip_limit 8.0
set channel_density_limit 20.0

# Partitions by row
# A partition belongs to the upper row when its centre lies above the
# centre of the core.
set middle [expr {([$core yMin] + [$core yMax]) / 2.0}]
set upper {}
set lower {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sack_bank"} continue
    set box [$inst getBBox]
    set entry [list [$box xMin] [$box xMax] [$box yMin] [$box yMax] [$inst getName]]
    if {([$box yMin] + [$box yMax]) / 2.0 > $middle} {
        lappend upper $entry
    } else {
        lappend lower $entry
    }
}
if {[llength $upper] != 4 || [llength $lower] != 4} {
    judge partitions 0 "[llength $upper] partitions in the upper row and [llength $lower] in the lower, expected four each"
    finish channels
}
set upper [lsort -integer -index 0 $upper]
set lower [lsort -integer -index 0 $lower]

# Channels between neighbours in a row
# Each channel spans the height that both neighbours share.
set channels {}
foreach row [list $upper $lower] {
    for {set i 1} {$i < 4} {incr i} {
        lassign [lindex $row [expr {$i - 1}]] - left_x1 left_y0 left_y1 left_name
        lassign [lindex $row $i] right_x0 - right_y0 right_y1 right_name
        lappend channels [list $left_name $right_name $left_x1 [expr {max($left_y0, $right_y0)}] \
            $right_x0 [expr {min($left_y1, $right_y1)}]]
    }
}
set narrow {}
set wide {}
set widths {}
foreach channel $channels {
    lassign $channel left_name right_name x0 - x1 -
    set width [um [expr {$x1 - $x0}]]
    lappend widths $width
    if {$width > $channel_limit + 1e-6} {
        lappend wide [format "%s-%s %.3f" $left_name $right_name $width]
    }
    if {$width <= $channel_limit - $grid + 1e-6} {
        lappend narrow [format "%s-%s %.3f" $left_name $right_name $width]
    }
}
figure channel_widths "[join [lmap width $widths {format %.3f $width}] {, }] um"
judge channel_width_max [expr {[llength $wide] == 0}] \
    [string trim [format "widest %.3f um, at most %.1f um [join $wide {, }]" [tcl::mathfunc::max {*}$widths] $channel_limit]]
judge channel_width_min [expr {[llength $narrow] == 0}] \
    [string trim [format "narrowest %.3f um, more than %.3f um [join $narrow {, }]" [tcl::mathfunc::min {*}$widths] \
        [expr {$channel_limit - $grid}]]]

# Spine between the rows, column by column
set spines {}
foreach low $lower high $upper {
    lappend spines [um [expr {[lindex $high 2] - [lindex $low 3]}]]
}
figure spine "[join [lmap height $spines {format %.3f $height}] {, }] um between facing partitions"
judge spine_height [expr {[tcl::mathfunc::min {*}$spines] >= $spine_limit - 1e-6}] \
    [format "lowest %.3f um, at least %.1f um" [tcl::mathfunc::min {*}$spines] $spine_limit]

# Strips along the core edges
set north [um [expr {[$core yMax] - [tcl::mathfunc::max {*}[lmap entry $upper {lindex $entry 3}]]}]]
set south [um [expr {[tcl::mathfunc::min {*}[lmap entry $lower {lindex $entry 2}]] - [$core yMin]}]]
set west [um [expr {min([lindex $upper 0 0], [lindex $lower 0 0]) - [$core xMin]}]]
set east [um [expr {[$core xMax] - max([lindex $upper end 1], [lindex $lower end 1])}]]
figure side_strips [format "west %.3f um, east %.3f um" $west $east]
judge north_strip [expr {$north >= $strip_limit - 1e-6}] [format "%.3f um, at least %.1f um" $north $strip_limit]
judge south_strip [expr {$south >= $strip_limit - 1e-6}] [format "%.3f um, at least %.1f um" $south $strip_limit]

# Cell density in the channels
# Placed cells other than fill, clipped to each channel
set densities {}
foreach channel $channels {
    lassign $channel left_name right_name x0 y0 x1 y1
    set covered 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] eq "CORE_SPACER"} continue
        if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED}} continue
        set box [$inst getBBox]
        set dx [expr {min([$box xMax], $x1) - max([$box xMin], $x0)}]
        set dy [expr {min([$box yMax], $y1) - max([$box yMin], $y0)}]
        if {$dx > 0 && $dy > 0} {
            set covered [expr {$covered + double($dx) * $dy}]
        }
    }
    lappend densities [expr {100.0 * $covered / (double($x1 - $x0) * ($y1 - $y0))}]
}
figure channel_density "[join [lmap density $densities {format %.1f%% $density}] {, }]"
judge channel_density [expr {[tcl::mathfunc::max {*}$densities] <= $channel_density_limit}] \
    [format "fullest channel %.1f%%, at most %.0f%%" [tcl::mathfunc::max {*}$densities] $channel_density_limit]

finish channels
