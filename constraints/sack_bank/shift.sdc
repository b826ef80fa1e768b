# sack_bank, scan shift mode (ps, fF)

# Shift clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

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

# Port budgets
# Half of the shift period on each side of every pin, as in functional mode.
source /opt/signoff/sdc.tcl
set spine [at_mean_arrival clk]
set outside 5000
set data_inputs [get_ports {rst_n scan_en arr_valid arr_data[*] fill_valid fill_data[*] evt_ready evict_ready cfg_* cmd_flush scan_in[*]}]
set data_outputs [get_ports {arr_credit fill_credit evt_valid evt_data[*] evict_valid evict_data[*] init_done flush_busy stat_* scan_out[*]}]
set_input_delay {*}$spine -max $outside $data_inputs
set_input_delay {*}$spine -min 0 $data_inputs
set_output_delay {*}$spine -max $outside $data_outputs
set_output_delay {*}$spine -min 0 $data_outputs

# Derates
# The SRAMs have only a typical view, so they are derated by 10% on top.
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x*]
