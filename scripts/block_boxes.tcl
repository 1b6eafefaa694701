# outlines of the blocks and memories placed in a database, in um, for the drop maps
if {![file exists $::env(DATABASE)]} {
  puts "FAIL block_boxes: $::env(DATABASE) does not exist"
  exit 1
}
read_db $::env(DATABASE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set channel [open $::env(OUTPUT) w]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  puts $channel [format "%s %s %s %.3f %.3f %.3f %.3f" [$inst getName] [[$inst getMaster] getName] [$inst getOrient] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
close $channel
