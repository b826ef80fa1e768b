# Flat sta session of the top with every partition copy

source flow/settings/common.tcl
source scripts/measure/common.tcl

set top sack_cache
set partition sack_bank
set corner [setting CORNER slow]
set kit_corner [dict get {slow SS fast FF} $corner]
set signoff_out [setting SIGNOFF_OUT build/signoff]
set top_netlist [setting TOP_NETLIST $signoff_out/$top/layout/final.v]
set partition_netlist [setting PARTITION_NETLIST $signoff_out/$partition/layout/final.v]
set top_spef [setting TOP_SPEF $signoff_out/$top/parasitics/$kit_corner.spef]
set partition_spef [setting PARTITION_SPEF $signoff_out/$partition/parasitics/$kit_corner.spef]

# A development run times netlists written from earlier databases, with
# the placer's estimated wires or none at all. Its figures only show that
# the scripts work.
set parasitics [setting PARASITICS extracted]
if {$parasitics ni {extracted estimated none}} {
    error "PARASITICS is extracted, estimated or none, not $parasitics"
}
set development [expr {$parasitics ne "extracted"}]
if {$development} {
    puts "DEVELOPMENT RUN: $parasitics parasitics, figures are not sign-off figures"
}

# Run a command and return what it printed, failing on any warning or error
# that the caller does not accept.
proc quiet {label command {accepted {}}} {
    sta::redirect_string_begin
    set code [catch {uplevel 1 $command} message]
    set log [sta::redirect_string_end]
    set faults {}
    foreach line [split $log \n] {
        if {![regexp {^(Warning|Error)} $line]} continue
        set known 0
        foreach pattern $accepted {
            if {[regexp $pattern $line]} {
                set known 1
            }
        }
        if {!$known} {
            lappend faults $line
        }
    }
    if {$code} {
        lappend faults $message
    }
    if {[llength $faults]} {
        judge $label 0 "[llength $faults] warnings or errors: [join [lrange $faults 0 4] { | }]"
        finish "flat session"
    }
    return $log
}

# Libraries of the corner
# The SRAMs have a typical view only and are derated as in the partition.
set start [clock seconds]
suppress_msg 1212
foreach file [concat [kit_libs $kit_corner $place_vts] $sram_libs] {
    quiet liberty [list read_liberty [input_file $file]]
}

# Netlists
# Physical-only cells have no timing view and link as black boxes.
quiet netlist [list read_verilog [input_file $partition_netlist]]
quiet netlist [list read_verilog [input_file $top_netlist]]
quiet link [list link_design $top] {{module (TAPCELL|FILLER|DECAP)\S* not found}}
set partitions {}
foreach cell [get_cells *] {
    if {[get_property $cell ref_name] eq $partition} {
        lappend partitions [get_full_name $cell]
    }
}
if {[llength $partitions] != 8} {
    judge partitions 0 "[llength $partitions] copies of $partition in $top_netlist, expected 8"
    finish "flat session"
}
puts "linked $top with [llength $partitions] copies of $partition in [expr {[clock seconds] - $start}] s"

# Parasitics
# Each copy of the partition takes the partition's own SPEF under its
# instance name.
proc read_parasitics {} {
    global parasitics top_spef partition_spef partitions
    if {$parasitics eq "none"} return
    quiet parasitics [list read_spef [input_file $top_spef]]
    foreach instance $partitions {
        quiet parasitics [list read_spef -path $instance [input_file $partition_spef]]
    }
}
read_parasitics
puts "parasitics read after [expr {[clock seconds] - $start}] s"

# Constraints of the mode
# The top's SDC counts its port budgets from the mean clock arrival at the
# top's own registers. Flat, the partitions' registers would join that mean
# and move it later by the depth of their trees, so all_registers leaves
# them out while the SDC is read.
proc read_mode {mode} {
    global partitions top development
    set ::clock_tree_built [expr {!$development}]
    rename ::sta::all_registers ::sta::all_registers_flat
    proc ::sta::all_registers {args} {
        set kept {}
        foreach object [::sta::all_registers_flat {*}$args] {
            if {[lindex [split [get_full_name $object] /] 0] ni $::partitions} {
                lappend kept $object
            }
        }
        return $kept
    }
    quiet constraints [list read_sdc [input_file constraints/$top/$mode.sdc]]
    rename ::sta::all_registers {}
    rename ::sta::all_registers_flat ::sta::all_registers
    set_propagated_clock [all_clocks]

    # SRAM derates, taken from the partition's SDC of the same mode
    set derates 0
    set channel [open [input_file constraints/sack_bank/$mode.sdc]]
    foreach line [split [read $channel] \n] {
        if {[regexp {^set_timing_derate .*fakeram} $line]} {
            quiet constraints $line
            incr derates
        }
    }
    close $channel
    if {$derates == 0} {
        judge sram_derate 0 "constraints/sack_bank/$mode.sdc sets no SRAM derate"
        finish "flat session"
    }
}

# Pins at the other end of a pin's timing edges of one role (wire,
# combinational, setup, "Reg Clk to Q")
proc edges {pin direction role} {
    set found {}
    set vertex [lindex [$pin vertices] 0]
    set iterator [expr {$direction eq "out" ? [$vertex out_edge_iterator] : [$vertex in_edge_iterator]}]
    while {[$iterator has_next]} {
        set edge [$iterator next]
        if {[$edge role] eq $role} {
            lappend found [expr {$direction eq "out" ? [$edge to_pin] : [$edge from_pin]}]
        }
    }
    $iterator finish
    return $found
}

# Parasitics once more after the constraints
# A load set on a port after the SPEF is timed wrongly until the SPEF is
# read again. Reading the top's file alone would cut its nets off from the
# partitions' halves, so every file is read again.
proc annotate_after_constraints {} {
    global parasitics
    if {$parasitics eq "none"} return
    read_parasitics
    set log [quiet annotation {report_parasitic_annotation -report_unannotated}]
    if {![regexp {Found (\d+) unannotated drivers\.\n(.*)Found (\d+) partially unannotated drivers\.\n(.*)$} \
            $log -> unannotated missing partial partly]} {
        judge annotation 0 "report_parasitic_annotation printed no counts: [string range $log 0 200]"
        finish "flat session"
    }

    # Drivers without a load need no parasitics, such as unused SRAM outputs
    set dangling 0
    foreach name [split [string trim $missing] \n] {
        set pin [sta::find_pin [string trim $name]]
        if {$pin ni {"" NULL} && ![llength [edges $pin out wire]]} {
            incr dangling
        }
    }
    judge annotation [expr {$unannotated == $dangling && $partial == 0}] \
        "[expr {$unannotated - $dangling}] unannotated and $partial partially annotated drivers with loads, $dangling unannotated drivers without a load"
}
