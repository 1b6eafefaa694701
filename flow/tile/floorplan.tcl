proc instances_of {master_name} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend names [$inst getName]
    }
  }
  return [lsort -dictionary $names]
}

proc on_grid {value pitch phase direction} {
  set steps [expr {($value - $phase) / $pitch}]
  set steps [expr {$direction eq "up" ? ceil($steps - 1e-6) : floor($steps + 1e-6)}]
  return [expr {round(($steps * $pitch + $phase) * 1000) / 1000.0}]
}

proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

set core [$block getCoreArea]
set core_left [microns [$core xMin]]
set core_bottom [microns [$core yMin]]
set core_right [microns [$core xMax]]
set core_top [microns [$core yMax]]

set nodelets [instances_of nodelet]
if {[llength $nodelets] != 4} {
  error "expected 4 nodelets, found [llength $nodelets]: $nodelets"
}
set nodelet_master [[ord::get_db] findMaster nodelet]
set nodelet_width [microns [$nodelet_master getWidth]]

# Nodelets stand on the south band and are put on the M5 and M6 track grids, so that their pins lie on
# the top's tracks. A mirrored nodelet's M5 tracks fall half a pitch away, so it sits on a shifted grid.
set track_x 0.048
set track_y 0.064
set nodelet_y [on_grid [expr {$core_bottom + $band_rows * $row_height + $macro_halo}] $track_y 0 up]
set west_x [list [on_grid $core_left $track_x 0 up]]
lappend west_x [on_grid [expr {[lindex $west_x 0] + $nodelet_width + $channel}] $track_x 0 up]
set east_x [list [on_grid [expr {$core_right - $nodelet_width}] $track_x 0.024 down]]
set east_x [linsert $east_x 0 [on_grid [expr {[lindex $east_x 0] - $channel - $nodelet_width}] $track_x 0.024 down]]
foreach name $nodelets x [concat $west_x $east_x] orientation {R0 R0 MY MY} {
  place_macro -macro_name $name -location [list $x $nodelet_y] -orientation $orientation
}
if {$nodelet_y + [microns [$nodelet_master getHeight]] > $core_top} {
  error "nodelets reach above the core"
}

# channels and the center between them
set center_left [expr {[lindex $west_x 1] + $nodelet_width + $channel}]
set center_right [expr {[lindex $east_x 0] - $channel}]
set channels [list \
  [list [expr {[lindex $west_x 0] + $nodelet_width}] [lindex $west_x 1]] \
  [list [expr {[lindex $west_x 1] + $nodelet_width}] $center_left] \
  [list $center_right [lindex $east_x 0]] \
  [list [expr {[lindex $east_x 0] + $nodelet_width}] [lindex $east_x 1]]]

# Channels hold no cells, since rows this short beside a macro get no taps. The tap step cuts rows
# only around macros, so the rows are cut at the channels here, and a blockage keeps the placer out.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_edges [list [$core xMin]]
foreach span $channels {
  lassign $span from to
  puts [format "channel %.3f to %.3f um, %.3f um wide" $from $to [expr {$to - $from}]]
  odb::dbBlockage_create $block [expr {round($from * $dbu)}] [$core yMin] [expr {round($to * $dbu)}] [$core yMax]
  lappend row_edges [expr {round($from * $dbu)}] [expr {round($to * $dbu)}]
}
lappend row_edges [$core xMax]
foreach row [$block getRows] {
  set name [$row getName]
  set site_master [$row getSite]
  set orient [$row getOrient]
  set origin [$row getOrigin]
  set row_x [lindex $origin 0]
  set row_y [lindex $origin 1]
  odb::dbRow_destroy $row
  foreach {from to} $row_edges {
    set first [expr {($from - $row_x + $site_width - 1) / $site_width}]
    set count [expr {($to - $row_x) / $site_width - $first}]
    odb::dbRow_create $block ${name}_$first $site_master [expr {$row_x + $first * $site_width}] $row_y \
      $orient HORIZONTAL $count $site_width
  }
}

# overflow queue: the two halves back to back at the foot of the center, pins facing the switch logic
# on either side (R0 has its pins on the west edge)
set overflow [instances_of fakeregfile_128x64]
set low_half [lsearch -inline $overflow *u_low_half*]
set high_half [lsearch -inline $overflow *u_high_half*]
if {$low_half eq "" || $high_half eq ""} {
  error "overflow queue macros not found: $overflow"
}
set overflow_master [[ord::get_db] findMaster fakeregfile_128x64]
set overflow_width [microns [$overflow_master getWidth]]
set center_middle [expr {($center_left + $center_right) / 2}]
set overflow_y [on_grid $nodelet_y 0.048 0 up]
place_macro -macro_name $low_half -orientation R0 \
  -location [list [on_grid [expr {$center_middle - $overflow_width}] 0.054 0 down] $overflow_y]
place_macro -macro_name $high_half -orientation MY \
  -location [list [on_grid $center_middle 0.054 0 down] $overflow_y]

# the top's own cells go into the center and the band under the nodelets
set nodelet_area [expr {4 * $nodelet_width * [microns [$nodelet_master getHeight]]}]
set channel_area [expr {4 * $channel * ($core_top - $core_bottom)}]
set free_area [expr {($core_right - $core_left) * ($core_top - $core_bottom) - $nodelet_area - $channel_area}]
set own_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] ne "nodelet"} {
    set own_area [expr {$own_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
}
set own_utilization [expr {$own_area / $free_area}]
puts [format "center %.3f to %.3f um; top cells and macros %.0f um2 in %.0f um2, %.1f%%" \
  $center_left $center_right $own_area $free_area [expr {100 * $own_utilization}]]
if {$own_utilization < 0.25 || $own_utilization > 0.35} {
  error "the top's own utilization has left 25 to 35%: set center_width again"
}

# relay pins of neighbouring nodelets must face each other straight across the channel
set misaligned 0
foreach {outer inner} [list [lindex $nodelets 0] [lindex $nodelets 1] [lindex $nodelets 3] [lindex $nodelets 2]] {
  set inner_inst [$block findInst $inner]
  foreach term [[$block findInst $outer] getITerms] {
    set pin [[$term getMTerm] getName]
    if {![regexp {^(egress|ingress)_} $pin]} {
      continue
    }
    set partner [$inner_inst findITerm relay_outer_$pin]
    set from [$term getBBox]
    set to [$partner getBBox]
    set gap [expr {max([$to xMin] - [$from xMax], [$from xMin] - [$to xMax])}]
    if {[$from yMin] != [$to yMin] || [microns $gap] > $channel + 0.5} {
      puts "relay pin $inner/relay_outer_$pin does not face $outer/$pin"
      incr misaligned
    }
  }
}
puts "relay pins across the channels: $misaligned misaligned"

# south edge under each nodelet: its memory channel and chains, each pin straight under the nodelet's own
set die_bottom [microns [[$block getDieArea] yMin]]
set off_track 0
foreach name $nodelets index {0 1 2 3} {
  foreach term [[$block findInst $name] getITerms] {
    set pin [[$term getMTerm] getName]
    if {[regexp {^mem_(.*)$} $pin -> rest]} {
      set port mem${index}_$rest
    } elseif {[regexp {^scan_(in|out)\[(\d+)\]$} $pin -> direction bit]} {
      set port scan_$direction\[[expr {8 * $index + $bit}]\]
    } else {
      continue
    }
    set x [microns [expr {([[$term getBBox] xMin] + [[$term getBBox] xMax]) / 2}]]
    if {abs(fmod($x - 0.012 + 1e-6, $track_x)) > 2e-6} {
      incr off_track
    }
    place_pin -pin_name $port -layer M5 -location [list $x [expr {$die_bottom + 0.2}]] -pin_size {0.024 0.4} \
      -force_to_die_boundary
  }
}
if {$off_track} {
  error "$off_track nodelet pins lie off the top's M5 tracks"
}

# south center: clocks, reset, test and the top's chains, either side of the overflow queue
set overflow_left [on_grid [expr {$center_middle - $overflow_width}] 0.054 0 down]
set overflow_right [expr {[on_grid $center_middle 0.054 0 down] + $overflow_width}]
place_pin_row [ports_matching clk scan_clk_even scan_clk_odd rst_n test_mode scan_en tile_id*] south M5 \
  [expr {$center_left + 1.0}] [expr {$overflow_left - 1.0}]
set top_chains {}
foreach chain {32 33 34 35} {
  lappend top_chains scan_in\[$chain\] scan_out\[$chain\]
}
place_pin_row $top_chains south M5 \
  [expr {$overflow_right + 1.0}] [expr {$center_right - 1.0}]

# north center: network input on the west half, output on the east half
place_pin_row [ports_matching net_in_*] north M5 [expr {$center_left + 1.0}] [expr {$center_middle - 1.0}]
place_pin_row [ports_matching net_out_*] north M5 [expr {$center_middle + 1.0}] [expr {$center_right - 1.0}]

set unplaced {}
foreach term [$block getBTerms] {
  if {![llength [$term getBPins]]} {
    lappend unplaced [$term getName]
  }
}
if {[llength $unplaced]} {
  error "[llength $unplaced] pins unplaced: [lrange $unplaced 0 9]"
}
