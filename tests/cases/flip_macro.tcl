# The placed nodelet with the west macro of the first register-file pair turned from MY to R0, so that
# the pins of its partner face its back; scripts/check_floorplan must reject it.
read_db $::env(DATABASE)
set names {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_64x64" && [$inst getOrient] eq "MY" && ![regexp {gress} [$inst getName]]} {
    lappend names [$inst getName]
  }
}
set inst [[ord::get_db_block] findInst [lindex [lsort -dictionary $names] 0]]
set box [$inst getBBox]
set x [$box xMin]
set y [$box yMin]
set status [$inst getPlacementStatus]
$inst setPlacementStatus PLACED
$inst setOrient R0
$inst setLocation $x $y
$inst setPlacementStatus $status
puts "turned [$inst getName] from MY to R0"
write_db $::env(FLIPPED)
