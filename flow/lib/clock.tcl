source flow/lib/load.tcl
source flow/lib/checks.tcl
read_db $::env(IN)
read_constraints
source $platform_dir/setRC.tcl
set_routing_layers -signal $min_layer-$max_layer -clock $min_clock_layer-$max_layer
source flow/$::env(LEVEL)/clock.tcl
set block [ord::get_db_block]

# The memories leave the clock net while the tree is built, so that the tree builder does not put them
# on a macro tree of their own ahead of the registers that feed them.
set memory_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $kit_macros} {
    continue
  }
  foreach term [$inst getITerms] {
    if {[[$term getMTerm] getSigType] eq "CLOCK" || [[$term getMTerm] getName] eq "clk"} {
      if {[$term getNet] ne "NULL"} {
        lappend memory_clocks $term [$term getNet]
        $term disconnect
      }
    }
  }
}
puts "memory clock pins held off the tree: [expr {[llength $memory_clocks] / 2}]"

clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -sink_clustering_enable \
  -repair_clock_nets

# Each memory clock pin gets a large buffer of its own at the pin, fed from the net that feeds the leaf
# buffer nearest to it, so that it is clocked with the registers around it. A memory's clock pin loads
# like forty registers: on a leaf net it arrived 150 ps after them, and from a buffer beside the leaf
# buffer 140 ps after them, through 80 um of wire. No net of the tree feeds more than two memory buffers,
# since a shared net slowed its other leaves by 60 ps.
proc leaf_buffers {root} {
  set found {}
  set pending [list $root]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        continue
      }
      set inst [$term getInst]
      if {![string match BUF* [[$inst getMaster] getName]] || [string match clkload* [$inst getName]]} {
        continue
      }
      set output [[$inst findITerm Y] getNet]
      set leaf 0
      foreach load [$output getITerms] {
        if {![$load isOutputSignal] && ![string match BUF* [[[$load getInst] getMaster] getName]]} {
          set leaf 1
        }
      }
      if {$leaf} {
        lappend found $inst
      } else {
        lappend pending $output
      }
    }
  }
  return $found
}

set memory_buffer [[ord::get_db] findMaster $memory_clock_buffer]
set feeds {}
set index 0
foreach {term net} $memory_clocks {
  set box [$term getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set ranked {}
  foreach buffer [leaf_buffers $net] {
    lassign [$buffer getLocation] buffer_x buffer_y
    lappend ranked [list [expr {abs($buffer_x - $x) + abs($buffer_y - $y)}] [[$buffer findITerm A] getNet] \
      $buffer_x $buffer_y]
  }
  set feed $net
  foreach item [lsort -integer -index 0 $ranked] {
    lassign $item distance candidate candidate_x candidate_y
    if {![dict exists $feeds $candidate] || [dict get $feeds $candidate] < 2} {
      set feed $candidate
      break
    }
  }
  dict incr feeds $feed
  set buffer [odb::dbInst_create $block $memory_buffer "clock_memory_$index"]
  set leaf [odb::dbNet_create $block "clock_memory_net_$index"]
  $leaf setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $leaf
  $term connect $leaf
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts "[[$term getInst] getName]/[[$term getMTerm] getName]: clocked from [$feed getName]"
  incr index
}

# The port budgets follow the built tree, so the constraints are read again before repair.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement
detailed_placement

if {[info exists balance_pins]} {
  save_stage 6_cts_tree
  source flow/lib/balance.tcl
  balance_partitions
}

estimate_parasitics -placement
report_clock_skew
repair_design -slew_margin 30
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 15
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
check_supplies

estimate_parasitics -placement
report_design_area
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} \
  -digits 1 > $out/reports/cts_setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} \
  -digits 1 > $out/reports/cts_hold.rpt
save_stage 6_cts
