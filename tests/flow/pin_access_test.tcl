# Test of flow/lib/pin_access.tcl in tclsh, with stand-ins for the database
# objects: a router log that names no pin and a pin on a cell that the block
# lacks must stop the script, and a pin on a known cell must unwire that
# cell's signal nets that have wires, and no others.
source flow/lib/pin_access.tcl

namespace eval odb {}
set ::destroyed {}
proc odb::dbWire_destroy {wire} { lappend ::destroyed $wire }

# A block with one register, u_fifo.entry[3]_reg, whose pins D and CLK lie
# on wired signal nets, SI on an unwired net and VDD on a supply net.
proc block {method name} {
    if {$method ne "findInst"} { error "block: no method $method" }
    if {$name eq {u_fifo.entry\[3\]_reg}} { return inst1 }
    return NULL
}
proc inst1 {method} {
    switch -- $method {
        getName { return {u_fifo.entry[3]_reg} }
        getITerms { return {iterm_d iterm_clk iterm_si iterm_vdd iterm_open} }
    }
}
foreach {iterm net special wire} {
    iterm_d net_d 0 wire_d  iterm_clk net_clk 0 wire_clk  iterm_si net_si 0 NULL
    iterm_vdd net_vdd 1 wire_vdd} {
    proc $iterm {method} [list return $net]
    proc $net {method} "switch -- \$method {getName {return $net} isSpecial {return $special} getWire {return $wire}}"
}
proc iterm_open {method} { return NULL }

set failures 0
proc expect_error {label pattern script} {
    if {![catch {uplevel 1 $script} message]} {
        puts "FAIL $label: no error"
        incr ::failures
    } elseif {![string match $pattern $message]} {
        puts "FAIL $label: $message"
        incr ::failures
    } else {
        puts "ok   $label: $message"
    }
}

set good {[INFO DRT-0195] Start detailed routing.
[ERROR DRT-1231] Pin u_fifo.entry\[3\]_reg/SI does not have access point.}
expect_error "log naming no pin" "pin access: no pin named by*" {
    unwire_access_cell block "\[INFO DRT-0195\] Start detailed routing." "DRT-1231"
}
expect_error "pin on a cell the block lacks" "pin access: no instance*" {
    unwire_access_cell block {[ERROR DRT-1231] Pin u_other/D does not have access point.} "DRT-1231"
}
set result [unwire_access_cell block $good "DRT-1231"]
if {$result ne [list {u_fifo.entry[3]_reg} {net_d net_clk}] || $::destroyed ne {wire_d wire_clk}} {
    puts "FAIL known cell: returned $result, destroyed $::destroyed"
    incr failures
} else {
    puts "ok   known cell: $result, destroyed $::destroyed"
}
if {$failures} {
    puts "pin access test: $failures failed"
    exit 1
}
puts "pin access test: passed"
