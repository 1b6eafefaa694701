source flow/lib/load.tcl
source flow/lib/checks.tcl
read_db $::env(IN)

# fillers close every row; decaps stay out, since they are placed after routing
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}
check_placement -verbose
global_connect
check_supplies
report_design_area

save_stage 8_finish
write_def $out/8_finish.def
write_verilog -remove_cells {FILLER* TAPCELL*} $out/8_finish.v
