# usage: tclsh tests/cases/cut_reset.tcl NETLIST COPY
# A copy of the tile netlist whose reset synchronizer samples an open input, so that no reset reaches the
# logic and the four-state reset simulation must fail on it.
lassign $argv netlist copy
set flop {u_reset_synchronizer.first_stage$_DFF_P_}

set channel [open $netlist]
set text [read $channel]
close $channel
set start [string first "\\$flop " $text]
if {$start < 0} {
  puts stderr "no instance $flop in $netlist"
  exit 1
}
set end [string first ");" $text $start]
set cell [string range $text $start $end]
if {![regsub {\.D\([^()]*\)} $cell {.D()} cell]} {
  puts stderr "$flop has no D connection"
  exit 1
}
set channel [open $copy w]
puts -nonewline $channel [string replace $text $start $end $cell]
close $channel
puts "opened D of $flop in $copy"
