# Utilization of one level, at the start and at the measured stage

source scripts/measure/common.tcl

set level $::env(LEVEL)
set block [open_database $level]

# The starting figure comes from the floorplan database, before taps,
# repair buffers and resizing. It is read into a second database.
set floorplan_path [setting FLOORPLAN_DATABASE build/$level/2_floorplan.odb]
set floorplan_database [odb::dbDatabase_create]
odb::read_db $floorplan_database [input_file $floorplan_path]
set floorplan_block [[$floorplan_database getChip] getBlock]
puts "floorplan database $floorplan_path"
apply_damage

# Areas in um2 by kind: macros, taps, cells from the netlist and cells that
# the flow inserted
proc areas {block} {
    set dbu [$block getDbUnitsPerMicron]
    set sums {macros 0.0 taps 0.0 netlist 0.0 inserted 0.0 fill 0.0}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
        if {[$master isBlock]} {
            set kind macros
        } elseif {[$master getType] eq "CORE_WELLTAP"} {
            set kind taps
        } elseif {[physical_only $master]} {
            set kind fill
        } elseif {[$inst getSourceType] eq "TIMING"} {
            set kind inserted
        } else {
            set kind netlist
        }
        dict set sums $kind [expr {[dict get $sums $kind] + $area}]
    }
    set core [$block getCoreArea]
    dict set sums core [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]
    return $sums
}

# Utilization at the measured stage
# Cells, taps and macros over the core, without fill and decap
set now [areas $block]
set used [expr {[dict get $now macros] + [dict get $now taps] + [dict get $now netlist] + [dict get $now inserted]}]
figure areas [format "core %.1f um2, macros %.1f, netlist cells %.1f, inserted cells %.1f, taps %.1f, fill and decap %.1f" \
    [dict get $now core] [dict get $now macros] [dict get $now netlist] [dict get $now inserted] \
    [dict get $now taps] [dict get $now fill]]
figure utilization [format "%.2f%% of the core" [expr {100.0 * $used / [dict get $now core]}]]

# Starting utilization
# Synthesized cells and macros over the core, as the outline was sized
set start [areas $floorplan_block]
set start_used [expr {[dict get $start macros] + [dict get $start netlist] + [dict get $start inserted]}]
set start_share [expr {100.0 * $start_used / [dict get $start core]}]
if {abs([dict get $start core] - [dict get $now core]) > 0.01} {
    judge same_core 0 [format "floorplan core %.1f um2, measured core %.1f um2" [dict get $start core] [dict get $now core]]
}
set targets [floorplan_setting targets]
if {![dict exists $targets $level utilization]} {
    figure start_utilization [format "%.2f%% (%.1f um2 of cells and macros), no limit for this level" \
        $start_share $start_used]
    if {$failures == 0} {
        puts "utilization $level: figures only, the specification sets no utilization for this level"
        exit 0
    }
    finish "utilization $level"
}
set goal [dict get $targets $level utilization]
set tolerance [dict get $targets $level utilization_tolerance]
judge start_utilization [expr {abs($start_share - $goal) <= $tolerance}] \
    [format "%.2f%% (%.1f um2 of cells and macros) against %.1f%% +/- %.1f" $start_share $start_used $goal $tolerance]
finish "utilization $level"
