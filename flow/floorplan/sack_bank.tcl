# Outline
# The core is as tall as the SRAM column and a band of rows below it, and as
# wide as 54% utilization of the cells and SRAMs needs.
set row_height 0.27
set site_width 0.054
set window_master [[ord::get_db] findMaster fakeram_256x128]
set meta_master [[ord::get_db] findMaster fakeram_256x64]
set window_width [expr {[$window_master getWidth] / double($dbu)}]
set window_height [expr {[$window_master getHeight] / double($dbu)}]
set meta_height [expr {[$meta_master getHeight] / double($dbu)}]
set column_height [expr {$window_height + $sram_gap + $meta_height}]

set sram_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set sram_area [expr {$sram_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    }
}
set core_height [expr {ceil(($column_height + $bottom_band) / $row_height) * $row_height}]
set core_width [expr {ceil(($sram_area + $cell_area) / $utilization / $core_height / $site_width) * $site_width}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin \
        [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform/openRoad/make_tracks.tcl
puts [format "outline: die %.3f x %.3f um, core %.3f x %.3f um" \
    $die_width $die_height $core_width $core_height]

# SRAM columns
# Each pair stands in a column against a side edge, its window SRAM at the
# top and its meta SRAM below, with the pins facing the logic in the middle.
# The pin edge of the kit's SRAMs is the left one, so the left column is
# mirrored.
set windows {}
set metas {}
foreach inst [$block getInsts] {
    switch [[$inst getMaster] getName] {
        fakeram_256x128 { lappend windows [$inst getName] }
        fakeram_256x64 { lappend metas [$inst getName] }
    }
}
set windows [lsort -dictionary $windows]
if {[llength $windows] != 2 || [llength $metas] != 2} {
    error "expected two window and two meta SRAMs, found [llength $windows] and [llength $metas]"
}

set core_left $core_margin
set core_right [expr {$core_margin + $core_width}]
set core_top [expr {$core_margin + $core_height}]
# The SRAMs' M4 pins sit on the M4 tracks only when their origin is on the
# track pitch, so the column is pushed down onto that pitch, inside the core.
lassign [[$block findTrackGrid [[ord::get_db_tech] findLayer M4]] getGridPatternY 0] origin count step
set track_pitch [expr {$step / double($dbu)}]
set window_y [expr {floor(($core_top - $window_height) / $track_pitch + 1e-6) * $track_pitch}]
set meta_y [expr {floor(($window_y - $sram_gap - $meta_height) / $track_pitch + 1e-6) * $track_pitch}]
foreach window $windows side {left right} {
    set scope [regsub {\.[^.]+\.[^.]+$} $window {}]
    set meta ""
    foreach candidate $metas {
        if {[regsub {\.[^.]+\.[^.]+$} $candidate {}] eq $scope} {
            set meta $candidate
        }
    }
    if {$meta eq ""} {
        error "no meta SRAM in the scope of $window"
    }
    if {$side eq "left"} {
        set x $core_left
        set orientation MY
    } else {
        set x [expr {$core_right - $window_width}]
        set orientation R0
    }
    place_macro -macro_name $window -location [list $x $window_y] -orientation $orientation
    place_macro -macro_name $meta -location [list $x $meta_y] -orientation $orientation
}
set macro_halo $sram_halo

# Keep-outs
# Hard blockages over each SRAM and its halo steer the global placer away
# from the halo, which the row cuts alone leave to the legalizer.
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set left [expr {max([$box xMin] / double($dbu) - $sram_halo, $core_left)}]
    set bottom [expr {max([$box yMin] / double($dbu) - $sram_halo, $core_margin)}]
    set right [expr {min([$box xMax] / double($dbu) + $sram_halo, $core_right)}]
    set top [expr {min([$box yMax] / double($dbu) + $sram_halo, $core_top)}]
    create_blockage -region [list $left $bottom $right $top]
}
