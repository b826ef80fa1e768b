yosys -import

set level $::env(LEVEL)
source flow/settings/common.tcl
source flow/settings/$level/synth.tcl
set out build/$level
file mkdir $out/reports

# Libraries
# The clock gate is the RVT cell, so that library is read too.
set cell_lib [merged_lib SS $synth_vt]
set gate_lib [merged_lib SS RVT]
foreach file [list $cell_lib $gate_lib {*}$sram_libs] {
    read_liberty -lib $file
}
set dont_use_args {}
foreach pattern $dont_use {
    lappend dont_use_args -dont_use $pattern
}

# RTL
set slang_args [list --top $top --ignore-assertions]
foreach module $synth_blackboxes {
    lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $top

# Registers kept apart (levels that set keep_registers: pairs of a wire
# pattern and the number of flops it names)
# Synthesis merges equal registers. Copies made on purpose, such as the
# eviction port's select registers, are marked keep on the flop, which
# opt_merge then leaves alone. Each pattern must name exactly its number of
# flops here and again after mapping.
if {![info exists keep_registers]} {
    set keep_registers {}
}
foreach {pattern count} $keep_registers {
    select -assert-count $count w:$pattern {%ci1:+[Q]} c:* %i
    setattr -set keep 1 w:$pattern {%ci1:+[Q]} c:* %i
}

# Generic synthesis, flat
# Carry chains are mapped as Kogge-Stone trees, which ABC keeps shallower
# than the default lookahead.
synth -top $top -flatten -noabc -extra-map +/choices/kogge-stone.v -run :check
opt -purge

# Register names
# Flops take the name of the register they hold, so that equivalence
# checking and scan stitching can find them by their RTL names.
splitnets
yosys rename -wire -suffix _reg {t:$_*DFF*}

# Clock gates
techmap -map flow/lib/clock_gate.v t:sack_clock_gate

# Flops
dfflibmap -liberty $cell_lib {*}$dont_use_args
opt

# Logic
setundef -zero
set constraints $out/abc.constr
set channel [open $constraints w]
puts $channel "set_driving_cell $abc_driver"
puts $channel "set_load $abc_load"
close $channel
abc -D $synth_period -script flow/lib/abc_speed.script -constr $constraints \
    -liberty $cell_lib {*}$dont_use_args
opt_clean -purge

# Scan flops
# Every plain flop becomes its scan twin of the same drive. The kit's scan
# flops have only QN, as the plain ones that dfflibmap picked, so the logic
# around them is unchanged. Chains are stitched after placement.
set scan_count 0
foreach drive {1 2 3} {
    set plain DFFHQNx${drive}_ASAP7_75t_[dict get $vt_tags $synth_vt]
    set scan SDFHx${drive}_ASAP7_75t_[dict get $vt_tags $synth_vt]
    set cells [tee -q -s result.string select -list t:$plain]
    chtype -set $scan t:$plain
    foreach cell [split [string trim $cells] "\n"] {
        if {$cell eq ""} continue
        set name [string range $cell [expr {[string first / $cell] + 1}] end]
        connect -port $name SE $scan_enable_port
        incr scan_count
    }
}
yosys log "scan flops: $scan_count"

# Partition instances
# The front end copies every parameter of a black box onto its instances,
# and the timer's netlist reader takes no parameters on a cell.
foreach module $synth_blackboxes {
    set dump [tee -q -s result.string dump t:$module]
    foreach {line name} [regexp -all -inline -line {^\s*parameter (\S+)} $dump] {
        setparam -unset [string trimleft $name \\] t:$module
    }
}

# Ties and buffers
splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_[dict get $vt_tags $synth_vt] H \
    -locell TIELOx1_ASAP7_75t_[dict get $vt_tags $synth_vt] L
insbuf -buf BUFx2_ASAP7_75t_[dict get $vt_tags $synth_vt] A Y

# The kept registers, mapped and named after their wires
foreach {pattern count} $keep_registers {
    select -assert-count $count c:${pattern}_reg
}

# Reports
tee -o $out/reports/synth_check.txt check -mapped
tee -o $out/reports/synth_stat.txt stat -liberty $cell_lib -liberty $gate_lib {*}[concat {*}[lmap file $sram_libs {list -liberty $file}]]
check -assert -mapped

write_verilog -noattr -noexpr -nohex -nodec $out/synth.v
