# sack_cache routing

# Capacity kept back on each layer
# M8 takes part in global routing with no capacity. With M7 as the top
# routing layer, the global router would extend the partitions' M6
# obstruction onto M7 and leave no vertical capacity over them.
set layer_adjustments {
    M2 0.50
    M3 0.35
    M4 0.20
    M5 0.15
    M6 0.15
    M7 0.15
    M8 1.00
}
set grt_signal_layers M2-M8
# M7 kept out of the gcell columns that a partition's side edge cuts for more
# than half (flow/lib/edge_columns.tcl, run top_edge_columns)
set edge_column_layers {M7}

# Repair on the global routes
# Setup read 500 ps worse on the global routes than on the placement's
# estimates at the top's first route, on long nets between the spine and
# the port strips.
set grt_repair 1
set grt_repair_passes 10

# Longest wire that repair leaves unbuffered
# At the kit's 32 ohm and 0.17 fF per um, 150 um of wire alone takes about
# 140 ps of the 320 ps slew limit. The top's 132 slew misses in
# top_first_signoff lay on long buffered nets (wire9198/A at 1,055 ps).
set grt_max_wire_length 150

# Scan lockup latches into the partitions clocked on the partitions' clock
# pins, and the core reset's hold in shift mode repaired on the global
# routes (see flow/lib/grt_repair.tcl). hresetn has its hold check in the
# functional constraints.
set lockup_partition_clock 1
set grt_shift_hold_inputs {rst_n clk}

# Detailed route
set bottom_routing_layer M2
set top_routing_layer M7
# In run full_signoff_nine the top's route came from 15,685 markers to 1 in
# eight passes and held that one marker for ten more passes of about a
# minute each. The ECO, retry and route fix stages route the markers that a
# route leaves, so the top's route ends after 24 passes.
set route_iterations 24

# The top routes on ten threads, so that the partition's ECO of four can
# run beside it.
set route_threads 10
