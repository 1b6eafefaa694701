source flow/lib/load.tcl
source flow/lib/checks.tcl
read_db $::env(IN)

# Fillers of every threshold close the rows, each beside cells of its own implant. Decaps stay out,
# since they are placed after routing.
set fillers {}
foreach flavour $synth_flavours {
  set tag [flavour_tag $flavour]
  lappend fillers FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag
}
filler_placement $fillers
check_placement -verbose
global_connect
check_supplies
report_design_area

save_stage 8_finish
write_def $out/8_finish.def
write_verilog -remove_cells {FILLER* TAPCELL*} $out/8_finish.v
