# Share of SLVT standard cells in one level

source scripts/measure/common.tcl

set level $::env(LEVEL)
set block [open_database $level]
set dbu [$block getDbUnitsPerMicron]
apply_damage
set limit [floorplan_setting slvt_limit]

# Cells by threshold
# The kit names the threshold in the last tag of the cell: L, R or SL.
set counts {LVT 0 RVT 0 SLVT 0}
set areas {LVT 0.0 RVT 0.0 SLVT 0.0}
set unknown {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [physical_only $master]} continue
    if {![regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> tag]} {
        lappend unknown [$master getName]
        continue
    }
    set vt [dict get {L LVT R RVT SL SLVT} $tag]
    dict incr counts $vt
    dict set areas $vt [expr {[dict get $areas $vt] + [$master getWidth] * double([$master getHeight])}]
}
if {[llength $unknown]} {
    judge cell_names 0 "[llength $unknown] cells of no known threshold: [lrange [lsort -unique $unknown] 0 4]"
}

set total [tcl::mathop::+ {*}[dict values $counts]]
set total_area [tcl::mathop::+ {*}[dict values $areas]]
if {$total == 0} {
    judge slvt_share 0 "no standard cells in the database"
    finish "slvt_share $level"
}
foreach vt {LVT RVT SLVT} {
    figure $vt [format "%d cells (%.1f%%), %.1f um2 (%.1f%% of the cell area)" \
        [dict get $counts $vt] [expr {100.0 * [dict get $counts $vt] / $total}] \
        [expr {[dict get $areas $vt] / $dbu / $dbu}] [expr {100.0 * [dict get $areas $vt] / $total_area}]]
}
set share [expr {100.0 * [dict get $counts SLVT] / $total}]
judge slvt_share [expr {$share <= $limit}] \
    [format "%.2f%% of %d standard cells are SLVT, at most %.0f%%" $share $total $limit]
finish "slvt_share $level"
