# A copy of the nodelet with the scan input of the 100th flop of chain 3 left open, so that the chain
# breaks there; scripts/check_chains must reject it.
read_db $::env(DATABASE)
set block [ord::get_db_block]

proc scan_input {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
      return $iterm
    }
    if {[regexp {^(BUF|HB|INV)} $master]} {
      set found [scan_input [[$inst findITerm Y] getNet]]
      if {$found ne ""} {
        return $found
      }
    }
  }
  return ""
}

set net [[$block findBTerm "scan_in\[3\]"] getNet]
for {set index 0} {$index < 100} {incr index} {
  set pin [scan_input $net]
  set net [[[$pin getInst] findITerm QN] getNet]
}
puts "opened SI of [[$pin getInst] getName]"
$pin disconnect
write_db $::env(BROKEN)
