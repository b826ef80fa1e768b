# sack_bank placement

set signal_layers M2-M6
set clock_layers M4-M6
set place_density 0.60

# Setup repair passes
# With 10 passes the repair stopped at -54.0 ps on the SRAM reads into B2.
# From the same global placement, 100 passes reached -19.2 ps with fewer
# cells resized (319 against 469) and the same area (run bank_repair_passes).
set repair_passes 100

# Port buffers (see the placement stage)
# Without them arr_valid and fill_valid drive clock-gate enables and the
# reset logic straight from their pins, which sign-off's port_buffers check
# fails (run bank_first_route).
set port_buffer BUFx4_ASAP7_75t_R

# Scan
# Four chains on the core clock, each from scan_in[k] to scan_out[k]
set scan_domains {
    {clk {{scan_in[0] scan_out[0]} {scan_in[1] scan_out[1]} {scan_in[2] scan_out[2]} {scan_in[3] scan_out[3]}}}
}

# Each chain visits the flops of one clock net together (see scan_stitch.tcl).
# By location they stepped between clock nets thousands of times, and the
# clock tree stage added 5,874 hold buffers, mostly on those steps (run
# bank_fifth_route).
set scan_group_by_clock 1
