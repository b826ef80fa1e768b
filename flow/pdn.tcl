source flow/lib/open.tcl

read_db $out/2_floorplan.odb

# Grid
source flow/pdn/$level.tcl
pdngen

# Supply checks
# Every supply pin must be on its net and every net must reach its pins.
set block [ord::get_db_block]
set loose {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
        if {[$iterm getNet] eq "NULL"} {
            lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
if {[llength $loose]} {
    error "[llength $loose] supply pins unconnected, first [lrange $loose 0 9]"
}
foreach net {VDD VSS} {
    check_power_grid -net $net -error_file $out/reports/grid_$net.rpt
}

write_db $out/3_pdn.odb
