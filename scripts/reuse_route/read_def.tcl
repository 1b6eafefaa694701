# A new database from the kit's LEFs, the nodelet's current abstract (LEF), the DEF and the guides that
# write_def.tcl wrote. WORK folder, LEF nodelet abstract, OUT database.
set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $lef_dir/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $lef_dir/fakeregfile_128x64.lef
read_lef $::env(LEF)
read_def $::env(WORK)/in.def
read_guides $::env(WORK)/in.guide
write_db $::env(OUT)
