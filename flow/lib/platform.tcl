set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set lef_dir $platform_dir/lef

set site asap7sc7p5t
set row_height 0.27
set tap_cell TAPCELL_ASAP7_75t_R
set tie_high {TIEHIx1_ASAP7_75t_R H}
set tie_low {TIELOx1_ASAP7_75t_R L}

# corner name, Liberty corner and voltage
set corners {slow {SS 0.63} fast {FF 0.77}}

proc flavour_tag {flavour} {
  return [dict get {RVT R LVT L SLVT SL} $flavour]
}

proc cell_libs {corner flavours} {
  global lib_dir
  set libs {}
  foreach flavour $flavours {
    foreach group {AO INVBUF OA SIMPLE} {
      set date [expr {$group eq "INVBUF" ? "220122" : "211120"}]
      lappend libs $lib_dir/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_$date.lib.gz
    }
    lappend libs $lib_dir/asap7sc7p5t_SEQ_${flavour}_${corner}_nldm_220123.lib
  }
  return $libs
}

proc cell_lefs {flavours} {
  global lef_dir
  set lefs {}
  foreach flavour $flavours {
    lappend lefs $lef_dir/asap7sc7p5t_28_[flavour_tag $flavour]_1x_220121a.lef
  }
  return $lefs
}
