# sack_cache, functional mode (ps, fF)

# Core clock
create_clock -name clk -period 840 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Fabric clock
create_clock -name hclk -period 2000 [get_ports hclk]
set_clock_uncertainty -setup 60 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

# Test controls held low in functional operation
# The implementation flow reads this file with flow_scan_enable_free set and
# leaves both free. The resizer neither buffers nor repairs a net that case
# analysis holds constant, so test_mode's wires to the eight partitions went
# unrepaired (970.7 ps of slew in run top_second_trial), and scan_en needs its
# shift paths repaired for hold in the same session. Sign-off holds both here.
if {![info exists ::flow_scan_enable_free]} {
    # Test mode low in functional operation
    set_case_analysis 0 [get_ports test_mode]
    # Scan enable low in functional operation
    set_case_analysis 0 [get_ports scan_en]
}

# Drive and load
# The hand-off timing view is written with partition_view set, and then
# without driving cells, because write_timing_model would count the clock
# port's driver into every arc of the view.
if {![info exists ::partition_view]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# Derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Port budgets, counted from the mean clock arrival at the registers
# A session with one corner, as in sign-off, takes the mean as a number, so
# that the launch and the capture outside get none of the derate of the
# block's own clock paths. The flow's sessions load the slow and the fast
# corner together, where one number can't be the mean at both. They count
# from the reference register that at_mean_arrival names, whose own clock
# path takes the derate, and move each delay by that register's distance
# from the mean when the constraints are read: its late arrival (the slow
# corner's) from the slow mean for the maximum delays, its early arrival
# (the fast corner's) from the fast mean for the minimum delays. On the
# global route of run full_signoff_ten that register lay 59.0 ps after the
# slow mean and 39.4 ps before the fast one, so counted from it alone every
# input read that much worse for setup at SS and hold at FF, and every
# output that much better; with the move, the flow's view of every port
# group equalled the one-corner sessions' to the hundredth of a picosecond.
# Setup at the fast corner and hold at the slow one take the other corner's
# distance; they bind nowhere.
source /opt/signoff/sdc.tcl
# The words of the clock and its two shifts; sta::scenes lists the corners.
proc port_budget_shifts {clock} {
    if {[llength [sta::scenes]] == 1} {
        set mean [mean_clock_arrival $clock]
        return [list [list -clock $clock] $mean $mean]
    }
    set words [at_mean_arrival $clock]
    if {[llength $words] == 2} {
        return [list $words 0 0]
    }
    set reference [lindex $words 3]
    set late [expr {[get_property $reference arrival_max_rise] - [mean_clock_arrival $clock slow]}]
    set early [expr {[get_property $reference arrival_min_rise] - [mean_clock_arrival $clock fast]}]
    return [list $words [expr {-$late}] [expr {-$early}]]
}
# Each input delay below adds its clock's shift, and each output delay takes
# it away: the first for maximum delays, the second for minimum delays.
lassign [port_budget_shifts clk] core core_max core_min
lassign [port_budget_shifts hclk] fabric fabric_max fabric_min

# Arrivals and credit return
set_input_delay {*}$core -max [expr {$core_max + 546}] [get_ports {arr_valid arr_data[*]}]
set_input_delay {*}$core -min [expr {$core_min + 0}] [get_ports {arr_valid arr_data[*]}]
set_output_delay {*}$core -max [expr {546 - $core_max}] [get_ports arr_credit]
set_output_delay {*}$core -min [expr {0 - $core_min}] [get_ports arr_credit]

# Events
set_output_delay {*}$core -max [expr {340 - $core_max}] [get_ports {evt_valid evt_data[*]}]
set_output_delay {*}$core -min [expr {0 - $core_min}] [get_ports {evt_valid evt_data[*]}]
set_input_delay {*}$core -max [expr {$core_max + 340}] [get_ports evt_ready]
set_input_delay {*}$core -min [expr {$core_min + 0}] [get_ports evt_ready]

# Fills
set_input_delay {*}$core -max [expr {$core_max + 420}] [get_ports {fill_valid fill_data[*]}]
set_input_delay {*}$core -min [expr {$core_min + 0}] [get_ports {fill_valid fill_data[*]}]
set_output_delay {*}$core -max [expr {420 - $core_max}] [get_ports fill_ready]
set_output_delay {*}$core -min [expr {0 - $core_min}] [get_ports fill_ready]

# Evictions
set_output_delay {*}$core -max [expr {420 - $core_max}] [get_ports {evict_valid evict_data[*]}]
set_output_delay {*}$core -min [expr {0 - $core_min}] [get_ports {evict_valid evict_data[*]}]
set_input_delay {*}$core -max [expr {$core_max + 420}] [get_ports evict_ready]
set_input_delay {*}$core -min [expr {$core_min + 0}] [get_ports evict_ready]

# AHB-Lite
set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set ahb_outputs [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp}]
set_input_delay {*}$fabric -max [expr {$fabric_max + 900}] $ahb_inputs
set_input_delay {*}$fabric -min [expr {$fabric_min + 0}] $ahb_inputs
set_output_delay {*}$fabric -max [expr {900 - $fabric_max}] $ahb_outputs
set_output_delay {*}$fabric -min [expr {0 - $fabric_min}] $ahb_outputs

# Scan
# Chains 0 to 7 shift on the core clock and chain 8 on the fabric clock.
# Their ports get half of the period outside in functional mode.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core -max [expr {$core_max + 420}] $core_scan_in
set_input_delay {*}$core -min [expr {$core_min + 0}] $core_scan_in
set_output_delay {*}$core -max [expr {420 - $core_max}] $core_scan_out
set_output_delay {*}$core -min [expr {0 - $core_min}] $core_scan_out
set_input_delay {*}$fabric -max [expr {$fabric_max + 1000}] [get_ports scan_in[8]]
set_input_delay {*}$fabric -min [expr {$fabric_min + 0}] [get_ports scan_in[8]]
set_output_delay {*}$fabric -max [expr {1000 - $fabric_max}] [get_ports scan_out[8]]
set_output_delay {*}$fabric -min [expr {0 - $fabric_min}] [get_ports scan_out[8]]

# Scan enable and test mode in the flow
# They get the whole core cycle, because the tester sets them several shift
# cycles ahead of capture and their trees span the die and every partition.
if {[info exists ::flow_scan_enable_free]} {
    set_input_delay {*}$core -max [expr {$core_max + 0}] [get_ports {scan_en test_mode}]
    set_input_delay {*}$core -min [expr {$core_min + 0}] [get_ports {scan_en test_mode}]
}

# Resets
# rst_n is asynchronous and enters through a two-flop synchronizer. It is
# referred to clk and bounded to one period, so that the pin reaches the first
# stage well inside the resolution cycle, and its hold check is dropped
# because no clock launches it. The input delay names the clock alone,
# without the reference pin of the port budgets, because the bound ignores
# clock latency and would otherwise start at the mean register arrival.
set_input_delay -clock clk 0 [get_ports rst_n]
set_max_delay 840 -ignore_clock_latency -from [get_ports rst_n]
# Asynchronous core reset: no hold relation to clk
set_false_path -hold -from [get_ports rst_n]

# hresetn is released synchronously to hclk, as AHB-Lite requires, and the
# slave leaves reset on the first edge after the release, so the pin keeps
# the bus inputs' budget.
set_input_delay {*}$fabric -max [expr {$fabric_max + 900}] [get_ports hresetn]
set_input_delay {*}$fabric -min [expr {$fabric_min + 0}] [get_ports hresetn]
# hresetn reaches the clk domain only through the gate that drops the AHB-Lite
# request level into the core's two-flop synchronizer from the fall on. It
# falls at any time, which that synchronizer resolves like the request
# itself, and it rises at an hclk edge while the slave's reset holds the
# request register low, so its rise never changes the gated level.
set_false_path -from [get_ports hresetn] -to [get_clocks clk]

# Crossings
# The AHB-Lite request and acknowledge cross through two-flop
# synchronizers, and the address, data and read word are held stable from
# launch until the synchronized handshake uses them. Every path between the
# clocks is bounded to one period of the capturing clock, which keeps the
# held words settled before the earliest edge that a synchronizer output can
# select them on. Hold is not checked, because the clocks are asynchronous.
set_max_delay 840 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
# Asynchronous clocks: the fabric-to-core bound above replaces hold
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
set_max_delay 2000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
# Asynchronous clocks: the core-to-fabric bound above replaces hold
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
