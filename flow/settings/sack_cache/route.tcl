# sack_cache routing

# Capacity kept back on each layer
set layer_adjustments {
    M2 0.50
    M3 0.35
    M4 0.20
    M5 0.15
    M6 0.15
    M7 0.15
}

# Detailed route
set bottom_routing_layer M2
set top_routing_layer M7
set route_iterations 64

# The top routes alone, on twelve threads.
set route_threads 12
