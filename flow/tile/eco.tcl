# The tile's change order: threshold swaps on the routed database, made on the cells themselves with odb, so
# that no wire is touched. Each kit cell's R, L and SL flavours share one layout of pins, so a swapped cell
# keeps its routing. Swaps by repair_timing (commit 3bccbec) took setup on the second tile route from -38.4
# to -23.3 ps on this stage's extraction, but its nets lost their wires (1,746 nets open at sign-off), so
# repair_timing is not used here. The stage checks that no net has lost its wires.
#
# Setup: every combinational cell of the data path of each endpoint below the aim that has a faster flavour
# takes it (R or L to SL), in rounds, until no endpoint is below the aim or no cell is left to swap.
# Hold: a swap on a path whose hold slack then falls below the guard, and below what it was before the
# swaps, is taken back, an RVT cell to LVT first. (A guard on every path below it took back a swap on a path that already missed hold
# by 1.2 ps, and 11 ps of setup with it.)

# in the libraries' time unit, ps
set eco_setup_aim 10.0
set eco_hold_guard 0.0
set eco_rounds 6
set eco_paths 5000

proc eco_extract {} {
  global out platform_dir corners
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $out/8_eco_before.spef
  # one set of extraction rules for all corners, so the extraction is read into each
  foreach corner [dict keys $corners] {
    read_spef -corner $corner $out/8_eco_before.spef
  }
}

proc faster_master {master} {
  set name [$master getName]
  if {![regsub {_ASAP7_75t_(R|L)$} $name {_ASAP7_75t_SL} faster]} {
    return ""
  }
  set found [[ord::get_db] findMaster $faster]
  return [expr {$found eq "NULL" ? "" : $found}]
}

# nets with two or more pins and no wire
proc unwired_nets {} {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2 && [$net getWire] eq "NULL"} {
      incr count
    }
  }
  return $count
}

# the data path's swappable cells of a path end
proc path_cells {path_end} {
  set found {}
  foreach pin [[$path_end path] pins] {
    if {[$pin is_top_level_port] || [sta::is_clock $pin]} {
      continue
    }
    set inst [sta::sta_to_db_inst [$pin instance]]
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isSequential]} {
      continue
    }
    lappend found $inst
  }
  return [lsort -unique $found]
}

proc report_eco_slack {label} {
  puts "$label:"
  report_worst_slack -max
  report_worst_slack -min
  report_tns
  flush stdout
}

proc eco_setup_swaps {} {
  global eco_setup_aim eco_rounds eco_paths
  set swapped {}
  for {set round 0} {$round < $eco_rounds} {incr round} {
    set ends [find_timing_paths -path_delay max -group_path_count $eco_paths -endpoint_path_count 1 \
      -slack_max $eco_setup_aim]
    if {![llength $ends]} {
      break
    }
    set count 0
    foreach path_end $ends {
      foreach inst [path_cells $path_end] {
        set faster [faster_master [$inst getMaster]]
        if {$faster eq ""} {
          continue
        }
        if {![dict exists $swapped [$inst getName]]} {
          dict set swapped [$inst getName] [[$inst getMaster] getName]
        }
        $inst swapMaster $faster
        incr count
      }
    }
    puts "setup round $round: [llength $ends] endpoints below $eco_setup_aim ps, $count cells swapped"
    report_worst_slack -max
    flush stdout
    if {!$count} {
      break
    }
  }
  return $swapped
}

# {endpoint slack} of the hold paths below the guard
proc hold_below_guard {} {
  global eco_hold_guard eco_paths
  set found {}
  foreach path_end [find_timing_paths -path_delay min -group_path_count $eco_paths -endpoint_path_count 1 \
    -slack_max $eco_hold_guard] {
    dict set found [get_full_name [$path_end pin]] [$path_end slack]
  }
  return $found
}

proc eco_hold_guard {swapped hold_before} {
  global eco_hold_guard eco_paths
  set block [ord::get_db_block]
  set restored 0
  for {set round 0} {$round < 6} {incr round} {
    set count 0
    foreach path_end [find_timing_paths -path_delay min -group_path_count $eco_paths -endpoint_path_count 1 \
      -slack_max $eco_hold_guard] {
      set endpoint [get_full_name [$path_end pin]]
      if {[dict exists $hold_before $endpoint] && [$path_end slack] >= [dict get $hold_before $endpoint] - 0.5e-12} {
        continue
      }
      foreach inst [path_cells $path_end] {
        set name [$inst getName]
        if {![dict exists $swapped $name]} {
          continue
        }
        set original [dict get $swapped $name]
        if {[[$inst getMaster] getName] ne $original} {
          # an RVT cell first steps back to LVT, then to RVT
          set back $original
          regsub {_ASAP7_75t_R$} $original {_ASAP7_75t_L} low
          if {$low ne $original && [[$inst getMaster] getName] ne $low && [[ord::get_db] findMaster $low] ne "NULL"} {
            set back $low
          }
          puts [format "hold guard: %s to %s (%s at %.2f ps)" $name $back $endpoint [expr {[$path_end slack] * 1e12}]]
          $inst swapMaster [[ord::get_db] findMaster $back]
          incr count
        }
      }
    }
    incr restored $count
    if {!$count} {
      break
    }
  }
  puts "hold guard: $restored swaps taken back"
  return $restored
}

set unwired_before [unwired_nets]
eco_extract
report_eco_slack "before the change order"
set hold_before [hold_below_guard]
set swapped [eco_setup_swaps]
eco_hold_guard $swapped $hold_before
set kept 0
set block [ord::get_db_block]
set changed [open $out/reports/eco_swaps.txt w]
dict for {name original} $swapped {
  set now [[[$block findInst $name] getMaster] getName]
  if {$now ne $original} {
    puts $changed "$name $original $now"
    incr kept
  }
}
close $changed
puts "change order: $kept cells swapped to a faster flavour ($out/reports/eco_swaps.txt)"
report_eco_slack "after the change order, on the same extraction"
set unwired_after [unwired_nets]
puts "nets without wires: $unwired_before before, $unwired_after after"
if {$unwired_after > $unwired_before} {
  error "the change order left [expr {$unwired_after - $unwired_before}] nets without wires"
}
