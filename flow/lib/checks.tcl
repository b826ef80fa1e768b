# Stage checks that stop the flow

# Unclocked registers, unconstrained endpoints, missing port delays, loops
proc check_constrained {} {
    tee -variable log -quiet {check_setup -verbose}
    set findings [string trim $log]
    if {$findings ne ""} {
        puts $findings
        error "check_setup: the constraints leave parts of the design untimed"
    }
}

# Every macro is placed inside the core, overlaps no other, and has each
# signal pin centred on a track of its layer.
proc check_macros {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macros $inst
        }
    }
    set faults {}
    foreach inst $macros {
        set name [$inst getName]
        set box [$inst getBBox]
        if {[$inst getPlacementStatus] ni {PLACED LOCKED FIRM COVER}} {
            lappend faults "$name is not placed"
            continue
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
                || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend faults "$name lies outside the core"
        }
        foreach other $macros {
            if {$other eq $inst || [$other getName] < $name} continue
            set second [$other getBBox]
            if {[$box xMin] < [$second xMax] && [$second xMin] < [$box xMax]
                    && [$box yMin] < [$second yMax] && [$second yMin] < [$box yMax]} {
                lappend faults "$name overlaps [$other getName]"
            }
        }
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
            foreach mpin [[$iterm getMTerm] getMPins] {
                foreach shape [$mpin getGeometry] {
                    set layer [$shape getTechLayer]
                    if {$layer eq "NULL" || [$layer getRoutingLevel] == 0} continue
                    set grid [$block findTrackGrid $layer]
                    if {$grid eq "NULL"} continue
                    set pin_box [$iterm getBBox]
                    if {[$layer getDirection] eq "HORIZONTAL"} {
                        set centre [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
                        set tracks [$grid getGridY]
                    } else {
                        set centre [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
                        set tracks [$grid getGridX]
                    }
                    if {[lsearch -sorted -integer $tracks $centre] < 0} {
                        lappend faults "$name/[[$iterm getMTerm] getName] is off the [$layer getName] tracks"
                    }
                    break
                }
                break
            }
        }
    }
    if {[llength $faults]} {
        puts [join [lrange $faults 0 19] "\n"]
        error "[llength $faults] macro placement faults"
    }
    puts "macros: [llength $macros] placed legally"
}
