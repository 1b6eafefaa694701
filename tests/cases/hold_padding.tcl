# A copy of a database with unconnected hold buffers (HB4xp67, named as the repair names them)
# adding a tenth of its cell area; scripts/hold_buffer_area.tcl must reject it.
read_db $::env(DATABASE)
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE CORE_TIEHIGH CORE_TIELOW}} {
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  }
}
set buffer [$db findMaster HB4xp67_ASAP7_75t_R]
set buffer_area [expr {double([$buffer getWidth]) * [$buffer getHeight] / ($dbu * $dbu)}]
set count [expr {int(ceil(0.10 * $cell_area / $buffer_area))}]
for {set index 0} {$index < $count} {incr index} {
  odb::dbInst_create $block $buffer hold_case$index
}
puts "added $count hold buffers"
write_db $::env(OUTPUT)
