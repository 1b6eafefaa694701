source flow/lib/load.tcl
source flow/lib/checks.tcl
read_db $::env(IN)
read_constraints
source $platform_dir/setRC.tcl
set_routing_layers -signal $min_layer-$max_layer -clock $min_clock_layer-$max_layer

# electrical repair and setup repair on the global placement; slews are held to half of Liberty's
# 320 ps, so that long wires to the pins get buffers
repair_tie_fanout -separation 2 [lindex $tie_high 0]/[lindex $tie_high 1]
repair_tie_fanout -separation 2 [lindex $tie_low 0]/[lindex $tie_low 1]

# A tie cell for each pin of a hardened partition lands in the nearest row, and a partition's edges have
# none: the tile's outer nodelets tie 520 unused relay inputs, whose tie cells went to the center and
# under the far edge, and their nets crossed the inner nodelets, where no horizontal layer is free (global
# routing kept 51,627 overflows). The tied pins on each edge of a partition share one tie cell, placed
# in the row band under that end of the partition, so that their net climbs the edge.
proc group_partition_ties {} {
  global block_macros tie_high tie_low macro_halo
  set block [ord::get_db_block]
  set outputs [dict create [lindex $tie_high 0] [lindex $tie_high 1] [lindex $tie_low 0] [lindex $tie_low 1]]
  set groups {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $outputs $master]} {
      continue
    }
    set net [[$inst findITerm [dict get $outputs $master]] getNet]
    if {$net eq "NULL"} {
      continue
    }
    set loads {}
    foreach term [$net getITerms] {
      if {[$term getInst] ne $inst} {
        lappend loads $term
      }
    }
    if {[llength $loads] != 1 || [llength [$net getBTerms]]} {
      continue
    }
    set load [lindex $loads 0]
    set target [$load getInst]
    if {[[$target getMaster] getName] ni [dict keys $block_macros]} {
      continue
    }
    set pin [$load getBBox]
    set box [$target getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set distances [list W [expr {$x - [$box xMin]}] E [expr {[$box xMax] - $x}] S [expr {$y - [$box yMin]}] \
      N [expr {[$box yMax] - $y}]]
    set side [lindex [lsort -integer -stride 2 -index 1 $distances] 0]
    dict lappend groups [list [$target getName] $side $master] [list $inst $net $load $x]
  }
  set dbu [$block getDbUnitsPerMicron]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  dict for {key members} $groups {
    lassign $key target_name side master
    lassign [lindex $members 0] keep keep_net
    set xs {}
    foreach member $members {
      lassign $member inst net load x
      lappend xs $x
      if {$inst ne $keep} {
        $load disconnect
        $load connect $keep_net
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
      }
    }
    set box [[$block findInst $target_name] getBBox]
    set width [[$keep getMaster] getWidth]
    set x [dict get [list W [$box xMin] E [expr {[$box xMax] - $width}] \
      S [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] N [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}]] $side]
    set y [expr {[$box yMin] - round($macro_halo * $dbu) - $row_height}]
    $keep setLocation $x $y
    $keep setPlacementStatus PLACED
    puts "ties: [llength $members] pins on the $side edge of $target_name share one $master"
  }
}
if {[info exists block_macros]} {
  group_partition_ties
}
estimate_parasitics -placement
repair_design -slew_margin 50
repair_timing -setup -repair_tns 100

# legal placement, and repair of the slews that legalising moved
detailed_placement
estimate_parasitics -placement
repair_design -slew_margin 50
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
check_supplies
check_macros

estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} \
  -digits 1 > $out/reports/place_setup.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/reports/place_electrical.rpt
save_stage 5_place
