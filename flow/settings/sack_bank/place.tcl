# sack_bank placement

set signal_layers M2-M6
set clock_layers M4-M6
set place_density 0.60
set repair_passes 10

# Scan
# Four chains on the core clock, each from scan_in[k] to scan_out[k]
set scan_domains {
    {clk {{scan_in[0] scan_out[0]} {scan_in[1] scan_out[1]} {scan_in[2] scan_out[2]} {scan_in[3] scan_out[3]}}}
}
