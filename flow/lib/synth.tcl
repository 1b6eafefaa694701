yosys -import
source flow/lib/platform.tcl
source flow/$::env(LEVEL)/setup.tcl
set out $::env(OUT_DIR)
file mkdir $out/reports

# libraries as black boxes
set libs [cell_libs SS $synth_flavours]
foreach lib $libs {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}
set macro_libs {}
foreach macro $kit_macros {
  lappend macro_libs $lib_dir/$macro.lib
}
if {[info exists block_macros]} {
  dict for {macro views} $block_macros {
    lappend macro_libs [dict get $views lib]
  }
}
foreach lib $macro_libs {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# elaboration
set slang_args [list -D SYNTHESIS --ignore-assertions --top $top]
dict for {name value} $parameters {
  lappend slang_args -G $name=$value
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $top

# generic synthesis, without ABC and without the kit's adder map; carry chains become parallel
# prefix trees, since a ripple carry over 32 bits takes 1.6 ns at the slow corner
synth -top $top -flatten -noabc -extra-map +/choices/kogge-stone.v
opt -purge

# flops are named after the register they hold
splitnets
yosys rename -wire t:*DFF*

# flops: DFFHQx4 has no scan twin, so it is kept out
set seq_lib [lindex [cell_libs SS [lindex $synth_flavours 0]] end]
dfflibmap -liberty $seq_lib -dont_use DFFHQx4* -dont_use DFFASRHQN* -dont_use DFFL*
opt

# logic mapping for the core clock at the slow corner
set constraints $out/abc.constr
set channel [open $constraints w]
puts $channel "set_driving_cell BUFx2_ASAP7_75t_R"
puts $channel "set_load 3.9"
close $channel
set abc_args [list -D $logic_delay_target -constr $constraints]
foreach lib $libs {
  lappend abc_args -liberty $lib
}
foreach cell {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF* DHL* DLL*} {
  lappend abc_args -dont_use $cell
}
if {[info exists abc_dont_use]} {
  foreach cell $abc_dont_use {
    lappend abc_args -dont_use $cell
  }
}
setundef -zero
abc {*}$abc_args

# netlist clean-up
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
opt_clean -purge

set stat_args {}
foreach lib [concat $libs $macro_libs] {
  lappend stat_args -liberty $lib
}
tee -o $out/reports/synth_check.txt check -mapped
tee -o $out/reports/synth_stat.txt stat {*}$stat_args
write_verilog -noattr -noexpr -nohex -nodec $out/1_synth.v.tmp
file rename -force $out/1_synth.v.tmp $out/1_synth.v
