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
# that the launch outside gets none of the derate of the block's own clock
# paths. Counted from a reference register instead, that register's clock
# path took the 5% derate at every port: on the arrival inputs at the global
# route of run full_signoff_ten, the launch came 76 ps later for setup at SS
# and about 30 ps earlier for hold at FF than the mean. The flow's sessions
# load the slow and the fast corner together, where one number can't be the
# mean at both, and count from the reference register, which is the
# stricter of the two.
source /opt/signoff/sdc.tcl
if {[llength [sta::scenes]] > 1} {
    set core [at_mean_arrival clk]
    set core_mean 0
    set fabric [at_mean_arrival hclk]
    set fabric_mean 0
} else {
    set core [list -clock clk]
    set core_mean [mean_clock_arrival clk]
    set fabric [list -clock hclk]
    set fabric_mean [mean_clock_arrival hclk]
}

# Arrivals and credit return
set_input_delay {*}$core -max [expr {$core_mean + 546}] [get_ports {arr_valid arr_data[*]}]
set_input_delay {*}$core -min [expr {$core_mean + 0}] [get_ports {arr_valid arr_data[*]}]
set_output_delay {*}$core -max [expr {546 - $core_mean}] [get_ports arr_credit]
set_output_delay {*}$core -min [expr {0 - $core_mean}] [get_ports arr_credit]

# Events
set_output_delay {*}$core -max [expr {340 - $core_mean}] [get_ports {evt_valid evt_data[*]}]
set_output_delay {*}$core -min [expr {0 - $core_mean}] [get_ports {evt_valid evt_data[*]}]
set_input_delay {*}$core -max [expr {$core_mean + 340}] [get_ports evt_ready]
set_input_delay {*}$core -min [expr {$core_mean + 0}] [get_ports evt_ready]

# Fills
set_input_delay {*}$core -max [expr {$core_mean + 420}] [get_ports {fill_valid fill_data[*]}]
set_input_delay {*}$core -min [expr {$core_mean + 0}] [get_ports {fill_valid fill_data[*]}]
set_output_delay {*}$core -max [expr {420 - $core_mean}] [get_ports fill_ready]
set_output_delay {*}$core -min [expr {0 - $core_mean}] [get_ports fill_ready]

# Evictions
set_output_delay {*}$core -max [expr {420 - $core_mean}] [get_ports {evict_valid evict_data[*]}]
set_output_delay {*}$core -min [expr {0 - $core_mean}] [get_ports {evict_valid evict_data[*]}]
set_input_delay {*}$core -max [expr {$core_mean + 420}] [get_ports evict_ready]
set_input_delay {*}$core -min [expr {$core_mean + 0}] [get_ports evict_ready]

# AHB-Lite
set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set ahb_outputs [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp}]
set_input_delay {*}$fabric -max [expr {$fabric_mean + 900}] $ahb_inputs
set_input_delay {*}$fabric -min [expr {$fabric_mean + 0}] $ahb_inputs
set_output_delay {*}$fabric -max [expr {900 - $fabric_mean}] $ahb_outputs
set_output_delay {*}$fabric -min [expr {0 - $fabric_mean}] $ahb_outputs

# Scan
# Chains 0 to 7 shift on the core clock and chain 8 on the fabric clock.
# Their ports get half of the period outside in functional mode.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core -max [expr {$core_mean + 420}] $core_scan_in
set_input_delay {*}$core -min [expr {$core_mean + 0}] $core_scan_in
set_output_delay {*}$core -max [expr {420 - $core_mean}] $core_scan_out
set_output_delay {*}$core -min [expr {0 - $core_mean}] $core_scan_out
set_input_delay {*}$fabric -max [expr {$fabric_mean + 1000}] [get_ports scan_in[8]]
set_input_delay {*}$fabric -min [expr {$fabric_mean + 0}] [get_ports scan_in[8]]
set_output_delay {*}$fabric -max [expr {1000 - $fabric_mean}] [get_ports scan_out[8]]
set_output_delay {*}$fabric -min [expr {0 - $fabric_mean}] [get_ports scan_out[8]]

# Scan enable and test mode in the flow
# They get the whole core cycle, because the tester sets them several shift
# cycles ahead of capture and their trees span the die and every partition.
if {[info exists ::flow_scan_enable_free]} {
    set_input_delay {*}$core -max [expr {$core_mean + 0}] [get_ports {scan_en test_mode}]
    set_input_delay {*}$core -min [expr {$core_mean + 0}] [get_ports {scan_en test_mode}]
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
set_input_delay {*}$fabric -max [expr {$fabric_mean + 900}] [get_ports hresetn]
set_input_delay {*}$fabric -min [expr {$fabric_mean + 0}] [get_ports hresetn]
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
