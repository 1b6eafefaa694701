source flow/lib/platform.tcl
source flow/$::env(LEVEL)/setup.tcl
set out $::env(OUT_DIR)
file mkdir $out/reports
set_thread_count $::env(THREADS)

# physical views
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach lef [cell_lefs $synth_flavours] {
  read_lef $lef
}
foreach macro $kit_macros {
  read_lef $lef_dir/$macro.lef
}
if {[info exists block_macros]} {
  dict for {macro views} $block_macros {
    read_lef [dict get $views lef]
  }
}

# timing views, one corner each for setup and hold
source $platform_dir/liberty_suppressions.tcl
# the kit's fast views carry a few arcs that its slow views lack
suppress_message STA 1111
define_corners {*}[dict keys $corners]
dict for {corner corner_data} $corners {
  lassign $corner_data kit_corner
  foreach lib [cell_libs $kit_corner $synth_flavours] {
    read_liberty -corner $corner $lib
  }
  foreach macro $kit_macros {
    read_liberty -corner $corner $lib_dir/$macro.lib
  }
  if {[info exists block_macros]} {
    dict for {macro views} $block_macros {
      read_liberty -corner $corner [dict get $views lib $corner]
    }
  }
}

# A constraint that names nothing stops the flow. Repair then keeps to the kit's usual cells: the
# fractional drives are barred as in the platform, and flops, latches and clock gates are never added.
proc read_constraints {} {
  global sdc_files
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF* DLL* DHL*}
  foreach file $sdc_files {
    tee -variable text "read_sdc $file"
    foreach line [split $text \n] {
      if {[string match "*not found*" $line]} {
        error "$file: $line"
      }
    }
  }
}

proc save_stage {name} {
  global out
  write_db $out/$name.odb.tmp
  file rename -force $out/$name.odb.tmp $out/$name.odb
}

# Hold repair. A level may free delay cells, which the kit's usual cells bar, and allow more buffers than
# the 15% of its instances that serve by default. A level may also list hold constraints of the flow's own
# (hold_margin_files), which sign-off and the views never read. They are read here, just before each repair,
# with -add_delay only: no stage reads its constraints again after its hold repair, and the sign-off helper
# refuses to set a port's input delay again once another clock's delay on it has a reference pin.
proc repair_hold {} {
  global hold_margin hold_delay_cells hold_buffer_percent hold_margin_files
  if {[info exists hold_margin_files]} {
    foreach file $hold_margin_files {
      read_sdc $file
    }
  }
  if {[info exists hold_delay_cells]} {
    unset_dont_use [get_lib_cells $hold_delay_cells]
  }
  set percent [expr {[info exists hold_buffer_percent] ? $hold_buffer_percent : 15}]
  repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $percent
}
