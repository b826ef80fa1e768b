# Session setup for the OpenROAD stages

set level $::env(LEVEL)
source flow/settings/common.tcl
foreach stage {synth floorplan pdn place} {
    source flow/settings/$level/$stage.tcl
}
set out build/$level

# The functional SDC leaves scan_en free in the flow (see its comment), so
# that the enable net is buffered and shift paths are repaired for hold.
set ::flow_scan_enable_free 1
file mkdir $out/reports
set_thread_count $threads

# Kit views
proc read_abstracts {} {
    global place_vts sram_lefs block_lefs
    foreach file [kit_lefs $place_vts] {
        read_lef $file
    }
    foreach file [concat $sram_lefs $block_lefs] {
        read_lef $file
    }
}

# Timing views at the slow corner
# The standard cells go first, so that the session keeps their ps and fF.
# The kit's combinational files carry timing groups on output pins, which
# the timer ignores after a warning (STA-1212) on each.
proc read_timing_views {} {
    global place_vts sram_libs block_libs
    suppress_message STA 1212
    foreach file [kit_libs SS $place_vts] {
        read_liberty $file
    }
    foreach file [concat $sram_libs $block_libs] {
        read_liberty $file
    }
}

# An SDC that names nothing, or anything else that the timer warns about
# while reading it, stops the stage.
proc read_constraints {path} {
    tee -variable log [list read_sdc $path]
    set warnings [regexp -all -inline -line {^\[WARNING STA-\d+\].*$} $log]
    if {[llength $warnings]} {
        error "$path: [llength $warnings] warnings while reading constraints:\n[join $warnings \n]"
    }
}

# Database, slow-corner views, constraints and the kit's wire estimates
proc open_stage {database} {
    global level platform
    read_timing_views
    read_db $database
    read_constraints constraints/$level/func.sdc
    source $platform/setRC.tcl
}
