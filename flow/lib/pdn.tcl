source flow/lib/load.tcl
read_db $::env(IN)

source flow/$::env(LEVEL)/pdn.tcl
pdngen

foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $out/reports/grid_$net.rpt
}
save_stage 3_pdn
