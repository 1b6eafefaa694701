# usage: CELL_MODELS=build/scan/cells.v yosys -q -c tests/scan/cell_models.tcl
# Simulation models of the ASAP7 standard cells, derived from the kit's Liberty functions in place.

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set output $::env(CELL_MODELS)

# logic and sequential cells of every threshold flavour
set clock_gates {}
foreach flavour {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    set date [expr {$group eq "INVBUF" ? "220122" : "211120"}]
    yosys read_liberty -ignore_miss_func $lib_dir/asap7sc7p5t_${group}_${flavour}_TT_nldm_$date.lib.gz
  }
  set sequential $lib_dir/asap7sc7p5t_SEQ_${flavour}_TT_nldm_220123.lib
  yosys read_liberty -ignore_miss_func $sequential
  set channel [open $sequential]
  foreach {-> name} [regexp -all -inline -line {^\s*cell\s*\((ICG\S*)\)} [read $channel]] {
    lappend clock_gates $name
  }
  close $channel
}
yosys write_verilog -noattr $output.tmp

# Liberty describes the clock gates by a state table, which read_liberty drops, so they are written here.
set channel [open $output.tmp a]
foreach name $clock_gates {
  puts $channel "module $name (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg enable;
  always @*
    if (!CLK)
      enable = ENA | SE;
  assign GCLK = CLK & enable;
endmodule"
}

# physical cells without a function
foreach tag {R L SL} {
  set lef [open $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef]
  foreach {-> name} [regexp -all -inline -line {^MACRO\s+((?:TAPCELL|FILLER|DECAP)\S*)} [read $lef]] {
    puts $channel "module $name ();\nendmodule"
  }
  close $lef
}
close $channel
file rename -force $output.tmp $output
