proc macros_of {master_name} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend names [$inst getName]
    }
  }
  return [lsort -dictionary $names]
}

proc macro_size {master_name} {
  set master [[ord::get_db] findMaster $master_name]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

proc expect_count {names count what} {
  if {[llength $names] != $count} {
    error "expected $count $what macros, found [llength $names]: $names"
  }
}

set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set core_mid [expr {($core_bottom + $core_top) / 2}]

# macros sit on the M4 track grid, since their pins are M4 shapes on one edge
set macro_grid_x 0.054
set macro_grid_y 0.048
set channel 14.0

# macro groups by hierarchy
set queue_macros {}
set regfile_macros {}
foreach name [macros_of fakeregfile_64x64] {
  if {[regexp {gress} $name]} {
    lappend queue_macros $name
  } else {
    lappend regfile_macros $name
  }
}
expect_count $regfile_macros 8 "register-file"
expect_count $queue_macros 4 "flit-queue"
set egress_macros [lsearch -all -inline $queue_macros *egress*]
set ingress_macros [lsearch -all -inline $queue_macros *ingress*]
set cache_data [macros_of fakeram_256x64]
set cache_tag [macros_of fakeram7_64x21]
expect_count $cache_data 1 "cache data"
expect_count $cache_tag 1 "cache tag"

# register file: a row on the north edge, flush with the inner edge, of four face-to-face pairs
# (MY west, R0 east); each pair holds the same bank of copy A and copy B, which share write data
lassign [macro_size fakeregfile_64x64] rf_width rf_height
set channel_step [expr {ceil(($channel + $rf_width) / $macro_grid_x) * $macro_grid_x}]
set pair_pitch [expr {ceil(($channel_step + $rf_width) / $macro_grid_x) * $macro_grid_x}]
set row_y [snap [expr {$core_top - $rf_height}] $macro_grid_y]
set east_x [snap [expr {$core_right - $rf_width}] $macro_grid_x]
set west_x [expr {$east_x - $channel_step}]
set pair 3
foreach {west east} $regfile_macros {
  if {[string map {copy_a copy_b} $west] ne $east} {
    error "register-file macros $west and $east are not one bank of both copies"
  }
  set pair_east_x [expr {$east_x - $pair * $pair_pitch}]
  place_macro -macro_name $west -location [list [expr {$pair_east_x - $channel_step}] $row_y] -orientation MY
  place_macro -macro_name $east -location [list $pair_east_x $row_y] -orientation R0
  incr pair -1
}

# flit queues: two face-to-face pairs stacked under the east end of the row, egress on top, each
# pair being the low and high half of one queue; the gap between stacked macros holds no rows
set stack_gap [expr {2 * $macro_halo}]
set queue_y $row_y
foreach pair [list $egress_macros $ingress_macros] {
  lassign $pair west east
  set queue_y [snap [expr {$queue_y - $stack_gap - $rf_height}] $macro_grid_y]
  place_macro -macro_name $west -location [list $west_x $queue_y] -orientation MY
  place_macro -macro_name $east -location [list $east_x $queue_y] -orientation R0
}

# instruction cache: data and tags face to face in the south-west corner, next to the memory pins
lassign [macro_size fakeram_256x64] data_width data_height
set cache_y [expr {ceil($core_bottom / $macro_grid_y) * $macro_grid_y}]
place_macro -macro_name [lindex $cache_data 0] -location [list $core_left $cache_y] -orientation MY
set tag_x [expr {ceil(($core_left + $data_width + $channel) / $macro_grid_x) * $macro_grid_x}]
place_macro -macro_name [lindex $cache_tag 0] -location [list $tag_x $cache_y] -orientation R0
lassign [macro_size fakeram7_64x21] tag_width tag_height
set south_pins_from [expr {$tag_x + $tag_width + $macro_halo + 2.0}]

# inner edge, north half: own link, egress above ingress
set link_pins [concat \
  [ports_matching ingress_valid ingress_head ingress_data* ingress_credit] \
  [ports_matching egress_valid egress_head egress_data* egress_credit]]
place_pin_row $link_pins east M6 [expr {$core_mid + 1.0}] [expr {$core_top - 1.0}]

# outer edge, north half: the neighbour's link, each bit at the height of the same bit of the own link
set relay_outer_pins {}
foreach name $link_pins {
  lappend relay_outer_pins [string map {ingress_ relay_outer_ingress_ egress_ relay_outer_egress_} $name]
}
place_pin_row $relay_outer_pins west M6 [expr {$core_mid + 1.0}] [expr {$core_top - 1.0}]

# inner edge, south half: the relayed link toward the switch
set relay_inner_pins [ports_matching relay_inner_ingress_* relay_inner_egress_*]
place_pin_row $relay_inner_pins east M6 [expr {$core_bottom + 1.0}] [expr {$core_mid - 1.0}]

# south edge: memory channel beside the cache, then clocks, reset, test, scan, configuration
set south_pins [concat \
  [ports_matching mem_req_*] [ports_matching mem_rsp_*] [ports_matching mem_idle] \
  [ports_matching clk scan_clk rst_n test_mode scan_en] [ports_matching scan_in* scan_out*] \
  [ports_matching cfg_*] [ports_matching nodelet_id*]]
place_pin_row $south_pins south M5 $south_pins_from [expr {$core_right - 1.0}]

set placed [expr {[llength $link_pins] + [llength $relay_outer_pins] + [llength $relay_inner_pins] + [llength $south_pins]}]
if {$placed != [llength [$block getBTerms]]} {
  error "placed $placed of [llength [$block getBTerms]] pins"
}
