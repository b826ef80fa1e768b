# sack_bank, functional mode (ps, fF)

# Core clock
create_clock -name clk -period 840 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Test controls held low in functional operation
# The implementation flow reads this file with flow_scan_enable_free set and
# leaves scan_en free, so that its net is buffered like any other and the
# shift paths get hold repair in the same session; sign-off holds it here.
set_case_analysis 0 [get_ports test_mode]
if {![info exists ::flow_scan_enable_free]} {
    # Scan enable low in functional operation
    set_case_analysis 0 [get_ports scan_en]
}

# Drive and load
# The partition's timing view is written from this file with partition_view
# set, and then without driving cells, because write_timing_model would count
# the clock port's driver into every arc of the view.
if {![info exists ::partition_view]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# Port budgets
# Every port is registered next to its pin, and the spine registers the other
# end, so each path is one core cycle from flop to flop across the channel:
# 840 ps less 25 ps of uncertainty leaves 815 ps. The spine side needs about
# 65 ps of clock to output, 100 to 150 ps of buffered wire across up to
# 100 um of spine and channel, and 25 ps of setup. The bank side needs an
# input buffer or output driver and the short wire to its port register,
# about 60 to 100 ps. We split the cycle in half, 420 ps outside the pin and
# 395 ps inside, which leaves each side over 150 ps of margin.
source /opt/signoff/sdc.tcl
set spine [at_mean_arrival clk]
set outside 420

# Arrivals
set_input_delay {*}$spine -max $outside [get_ports {arr_valid arr_data[*]}]
set_input_delay {*}$spine -min 0 [get_ports {arr_valid arr_data[*]}]
set_output_delay {*}$spine -max $outside [get_ports arr_credit]
set_output_delay {*}$spine -min 0 [get_ports arr_credit]

# Fills
set_input_delay {*}$spine -max $outside [get_ports {fill_valid fill_data[*]}]
set_input_delay {*}$spine -min 0 [get_ports {fill_valid fill_data[*]}]
set_output_delay {*}$spine -max $outside [get_ports fill_credit]
set_output_delay {*}$spine -min 0 [get_ports fill_credit]

# Events
set_output_delay {*}$spine -max $outside [get_ports {evt_valid evt_data[*]}]
set_output_delay {*}$spine -min 0 [get_ports {evt_valid evt_data[*]}]
set_input_delay {*}$spine -max $outside [get_ports evt_ready]
set_input_delay {*}$spine -min 0 [get_ports evt_ready]

# Evictions
set_output_delay {*}$spine -max $outside [get_ports {evict_valid evict_data[*]}]
set_output_delay {*}$spine -min 0 [get_ports {evict_valid evict_data[*]}]
set_input_delay {*}$spine -max $outside [get_ports evict_ready]
set_input_delay {*}$spine -min 0 [get_ports evict_ready]

# Control, status and reset
set control_inputs [get_ports {rst_n cfg_enable cfg_nack_k[*] cmd_flush}]
set status_outputs [get_ports {init_done flush_busy stat_*}]
set_input_delay {*}$spine -max $outside $control_inputs
set_input_delay {*}$spine -min 0 $control_inputs
set_output_delay {*}$spine -max $outside $status_outputs
set_output_delay {*}$spine -min 0 $status_outputs

# Scan
set_input_delay {*}$spine -max $outside [get_ports scan_in[*]]
set_input_delay {*}$spine -min 0 [get_ports scan_in[*]]
set_output_delay {*}$spine -max $outside [get_ports scan_out[*]]
set_output_delay {*}$spine -min 0 [get_ports scan_out[*]]

# Scan enable, timed only where the flow leaves it free
set_input_delay {*}$spine -max $outside [get_ports scan_en]
set_input_delay {*}$spine -min 0 [get_ports scan_en]

# Derates
# The SRAMs have only a typical view, so they are derated by 10% on top.
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x*]
