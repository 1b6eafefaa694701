# usage: tclsh tests/cases/open_scan_input.tcl NETLIST CHAINS COPY [PIN]
# A copy of a netlist with one input of the eleventh flop of the last defined chain left open, so that the
# scan shift simulation must fail on it: SI (the default) breaks the shift, D leaves the capture unknown.
lassign $argv netlist chains copy pin
if {$pin eq ""} {
  set pin SI
}

set channel [open $chains]
set definitions [read $channel]
close $channel
set last [lindex [split [string map [list {"chain"} \x01] $definitions] \x01] end]
set list [string range $last [string first {"flops"} $last]+7 end]
set names [regexp -all -inline {"(?:[^"\\]|\\.)*"} $list]
set flop [string map {\\ ""} [string trim [lindex $names 10] \"]]

set channel [open $netlist]
set text [read $channel]
close $channel
set start [string first "\\$flop " $text]
if {$start < 0} {
  set start [string first " $flop (" $text]
}
if {$start < 0} {
  puts stderr "no instance $flop in $netlist"
  exit 1
}
set end [string first ");" $text $start]
set cell [string range $text $start $end]
if {![regsub "\\.$pin\\(\[^()\]*\\)" $cell ".$pin\(\)" cell]} {
  puts stderr "$flop has no $pin connection"
  exit 1
}
set channel [open $copy w]
puts -nonewline $channel [string replace $text $start $end $cell]
close $channel
puts "opened $pin of $flop in $copy"
