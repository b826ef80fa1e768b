# Joins several Liberty files of one corner into one library for ABC
# usage: tclsh flow/lib/merge_liberty.tcl OUTPUT NAME INPUT...

lassign $argv output name
set inputs [lrange $argv 2 end]

# Top-level groups of one file: header lines, then {kind name text} per group
proc read_groups {path} {
    set channel [open $path]
    set lines [split [read $channel] "\n"]
    close $channel
    set header {}
    set groups {}
    set depth 0
    set current {}
    foreach line $lines {
        set length [string length $line]
        set opens [expr {$length - [string length [string map {"\{" ""} $line]]}]
        set closes [expr {$length - [string length [string map {"\}" ""} $line]]}]
        if {$depth == 1 && $current eq "" && $opens > 0 && [regexp {^\s*(\w+)\s*\(([^)]*)\)\s*\{} $line -> kind label]} {
            set current [list $kind [string trim $label \"]]
            set text $line
        } elseif {$current ne ""} {
            append text "\n$line"
        } elseif {$depth >= 1 && $opens == 0 && $closes == 0} {
            lappend header $line
        }
        incr depth [expr {$opens - $closes}]
        if {$current ne "" && $depth == 1} {
            lappend groups [list {*}$current $text]
            set current {}
        }
    }
    return [list $header $groups]
}

set seen {}
set templates {}
set cells {}
set first_header {}
foreach path $inputs {
    lassign [read_groups $path] header groups
    if {$first_header eq ""} {
        set first_header $header
    }
    foreach group $groups {
        lassign $group kind label text
        set key "$kind $label"
        if {[dict exists $seen $key]} continue
        dict set seen $key 1
        if {$kind eq "cell"} {
            lappend cells $text
        } else {
            lappend templates $text
        }
    }
}

set channel [open $output w]
puts $channel "library ($name) {"
puts $channel [join $first_header "\n"]
puts $channel [join $templates "\n"]
puts $channel [join $cells "\n"]
puts $channel "}"
close $channel
