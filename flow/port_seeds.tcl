# Registers held in place during global placement
# In the first trial of the eviction port's stage (run top_evict_trials) the
# placer pulled the port's two entries from the north strip down into the
# spine, toward the 1,536 staged entries that feed them, so the wire to
# evict_data took 451 ps and setup missed by 348 ps at SS at global route.
# Each group named in seed_groups is placed on a grid in its box and held
# there (FIRM) while the placer puts the logic between them, and the
# detailed placement stage legalizes it afterwards.
#
# Boxes: north, the north strip over the span of the pins named in
# seed_north_pins; staged (where seed_half_width is set), the spine at the
# foot of the centre channel, seed_half_width to each side of its middle.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Partition rows and the centre channel
set rows {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$box yMax]]
}
if {[dict size $rows] != 2} {
    error "port seeds: [dict size $rows] partition rows, expected 2"
}
lassign [lsort -integer [dict keys $rows]] lower_bottom upper_bottom
set upper [lsort -integer -index 0 [dict get $rows $upper_bottom]]
set lower_top [lindex [dict get $rows $lower_bottom] 0 2]
set upper_top [lindex $upper 0 2]
set middle [expr {[llength $upper] / 2}]
set channel_x [expr {([lindex $upper $middle-1 1] + [lindex $upper $middle 0]) / 2}]
set core [$block getCoreArea]

# Pin span of the north group
set pin_xs {}
foreach bterm [$block getBTerms] {
    foreach pattern $seed_north_pins {
        if {[string match $pattern [$bterm getName]]} {
            set pin_box [[lindex [$bterm getBPins] 0] getBBox]
            lappend pin_xs [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
            break
        }
    }
}
if {![llength $pin_xs]} {
    error "port seeds: no pin matches $seed_north_pins"
}
set pin_xs [lsort -integer $pin_xs]

set margin [expr {round(1.0 * $dbu)}]
if {[info exists seed_half_width]} {
    set half [expr {round($seed_half_width * $dbu)}]
    dict set boxes staged [list [expr {$channel_x - $half}] [expr {$lower_top + $margin}] \
        [expr {$channel_x + $half}] [expr {$upper_bottom - $margin}]]
}
dict set boxes north [list [lindex $pin_xs 0] [expr {$upper_top + $margin}] \
    [lindex $pin_xs end] [expr {[$core yMax] - $margin}]]

# Row and site grid
set first_row [lindex [$block getRows] 0]
set site_width [[$first_row getSite] getWidth]
set row_height [[$first_row getSite] getHeight]
lassign [$first_row getOrigin] row_x row_y
set row_orients {}
foreach row [$block getRows] {
    dict set row_orients [lindex [$row getOrigin] 1] [$row getOrient]
}
proc seed_snap {x y} {
    global site_width row_height row_x row_y
    set row [expr {($y - $row_y) / $row_height}]
    return [list [expr {$row_x + (($x - $row_x) / $site_width) * $site_width}] [expr {$row_y + $row * $row_height}]]
}

# Groups on a grid, in name order, columns first
set seeded {}
foreach {pattern box_name} $seed_groups {
    set members [lmap inst [$block getInsts] {
        if {![string match $pattern [$inst getName]]} continue
        set inst
    }]
    if {![llength $members]} {
        error "port seeds: no instance matches $pattern"
    }
    lassign [dict get $boxes $box_name] x0 y0 x1 y1
    set count [llength $members]
    set width [expr {$x1 - $x0}]
    set height [expr {$y1 - $y0}]
    set columns [expr {max(1, int(ceil(sqrt(double($count) * $width / $height))))}]
    set lines [expr {int(ceil(double($count) / $columns))}]
    set index 0
    foreach entry [lsort -dictionary -index 0 [lmap inst $members {list [$inst getName] $inst}]] {
        set inst [lindex $entry 1]
        set column [expr {$index % $columns}]
        set line [expr {$index / $columns}]
        set x [expr {$x0 + round(($column + 0.5) * $width / $columns)}]
        set y [expr {$y0 + round(($line + 0.5) * $height / $lines)}]

        # A register of a port word (seed_words) stands over the pin of its
        # bit, each word a row pair lower, so the port's select is local.
        if {[info exists seed_words] && [regexp [lindex $seed_words 0] [$inst getName] -> number]} {
            lassign $seed_words -> bus bits
            set bit [expr {$number % $bits}]
            set word [expr {$number / $bits}]
            set pin_box [[lindex [[$block findBTerm "$bus\[$bit\]"] getBPins] 0] getBBox]
            set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
            set y [expr {$y1 - (2 * $word + $bit % 2 + 1) * $row_height}]
        }
        lassign [seed_snap $x $y] x y
        $inst setOrient [dict get $row_orients $y]
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        lappend seeded $inst
        incr index
    }
    puts "port seeds: $count instances of $pattern in the $box_name box ([format %.1f [expr {double($x0) / $dbu}]] to [format %.1f [expr {double($x1) / $dbu}]] um, [format %.1f [expr {double($y0) / $dbu}]] to [format %.1f [expr {double($y1) / $dbu}]] um)"
}

# Registers of a word held in the spine under the pins of their bits
# (seed_spine_words: triples of a name pattern whose group is the bit
# number, the bus, and its width). Each stands in one of the spine's four
# top rows, by its bit, at the x of its pin. In two rows the 192 wait
# registers filled them over the pins' span, and the global-route stage's
# repair could not legalize a buffer there (DPL-0036). With the centre merge's select
# registers (commit 8add08c) the placer put 31 of the fill port's 192 wait
# registers in the north strip beside the port registers, the tree builder
# moved their gate to its registers' centre in the centre channel, and the
# gate's enable missed setup by 133.8 ps at global route (run
# top_select_trial); in run full_signoff_two they stood in the spine.
if {[info exists seed_spine_words]} {
    foreach {pattern bus bits} $seed_spine_words {
        set count 0
        foreach inst [$block getInsts] {
            if {![regexp $pattern [$inst getName] -> number]} continue
            set bit [expr {$number % $bits}]
            set bterm [$block findBTerm "$bus\[$bit\]"]
            if {$bterm eq "NULL"} {
                error "port seeds: no pin $bus\[$bit\] for [$inst getName]"
            }
            set pin_box [[lindex [$bterm getBPins] 0] getBBox]
            set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
            set y [expr {$upper_bottom - $margin - ($bit % 4 + 1) * $row_height}]
            lassign [seed_snap $x $y] x y
            $inst setOrient [dict get $row_orients $y]
            $inst setLocation $x $y
            $inst setPlacementStatus FIRM
            lappend seeded $inst
            incr count
        }
        if {!$count} {
            error "port seeds: no instance matches $pattern"
        }
        puts "port seeds: $count instances of $pattern in the spine under the pins of $bus"
    }
}

# Single registers held in the spine under their port's pin
# (seed_spine_cells: pairs of an instance and the pin whose x it takes). Each
# stands in the spine's fifth row from the top, below the rows of
# seed_spine_words. In run full_signoff_five the placer put fill_ready_reg in
# the north strip beside its pin, while the fill port's registers and the
# logic of its next value stand in the spine: fill_valid ran from its pin
# down to that logic and back up to the register, and missed setup by
# 76.6 ps at SS in sign-off. In the spine, fill_valid runs down once, as it
# does into u_fill.port_valid_reg (16.3 ps of setup slack in that run), and
# the register's own output path to fill_ready had 161.2 ps of slack.
if {[info exists seed_spine_cells]} {
    foreach {name pin} $seed_spine_cells {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            error "port seeds: no instance $name"
        }
        set bterm [$block findBTerm $pin]
        if {$bterm eq "NULL"} {
            error "port seeds: no pin $pin for $name"
        }
        set pin_box [[lindex [$bterm getBPins] 0] getBBox]
        set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
        set y [expr {$upper_bottom - $margin - 5 * $row_height}]
        lassign [seed_snap $x $y] x y
        $inst setOrient [dict get $row_orients $y]
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        lappend seeded $inst
        puts "port seeds: $name in the spine under $pin at [format %.1f [expr {double($x) / $dbu}]] [format %.1f [expr {double($y) / $dbu}]] um"
    }
}
