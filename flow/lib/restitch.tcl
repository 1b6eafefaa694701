source flow/lib/scan.tcl

# Chains are stitched at global placement, before the tree exists. Neighbouring flops then often hang
# on different leaf buffers, behind different clock gates, and in shift the later clocked one of a pair
# catches the earlier one's output too soon: on the tile 3,097 of 3,597 hold buffers of the clock stage
# sat on scan inputs. Once the tree is built, each chain keeps its flops, its first and its last, and
# its interior is put in order of leaf buffer, the leaves in the order that they held along the
# placement walk and each leaf's flops by nearest neighbour from the flop before. Only the steps from one leaf to the
# next can then miss hold.

proc buffer_output {inst} {
  if {![string match BUF* [[$inst getMaster] getName]]} {
    return "NULL"
  }
  return [[$inst findITerm Y] getNet]
}

# the scan flop whose scan input a net reaches, through repair buffers
proc next_in_chain {net} {
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        continue
      }
      set inst [$term getInst]
      if {[[$term getMTerm] getName] eq "SI" && [string match SDFH* [[$inst getMaster] getName]]} {
        return $inst
      }
      set output [buffer_output $inst]
      if {$output ne "NULL"} {
        lappend pending $output
      }
    }
  }
  return "NULL"
}

proc trace_chain {chain} {
  set block [ord::get_db_block]
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set order {}
  set seen {}
  while {1} {
    set inst [next_in_chain $net]
    if {$inst eq "NULL"} {
      break
    }
    if {[dict exists $seen [$inst getName]]} {
      error "chain $chain loops at [$inst getName]"
    }
    dict set seen [$inst getName] 1
    lappend order $inst
    set net [[$inst findITerm QN] getNet]
  }
  return $order
}

# buffers left without a load by the new order go, and so do their nets
proc remove_unloaded {nets} {
  set removed 0
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[llength [$net getBTerms]]} {
      continue
    }
    set driver ""
    set loads 0
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      } else {
        incr loads
      }
    }
    if {$loads || $driver eq "" || [buffer_output $driver] eq "NULL"} {
      continue
    }
    set input [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    incr removed
    if {$input ne "NULL"} {
      lappend nets $input
    }
  }
  return $removed
}

proc manhattan {from to} {
  return [expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}]
}

proc chain_length {order} {
  set total 0
  foreach first [lrange $order 0 end-1] second [lrange $order 1 end] {
    incr total [manhattan [inst_center $first] [inst_center $second]]
  }
  return [expr {$total / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc restitch_chains {} {
  global scan_chains scan_first_chain out
  set definitions {}
  set steps 0
  set released {}
  for {set chain $scan_first_chain} {$chain < $scan_first_chain + $scan_chains} {incr chain} {
    set order [trace_chain $chain]
    if {[llength $order] < 3} {
      error "chain $chain traced to [llength $order] flops"
    }

    # From the chain's first flop, the leaf with the flop nearest to the last one placed is taken next,
    # and its flops by nearest neighbour.
    set leaves {}
    foreach inst [lrange $order 1 end-1] {
      dict lappend leaves [[[$inst findITerm CLK] getNet] getName] [list $inst {*}[inst_center $inst]]
    }
    set interior {}
    set last [inst_center [lindex $order 0]]
    set leaf_count [dict size $leaves]
    while {[dict size $leaves]} {
      set best_leaf ""
      set best_distance ""
      dict for {leaf members} $leaves {
        foreach member $members {
          set distance [manhattan $last [lrange $member 1 2]]
          if {$best_distance eq "" || $distance < $best_distance} {
            set best_leaf $leaf
            set best_distance $distance
          }
        }
      }
      set members [dict get $leaves $best_leaf]
      dict unset leaves $best_leaf
      while {[llength $members]} {
        set best 0
        set best_distance ""
        set index 0
        foreach member $members {
          set distance [manhattan $last [lrange $member 1 2]]
          if {$best_distance eq "" || $distance < $best_distance} {
            set best $index
            set best_distance $distance
          }
          incr index
        }
        set member [lindex $members $best]
        set members [lreplace $members $best $best]
        lappend interior [lindex $member 0]
        set last [lrange $member 1 2]
      }
    }
    set new_order [concat [lindex $order 0] $interior [lindex $order end]]
    set moved 0
    set previous_leaf ""
    foreach inst $new_order {
      set leaf [[[$inst findITerm CLK] getNet] getName]
      if {$leaf ne $previous_leaf} {
        incr steps
      }
      set previous_leaf $leaf
    }

    set previous [lindex $new_order 0]
    foreach inst [lrange $new_order 1 end] {
      set input [$inst findITerm SI]
      set net [[$previous findITerm QN] getNet]
      if {[$input getNet] ne $net} {
        lappend released [$input getNet]
        $input disconnect
        $input connect $net
        incr moved
      }
      set previous $inst
    }

    set check [trace_chain $chain]
    if {[llength $check] != [llength $order]} {
      error "chain $chain holds [llength $check] flops after the new order, [llength $order] before"
    }
    lappend definitions [list $chain [lmap inst $new_order {$inst getName}]]
    puts [format "chain %d: %d flops on %d leaves, %d scan inputs moved, %.0f um from flop to flop (%.0f before)" \
      $chain [llength $new_order] $leaf_count $moved [chain_length $new_order] [chain_length $order]]
  }
  puts "restitch: [remove_unloaded $released] repair buffers left without a load removed"
  puts "restitch: $steps steps between leaves in all chains"
  write_chains $out/scan_chains.json $definitions
}
