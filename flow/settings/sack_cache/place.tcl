# sack_cache placement

set signal_layers M2-M7
set clock_layers M4-M7
set place_density 0.60
set repair_passes 10

# Eviction port registers held in place during global placement
# (port_seeds.tcl): the port's entries and valid flag in the north strip over
# the eviction pins. Without it the placer pulled them into the spine toward
# the centre merge's staged entries (run top_evict_trials).
set seed_north_pins {evict_data* evict_valid evict_ready}
set seed_groups {
    u_evict_port.g_spare.* north
    evict_valid_reg north
}
# The port's entry registers, by bit of evict_data (entry[N]: bit N mod 192)
set seed_words {{^u_evict_port\.g_spare\.entry\\?\[([0-9]+)\\?\]_reg$} evict_data 192}
# The fill port's wait registers in the spine's top rows under the pins of
# their bits of fill_data (see port_seeds.tcl, run top_select_trial)
set seed_spine_words {{^u_fill\.wait_data\\?\[([0-9]+)\\?\]_reg$} fill_data 192}
# The fill port's ready register in the spine beside the logic of its next
# value, under the fill_ready pin (see port_seeds.tcl)
set seed_spine_cells {fill_ready_reg fill_ready}

# Port buffers (see the placement stage)
set port_buffer BUFx4_ASAP7_75t_R

# One buffer per partition column on nets that feed several columns
set column_buffer BUFx4_ASAP7_75t_R

# Scan
# Global placement stitches chains 0 to 7 through the top's own core-clock
# flops and then through bank k, whose four chains the RTL already joins, and
# chain 8 through the fabric clock's flops. The placement stage restitches
# them around the partitions and toward the scan outputs (scan_top.tcl).
set scan_domains {
    {clk {{scan_in[0] scan_out[0]} {scan_in[1] scan_out[1]} {scan_in[2] scan_out[2]} {scan_in[3] scan_out[3]}
          {scan_in[4] scan_out[4]} {scan_in[5] scan_out[5]} {scan_in[6] scan_out[6]} {scan_in[7] scan_out[7]}}}
    {hclk {{scan_in[8] scan_out[8]}}}
}

# Scripts on the global placement, after the port and column buffers
set place_scripts {flow/channel_logic.tcl flow/scan_top.tcl}
