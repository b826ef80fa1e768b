source flow/lib/open.tcl
source flow/lib/checks.tcl
source flow/settings/$level/cts.tcl

# Slow and fast corners
# Setup is repaired at SS and hold at FF. The SRAMs have only a typical
# view, which serves both corners under the SDC's derate.
define_corners slow fast
suppress_message STA 1212
foreach corner {slow fast} kit_corner {SS FF} {
    set blocks [string map [list _SS.lib _$kit_corner.lib] $block_libs]
    foreach file [concat [kit_libs $kit_corner $place_vts] $sram_libs $blocks] {
        read_liberty -corner $corner $file
    }
}
read_db $out/4_place.odb
read_constraints constraints/$level/func.sdc
source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use [get_lib_cells $dont_use]
set block [ord::get_db_block]

# SRAM clock pins off the net
# The tree builder would give the SRAMs a macro tree of their own, clocked
# well before the registers. They join the register tree after it is built.
set sram_clock_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $sram_masters} {
        set pin [$inst findITerm clk]
        if {[$pin getNet] eq "NULL" || [[$pin getNet] getName] ne "clk"} {
            error "[$inst getName]/clk is not on the clk net"
        }
        $pin disconnect
        lappend sram_clock_pins $pin
    }
}

# Clock tree
# A level may add options of its own (cts_options).
if {![info exists cts_options]} {
    set cts_options {}
}
clock_tree_synthesis -root_buf $cts_buffer -buf_list $cts_buffer \
    -sink_clustering_enable -sink_clustering_size $cluster_size \
    -sink_clustering_max_diameter $cluster_diameter -repair_clock_nets {*}$cts_options

# SRAM clock pins back on the tree
if {[llength $sram_clock_pins]} {
    # Leaf nets of the free-running tree
    # Walk from clk through the tree's buffers only, so that no net behind a
    # clock gate is picked up.
    set leaves {}
    set pending [list [$block findNet clk]]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        set feeds_register 0
        foreach pin [$net getITerms] {
            if {[[$pin getMTerm] getIoType] ne "INPUT"} continue
            set inst [$pin getInst]
            set master [[$inst getMaster] getName]
            if {[string match BUF* $master]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend pending [$output getNet]
                    }
                }
            } elseif {[[$pin getMTerm] getName] eq "CLK" && ![string match ICG* $master]} {
                set feeds_register 1
            }
        }
        if {$feeds_register} {
            lappend leaves $net
        }
    }
    if {![llength $leaves]} {
        error "no leaf net of the clk tree drives a register"
    }

    # SRAM clock buffers
    # Each SRAM gets a buffer of its own beside its clock pin, fed from the net
    # that feeds the nearest leaf buffer, so it is clocked like a leaf.
    set buffer_master [[ord::get_db] findMaster $cts_buffer]
    set index 0
    foreach pin $sram_clock_pins {
        set box [$pin getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set best ""
        foreach net $leaves {
            foreach driver [$net getITerms] {
                if {![$driver isOutputSignal]} continue
                lassign [[$driver getInst] getLocation] driver_x driver_y
                set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
                if {$best eq "" || $distance < $best_distance} {
                    set best [$driver getInst]
                    set best_distance $distance
                }
            }
        }
        set parent [[$best findITerm A] getNet]
        set buffer [odb::dbInst_create $block $buffer_master clkbuf_sram_$index]
        set net [odb::dbNet_create $block clknet_sram_$index]
        $net setSigType CLOCK
        [$buffer findITerm A] connect $parent
        [$buffer findITerm Y] connect $net
        $pin connect $net
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        puts "[[$pin getInst] getName]/clk on clkbuf_sram_$index, fed from [$parent getName]"
        incr index
    }
}

# Stray clock pins (levels that set clock_stray_distance)
if {[info exists clock_stray_distance]} {
    source flow/clock_strays.tcl
}

# Legalize the tree
detailed_placement
estimate_parasitics -placement

# Port budgets against the built tree
set ::clock_tree_built 1
read_constraints constraints/$level/func.sdc
if {[info exists clock_balance_quantile]} {
    source flow/balance_clock.tcl
    detailed_placement
    estimate_parasitics -placement
    # The port budgets' reference pins are picked again on the balanced tree.
    read_constraints constraints/$level/func.sdc
}
report_clock_skew
report_clock_latency -include_internal_latency > $out/reports/cts_latency.rpt
write_db $out/5_1_tree.odb

# Setup and hold repair
source flow/lib/clock_cells.tcl
hold_clock_tree $block 1
repair_timing -setup -setup_margin $setup_margin -max_passes $cts_repair_passes
repair_timing -hold -hold_margin $hold_margin -max_passes $cts_repair_passes \
    -max_buffer_percent $hold_buffer_percent
# Endpoints that the repair leaves short of its margin (see hold_finish.tcl)
source flow/lib/hold_finish.tcl
hold_finish $hold_margin $cts_hold_finish_rounds $hold_finish_buffer
hold_clock_tree $block 0
detailed_placement
check_placement -verbose

# Reports
estimate_parasitics -placement
check_constrained
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_checks -path_delay max -corner slow -group_path_count 5 -format end > $out/reports/cts_setup_end.rpt
report_checks -path_delay max -corner slow -fields {slew capacitance fanout} -digits 1 > $out/reports/cts_setup_path.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -format end > $out/reports/cts_hold_end.rpt
report_checks -path_delay min -corner fast -fields {slew capacitance fanout} -digits 1 > $out/reports/cts_hold_path.rpt
report_design_area
report_cell_usage -file $out/reports/cts_cells.rpt

write_db $out/5_cts.odb
