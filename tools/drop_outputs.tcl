#!/usr/bin/env tclsh
# Netlist output removal

if {[llength $argv] < 4} {
    puts stderr "usage: drop_outputs.tcl NETLIST COPY MODULE PORT..."
    exit 2
}
lassign $argv source_file copy_file module_name
set ports [lrange $argv 3 end]

set channel [open $source_file r]
set lines [split [read $channel] \n]
close $channel

# Find the module's header and its end
set start [lsearch -regexp $lines "^module $module_name\\s*\\("]
if {$start < 0} {
    puts stderr "drop_outputs: no module $module_name in $source_file"
    exit 1
}
set header_end $start
while {![string match "*);*" [lindex $lines $header_end]]} {
    incr header_end
}
set module_end [lsearch -start $header_end -exact $lines endmodule]

# Rewrite the port list without the dropped ports
set header [join [lrange $lines $start $header_end] " "]
regexp {^(module\s+\S+\s*)\((.*)\);} $header -> head port_text
set kept {}
foreach port [split $port_text ,] {
    set port [string trim $port]
    if {$port ni $ports} {
        lappend kept $port
    }
}
set new_header [list "$head\([join $kept {, }]);"]

# Turn each dropped output into a plain wire
set body {}
set dropped 0
foreach line [lrange $lines [expr {$header_end + 1}] $module_end] {
    if {[regexp {^(\s*)output(\s.*\s|\s)(\S+);\s*$} $line -> indent range name] && $name in $ports} {
        set line "${indent}wire${range}${name};"
        incr dropped
    }
    lappend body $line
}
if {$dropped != [llength $ports]} {
    puts stderr "drop_outputs: found $dropped of the outputs $ports in $module_name"
    exit 1
}

# Write the copy
set result [concat [lrange $lines 0 [expr {$start - 1}]] $new_header $body [lrange $lines [expr {$module_end + 1}] end]]
set channel [open $copy_file w]
puts -nonewline $channel [join $result \n]
close $channel
puts "drop_outputs: $module_name without [join $ports { }] in $copy_file"
