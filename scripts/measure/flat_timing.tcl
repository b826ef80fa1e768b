# Setup and hold across both levels in one flat session

source scripts/measure/flat.tcl

set mode [setting MODE func]
read_mode $mode
annotate_after_constraints
apply_damage
set out [setting MEASURE_OUT build/measure]/flat
file mkdir $out
set name ${mode}_$corner

# Unconstrained endpoints, unclocked registers and loops
# In shift mode the scan enable cuts every functional data pin off, so
# check_setup is judged in functional mode only.
set log [string trim [quiet constrained {check_setup -verbose} {.*}]]
set findings [expr {$log eq "" ? "check_setup is clean" : [join [lrange [split $log \n] 0 4] { | }]}]
if {$mode eq "func"} {
    judge constrained [expr {$log eq ""}] $findings
} else {
    figure constrained "not judged in $mode mode: $findings"
}

# Slack and paths
set summary [open $out/$name.txt w]
puts $summary "# flat timing, mode $mode, corner $corner[expr {$development ? ", development run with $parasitics parasitics" : ""}]"
foreach check {setup hold} side {max min} {
    set worst [worst_slack -$side]
    set total [total_negative_slack -$side]
    if {![string is double -strict $worst] || ![string is double -strict $total] || abs($worst) >= 1e20} {
        judge ${check}_$name 0 "no path was timed (worst slack $worst)"
        continue
    }
    puts $summary [format "%-6s worst slack %9.1f ps, total negative slack %11.1f ps" $check $worst $total]
    judge ${check}_$name [expr {$worst >= 0}] [format "worst slack %.1f ps, total negative slack %.1f ps" $worst $total]
    report_checks -path_delay $side -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
        -fields {slew capacitance fanout} -digits 1 > $out/${name}_$check.rpt
    sta::redirect_string_begin
    report_checks -path_delay $side -group_path_count 10 -endpoint_path_count 1 -sort_by_slack -format end
    puts $summary [sta::redirect_string_end]
}
close $summary

if {$development} {
    puts "DEVELOPMENT RUN: figures above are not sign-off figures"
}
finish "flat_timing $name"
