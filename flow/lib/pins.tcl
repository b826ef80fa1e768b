# Ports in groups along the die edges

# Port names matching a group's patterns, in the order of the patterns and
# then by bus index
proc group_ports {patterns} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
        lappend names [$bterm getName]
    }
    set ordered {}
    foreach pattern $patterns {
        set matched {}
        foreach name $names {
            if {[string match $pattern $name]} {
                regexp {^(.*?)(?:\[(\d+)\])?$} $name -> base index
                lappend matched [list $base [expr {$index eq "" ? -1 : $index}] $name]
            }
        }
        foreach entry [lsort -index 0 [lsort -index 1 -integer $matched]] {
            lappend ordered [lindex $entry 2]
        }
    }
    return $ordered
}

# The track of a layer nearest to a position along an edge, in um
proc nearest_track {layer edge position} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
    set tracks [expr {$edge in {bottom top} ? [$grid getGridX] : [$grid getGridY]}]
    set target [expr {round($position * $dbu)}]
    set best [lindex $tracks 0]
    foreach track $tracks {
        if {abs($track - $target) < abs($best - $target)} {
            set best $track
        }
    }
    return [expr {$best / double($dbu)}]
}

# Places every signal port once: each edge takes its groups in order, spread
# evenly over its span (fractions of the edge), with neighbouring pins on
# alternate layers.
proc place_edge_pins {edges} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set width [expr {[$die dx] / double($dbu)}]
    set height [expr {[$die dy] / double($dbu)}]
    set placed {}
    dict for {edge setting} $edges {
        set layers [dict get $setting layers]
        lassign [dict get $setting span] start end
        set ports {}
        foreach group [dict get $setting groups] {
            lappend ports {*}[group_ports $group]
        }
        set length [expr {$edge in {bottom top} ? $width : $height}]
        set first [expr {$start * $length}]
        set pitch [expr {($end - $start) * $length / max(1, [llength $ports])}]
        set index 0
        foreach port $ports {
            if {[dict exists $placed $port]} {
                error "port $port is in two pin groups"
            }
            dict set placed $port $edge
            set layer [lindex $layers [expr {$index % [llength $layers]}]]
            set layer_width [expr {[[[ord::get_db_tech] findLayer $layer] getWidth] / double($dbu)}]
            set along [nearest_track $layer $edge [expr {$first + ($index + 0.5) * $pitch}]]
            switch $edge {
                bottom { set location [list $along 0.15]; set size [list $layer_width 0.3] }
                top { set location [list $along [expr {$height - 0.15}]]; set size [list $layer_width 0.3] }
                left { set location [list 0.15 $along]; set size [list 0.3 $layer_width] }
                right { set location [list [expr {$width - 0.15}] $along]; set size [list 0.3 $layer_width] }
            }
            place_pin -pin_name $port -layer $layer -location $location -pin_size $size \
                -force_to_die_boundary -placed_status
            incr index
        }
    }
    foreach bterm [$block getBTerms] {
        if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
        if {![dict exists $placed [$bterm getName]]} {
            error "port [$bterm getName] is in no pin group"
        }
    }
}
