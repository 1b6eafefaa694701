source flow/lib/load.tcl
source flow/lib/checks.tcl
read_db $::env(IN)
read_constraints
source $platform_dir/setRC.tcl
set_routing_layers -signal $min_layer-$max_layer -clock $min_clock_layer-$max_layer
source flow/$::env(LEVEL)/clock.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The memories leave the clock net while the tree is built, so that the tree builder does not put them
# on a macro tree of their own ahead of the registers that feed them.
# (the tile's constraints name their memory channels' clocks memory_clocks, so this list has its own name)
set memory_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $kit_macros} {
    continue
  }
  foreach term [$inst getITerms] {
    if {[[$term getMTerm] getSigType] eq "CLOCK" || [[$term getMTerm] getName] eq "clk"} {
      if {[$term getNet] ne "NULL"} {
        lappend memory_clock_pins $term [$term getNet]
        $term disconnect
      }
    }
  }
}
puts "memory clock pins held off the tree: [expr {[llength $memory_clock_pins] / 2}]"

clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -sink_clustering_enable \
  -repair_clock_nets

# Each memory clock pin gets a large buffer of its own at the pin, fed from the input net of a leaf
# buffer near it, so that it is clocked with the registers around it. A memory's clock pin loads like
# forty registers: on a leaf net it arrived 150 ps after them, and from a buffer beside the leaf buffer
# 140 ps after them, through 80 um of wire. A leaf buffer drives registers itself; one that drives only
# clock gates is no leaf, since a memory behind it would be clocked before the gated registers. The
# nearest leaf buffer can hang high in the tree: a register-file macro fed from a level-3 net was
# clocked 100 ps before the register that writes it. So of the nearest leaf buffers the one whose input
# arrives closest to the usual leaf input is taken, at 0.2 ps a micron of distance. No net of the tree
# feeds more than two memory buffers, since a shared net slowed its other leaves by 60 ps.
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
        set master [[$load getInst] getMaster]
        if {![$load isOutputSignal] && ![string match BUF* [$master getName]] &&
            ![string match ICG* [$master getName]]} {
          set leaf 1
        }
      }
      if {$leaf} {
        lappend found $inst
      }
      lappend pending $output
    }
  }
  return $found
}

# the slow corner's arrival of the core clock at a pin, in ps
proc clock_input_arrival {pin_name} {
  set arrivals [::clock_arrival::at_vertex [lindex [[get_pins $pin_name] vertices] 0] rise 1]
  if {![dict exists $arrivals clk slow]} {
    error "no arrival of clk at $pin_name"
  }
  return [expr {[dict get $arrivals clk slow] * 1e12}]
}

set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement
sta::worst_slack_cmd max

set memory_buffer [[ord::get_db] findMaster $memory_clock_buffer]
set feeds {}
set index 0
set leaves_of {}
foreach {term net} $memory_clock_pins {
  if {![dict exists $leaves_of [$net getName]]} {
    set leaves {}
    foreach buffer [leaf_buffers $net] {
      lappend leaves [list $buffer [clock_input_arrival [$buffer getName]/A]]
    }
    if {![llength $leaves]} {
      error "the tree of [$net getName] has no leaf buffer"
    }
    dict set leaves_of [$net getName] $leaves
  }
  set leaves [dict get $leaves_of [$net getName]]
  set usual [lindex [lsort -real [lmap leaf $leaves {lindex $leaf 1}]] [expr {[llength $leaves] / 2}]]
  set box [$term getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set ranked {}
  foreach leaf $leaves {
    lassign $leaf buffer arrival
    lassign [$buffer getLocation] buffer_x buffer_y
    set distance [expr {(abs($buffer_x - $x) + abs($buffer_y - $y)) / double($dbu)}]
    lappend ranked [list $distance [[$buffer findITerm A] getNet] $arrival]
  }
  set best ""
  set considered {}
  foreach item [lsort -real -index 0 $ranked] {
    lassign $item distance candidate arrival
    if {[dict exists $feeds $candidate] && [dict get $feeds $candidate] >= 2 || $candidate in $considered} {
      continue
    }
    lappend considered $candidate
    if {[llength $considered] > 8} {
      break
    }
    set score [expr {abs($arrival - $usual) + 0.2 * $distance}]
    if {$best eq "" || $score < [lindex $best 0]} {
      set best [list $score $candidate $arrival $distance]
    }
  }
  if {$best eq ""} {
    error "no free leaf input near [[$term getInst] getName]"
  }
  lassign $best score feed arrival distance
  dict incr feeds $feed
  set buffer [odb::dbInst_create $block $memory_buffer "clock_memory_$index"]
  set leaf [odb::dbNet_create $block "clock_memory_net_$index"]
  $leaf setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $leaf
  $term connect $leaf
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts [format "%s/%s: clocked from %s, %.1f ps at its input against a usual %.1f, %.0f um away" \
    [[$term getInst] getName] [[$term getMTerm] getName] [$feed getName] $arrival $usual $distance]
  incr index
}

# The port budgets follow the built tree, so the constraints are read again before repair.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement
detailed_placement

# each memory clock pin against the mean of the registers, at the slow corner
proc report_memory_clock_pins {memory_clock_pins} {
  set register_mean [mean_clock_arrival clk slow]
  foreach {term net} $memory_clock_pins {
    set pin_name [[$term getInst] getName]/[[$term getMTerm] getName]
    set arrival [clock_input_arrival $pin_name]
    puts [format "memory clock %s: %.1f ps, registers' mean %.1f ps" $pin_name $arrival $register_mean]
  }
}
estimate_parasitics -placement
if {[catch {report_memory_clock_pins $memory_clock_pins} message]} {
  puts $::errorInfo
  error $message
}

if {[info exists balance_pins]} {
  save_stage 6_cts_tree
  source flow/lib/balance.tcl
  balance_partitions
}

estimate_parasitics -placement
report_clock_skew
repair_design -slew_margin 30
repair_timing -setup -repair_tns 100
repair_hold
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
