# sack_cache, scan shift mode (ps, fF)

# Shift clocks
# Both clock ports shift at 100 MHz from the tester, and no chain crosses
# between them.
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
create_clock -name hclk -period 10000 [get_ports hclk]
set_clock_uncertainty -setup 60 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

# Test controls held for shifting
# scan_en is held at the scan flops' own SE pins rather than at the port. It
# also drives the test enable of every clock gate, and a constant there stops
# the clock in static timing, which would leave every register behind a gate
# untimed. The gates' test enables are timed from the port's budget instead.
set_case_analysis 1 [get_ports test_mode]
set scan_enables {}
foreach flop [get_cells -hierarchical -filter "ref_name =~ SDFH*"] {
    lappend scan_enables [get_full_name $flop]/SE
}
set_case_analysis 1 [get_pins $scan_enables]

# Drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Port budgets
# Half of the shift period outside every pin, counted from the mean clock
# arrival at the registers.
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
set core_inputs [get_ports {scan_en arr_valid arr_data[*] evt_ready fill_valid fill_data[*] evict_ready scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_outputs [get_ports {arr_credit evt_valid evt_data[*] fill_ready evict_valid evict_data[*] scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set fabric_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready scan_in[8]}]
set fabric_outputs [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp scan_out[8]}]
set_input_delay {*}$core -max [expr {$core_max + 5000}] $core_inputs
set_input_delay {*}$core -min [expr {$core_min + 0}] $core_inputs
set_output_delay {*}$core -max [expr {5000 - $core_max}] $core_outputs
set_output_delay {*}$core -min [expr {0 - $core_min}] $core_outputs
set_input_delay {*}$fabric -max [expr {$fabric_max + 5000}] $fabric_inputs
set_input_delay {*}$fabric -min [expr {$fabric_min + 0}] $fabric_inputs
set_output_delay {*}$fabric -max [expr {5000 - $fabric_max}] $fabric_outputs
set_output_delay {*}$fabric -min [expr {0 - $fabric_min}] $fabric_outputs

# Resets
# test_mode passes rst_n and hresetn straight to the logic, so in shift they
# act as ordinary test inputs and get half of the shift period.
set_input_delay {*}$core -max [expr {$core_max + 5000}] [get_ports rst_n]
set_input_delay {*}$core -min [expr {$core_min + 0}] [get_ports rst_n]
set_input_delay {*}$fabric -max [expr {$fabric_max + 5000}] [get_ports hresetn]
set_input_delay {*}$fabric -min [expr {$fabric_min + 0}] [get_ports hresetn]
# hresetn reaches the clk domain only through the gate that drops the AHB-Lite
# request level into the core's two-flop synchronizer from the fall on. It
# falls at any time, which that synchronizer resolves like the request
# itself, and it rises at an hclk edge while the slave's reset holds the
# request register low, so its rise never changes the gated level.
set_false_path -from [get_ports hresetn] -to [get_clocks clk]

# Crossings
# The functional crossings keep their bound at the shift clocks, because the
# two tester clocks have no fixed phase in the shift procedure.
set_max_delay 840 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
# Unrelated tester clocks: the fabric-to-core bound above replaces hold
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
set_max_delay 2000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
# Unrelated tester clocks: the core-to-fabric bound above replaces hold
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
