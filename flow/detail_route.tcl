source flow/lib/open.tcl
source flow/settings/$level/route.tcl

read_db $out/6_grt.odb
if {[info exists route_threads]} {
    set_thread_count $route_threads
}

# Detailed route
set_routing_layers -signal $bottom_routing_layer-$top_routing_layer
detailed_route -output_drc $out/reports/drt_violations.rpt -droute_end_iter $route_iterations -verbose 1

write_db $out/7_route.odb
