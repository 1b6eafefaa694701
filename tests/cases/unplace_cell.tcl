# A copy of a database with one standard cell taken out of its placement; scripts/utilization.tcl
# must reject it.
read_db $::env(DATABASE)
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getType] eq "CORE"} {
    $inst setPlacementStatus NONE
    puts "unplaced [$inst getName]"
    break
  }
}
write_db $::env(OUTPUT)
