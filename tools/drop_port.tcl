#!/usr/bin/env tclsh
# Copy of a flat netlist in which an output port becomes an inner wire
# Usage: tclsh drop_port.tcl NETLIST PORT > NEW_NETLIST

lassign $argv netlist port
set channel [open $netlist]
set text [read $channel]
close $channel

# Port list of the first module
if {![regexp -indices {module\s+\S+\s*\(([^;]*)\)\s*;} $text -> list_span]} {
  error "no module header in $netlist"
}
lassign $list_span first last
set names [lmap name [split [string range $text $first $last] ","] { string trim $name }]
set kept [lsearch -all -inline -not -exact $names $port]
if {[llength $kept] == [llength $names]} {
  error "port $port is not in the header of $netlist"
}
set text [string replace $text $first $last "\n    [join $kept ",\n    "]"]

# Declaration
set pattern "(\\n\\s*)output(\\s+\\\[\[^\\\]\]+\\\])?\\s+$port\\s*;"
if {![regsub $pattern $text "\\1wire\\2 $port;" text]} {
  error "no output declaration of $port in $netlist"
}
puts -nonewline $text
