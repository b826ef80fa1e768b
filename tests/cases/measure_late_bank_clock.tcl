# Bad input for the port skew measure

proc leaf_driver {net} {
    foreach pin [get_pins -of_objects $net] {
        if {![get_property $pin is_hierarchical] && [get_property $pin direction] eq "output"} {
            return $pin
        }
    }
    foreach port [get_ports -of_objects $net] {
        if {[get_property $port direction] eq "input"} {
            return [sta::get_port_pin $port]
        }
    }
    error "no driver on [get_full_name $net]"
}

# Clock wire into u_bank5 100 ps longer
worst_slack -max
set driver [leaf_driver [get_nets -of_objects [get_pins u_bank5/clk]]]
set start [get_property $driver arrival_max_rise]
set loads 0
foreach load [edges $driver out wire] {
    if {[string match u_bank5/* [get_full_name $load]]} {
        set wire [expr {[get_property $load arrival_max_rise] - $start}]
        set_assigned_delay -net -from $driver -to $load [expr {$wire + 100.0}]
        incr loads
    }
}
puts "clock wire to $loads pins in u_bank5 made 100 ps longer"
