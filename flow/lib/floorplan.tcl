source flow/lib/load.tcl
source flow/lib/pins.tcl
read_verilog $::env(IN)
link_design $top
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc snap {value grid} {
  return [expr {floor($value / $grid + 1e-9) * $grid}]
}

# outline from the synthesised cells and macros at the set utilization
if {[info exists core_size]} {
  lassign $core_size width height
} else {
  set cell_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } else {
      set cell_area [expr {$cell_area + $area}]
    }
  }
  set core_area [expr {($cell_area + $macro_area) / $utilization}]
  set width [snap [expr {sqrt($core_area * $aspect_ratio)}] 0.432]
  set height [snap [expr {$core_area / $width}] 0.54]
  puts [format "outline: cells %.1f um2, macros %.1f um2, %.1f x %.1f um at %.0f%%" \
    $cell_area $macro_area $width $height [expr {100 * $utilization}]]
}
set die_width [expr {$width + 2 * $core_margin}]
set die_height [expr {$height + 2 * $core_margin}]
initialize_floorplan -site $site -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $width}] [expr {$core_margin + $height}]]
source $platform_dir/openRoad/make_tracks.tcl

# synthesis buffers go, so that repair buffers by placement
remove_buffers

# macros and pins
source flow/$::env(LEVEL)/floorplan.tcl

# taps, with rows kept clear of the macros by the halo
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# scan flops in place of the plain ones, before anything is placed
source flow/lib/scan.tcl
scan_swap

report_design_area
save_stage 2_floorplan
