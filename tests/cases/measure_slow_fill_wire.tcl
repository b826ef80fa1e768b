# Bad input for flat timing

# 900 ps on the wire into u_bank2/fill_data[0], more than a core cycle
set net [get_nets -of_objects [get_pins {u_bank2/fill_data[0]}]]
set driver ""
foreach pin [get_pins -of_objects $net] {
    if {![get_property $pin is_hierarchical] && [get_property $pin direction] eq "output"} {
        set driver $pin
    }
}
if {$driver eq ""} {
    error "no leaf driver on [get_full_name $net]"
}
set loads 0
foreach load [edges $driver out wire] {
    if {[string match u_bank2/* [get_full_name $load]]} {
        set_assigned_delay -net -from $driver -to $load 900
        incr loads
    }
}
puts "wire to $loads pins behind u_bank2/fill_data\[0\] set to 900 ps"
