# A pin without an access point (DRT-1231)
# The router stops on a pin that its pin access analysis gave no access
# point, also on nets that the change did not touch: b2_window[5]_reg/D in
# run bank_fourth_tree, u_event_queue.entry_data[119]_reg/SI in a trial of
# the partition's ECO stage, five skid and FIFO registers of the top in run
# full_signoff_four. The nets on the named cell lose their wires, so that
# the next route reaches the pin from nothing. The error's own message
# holds only its code: the pin is read from the router's log.
#
# Returns the cell's name and the nets unwired.
proc unwire_access_cell {block route_log message} {
    if {![regexp {DRT-1231\] Pin (\S+)/[^/\s]+ does not have access point} $route_log -> inst_name]} {
        error "pin access: no pin named by $message in the router's log"
    }
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
        set inst [$block findInst [string map {\\ {}} $inst_name]]
    }
    if {$inst eq "NULL"} {
        error "pin access: no instance $inst_name, named in: $message"
    }
    set unwired {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} continue
        odb::dbWire_destroy [$net getWire]
        lappend unwired [$net getName]
    }
    return [list [$inst getName] $unwired]
}
