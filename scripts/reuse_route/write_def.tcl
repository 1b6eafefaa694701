# A routed database as DEF, with its nets' global-route guides in the format of write_guides.
# IN database, WORK folder.
read_db $::env(IN)
write_def $::env(WORK)/in.def
set channel [open $::env(WORK)/in.guide w]
set count 0
foreach net [[ord::get_db_block] getNets] {
  set guides [$net getGuides]
  if {![llength $guides]} {
    continue
  }
  puts $channel [$net getName]
  puts $channel "("
  foreach guide $guides {
    set box [$guide getBox]
    puts $channel "[$box xMin] [$box yMin] [$box xMax] [$box yMax] [[$guide getLayer] getName]"
  }
  puts $channel ")"
  incr count
}
close $channel
puts "guides of $count nets written"
