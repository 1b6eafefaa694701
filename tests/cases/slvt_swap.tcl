# A copy of a database with every cell that has an SLVT twin swapped to it, far above the
# specification's share; scripts/slvt_share.tcl must reject it.
read_db $::env(DATABASE)
set db [ord::get_db]
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {![regsub {_ASAP7_75t_[RL]$} $name {_ASAP7_75t_SL} twin_name]} {
    continue
  }
  set twin [$db findMaster $twin_name]
  if {$twin ne "NULL" && $twin ne ""} {
    $inst swapMaster $twin
    incr swapped
  }
}
puts "swapped $swapped cells to SLVT"
write_db $::env(OUTPUT)
