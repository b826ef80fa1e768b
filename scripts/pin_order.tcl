# Pin order of a routed level, one row per pin from its database

read_db $::env(DATABASE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

set rows {}
foreach bterm [$block getBTerms] {
    set pins [$bterm getBPins]
    if {![llength $pins]} {
        error "[$bterm getName] has no pin shape"
    }
    set box [lindex [[lindex $pins 0] getBoxes] 0]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set edges [list \
        bottom [expr {$y - [$die yMin]}] top [expr {[$die yMax] - $y}] \
        left [expr {$x - [$die xMin]}] right [expr {[$die xMax] - $x}]]
    set edge bottom
    set distance [dict get $edges bottom]
    dict for {name value} $edges {
        if {$value < $distance} {
            set edge $name
            set distance $value
        }
    }
    set position [expr {$edge in {bottom top} ? $x : $y}]
    lappend rows [list $edge $position [$bterm getName] [string tolower [$bterm getIoType]] \
        [[$box getTechLayer] getName] [format %.3f [expr {double($x) / $dbu}]] [format %.3f [expr {double($y) / $dbu}]]]
}

set channel [open $::env(OUTPUT) w]
puts $channel "pin,direction,layer,x_um,y_um,edge"
foreach row [lsort -command {apply {{a b} {
    set order [string compare [lindex $a 0] [lindex $b 0]]
    if {$order} { return $order }
    return [expr {[lindex $a 1] - [lindex $b 1]}]
}}} $rows] {
    lassign $row edge position name direction layer x y
    puts $channel "$name,$direction,$layer,$x,$y,$edge"
}
close $channel
puts "pin order: [llength $rows] pins written to $::env(OUTPUT)"
