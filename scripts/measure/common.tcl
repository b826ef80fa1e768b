# Shared procedures of the measurement scripts (openroad and sta)

set checks 0
set failures 0

# Verdict lines
proc judge {name passed detail} {
    global checks failures
    incr checks
    if {$passed} {
        puts "PASS $name: $detail"
    } else {
        puts "FAIL $name: $detail"
        incr failures
    }
}

proc figure {name detail} {
    puts "INFO $name: $detail"
}

proc finish {title} {
    global checks failures
    puts "$title: $checks checks, $failures failed"
    if {$checks == 0 || $failures} {
        exit 1
    }
}

# Inputs
proc input_file {path} {
    if {![file readable $path] || [file size $path] == 0} {
        puts "FAIL input: $path is missing or empty"
        exit 1
    }
    return $path
}

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

# Limits of the floorplan check
# Targets that the floorplan check already holds are read out of that script
# in a safe interpreter, so that each limit is written in one place only.
proc floorplan_setting {name} {
    set path scripts/check_floorplan.tcl
    set channel [open [input_file $path]]
    set text [read $channel]
    close $channel
    set command ""
    foreach line [split $text \n] {
        if {$command eq "" && ![string match "set $name *" $line]} continue
        append command $line \n
        if {[info complete $command]} break
    }
    if {$command eq "" || ![info complete $command]} {
        error "$path sets no $name"
    }
    set interpreter [interp create -safe]
    set value [interp eval $interpreter $command]
    interp delete $interpreter
    return $value
}

# Cells without logic
proc physical_only {master} {
    return [expr {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST
        ENDCAP_TOPLEFT ENDCAP_TOPRIGHT ENDCAP_BOTTOMLEFT ENDCAP_BOTTOMRIGHT}}]
}

proc open_database {level} {
    set stage [setting MEASURE_STAGE 7_final]
    set path [setting DATABASE build/$level/$stage.odb]
    read_db [input_file $path]
    puts "database $path"
    return [ord::get_db_block]
}

# Damage for the failure tests
proc apply_damage {} {
    if {[info exists ::env(DAMAGE)]} {
        puts "damaged by [input_file $::env(DAMAGE)]"
        uplevel #0 [list source $::env(DAMAGE)]
    }
}
