read_db $::env(IN)
set block [ord::get_db_block]
set channel [open $::env(OUT) w]
set die [$block getDieArea]
puts $channel "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} continue
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master getType] eq "CORE_SPACER"} continue
  if {[$master isBlock]} {
    set kind macro
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    set kind tap
  } elseif {[$master isSequential]} {
    set kind flop
  } elseif {[regexp {^(BUF|INV|HB)} $name]} {
    set kind buffer
  } else {
    set kind logic
  }
  set box [$inst getBBox]
  puts $channel "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} continue
  foreach pin [$term getBPins] {
    set box [$pin getBBox]
    puts $channel "pin [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }
}
close $channel
