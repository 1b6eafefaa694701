# The tile's change order: threshold swaps on the routed database, made on the cells themselves with odb, so
# that no wire is touched. Each kit cell's R, L and SL flavours share one layout of pins, so a swapped cell
# keeps its routing. Swaps by repair_timing (commit 3bccbec) took setup on the second tile route from -38.4
# to -23.3 ps on this stage's extraction, but its nets lost their wires (1,746 nets open at sign-off), so
# repair_timing is not used here. The stage checks that no net has lost its wires.
#
# Setup: every combinational cell of the data path of each endpoint below the aim that has a faster flavour
# takes it (R or L to SL), in rounds, until no endpoint is below the aim or no cell is left to swap.
# Hold: a swap on a path whose hold slack then falls below the guard, and below what it was before the
# swaps, is taken back, an RVT cell to LVT first. (A guard on every path below it took back a swap on a
# path that already missed hold by 1.2 ps, and 11 ps of setup with it.)

# in the libraries' time unit, ps
set eco_setup_aim 10.0
set eco_hold_guard 0.0
set eco_rounds 6
set eco_paths 5000

# The routed database is extracted by another session of this stage, started with ECO_EXTRACT naming
# the parasitics file, which writes it and stops. The extractor orders a database's wires in place, and a
# DEF written after it had nine M2 paths with short end segments that the GDS stream joined away (sign-off's
# gds/wires check failed), so the database that this session saves never passes through the extractor.
if {[info exists ::env(ECO_EXTRACT)]} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $::env(ECO_EXTRACT)
  exit
}

proc eco_extract {} {
  global out corners
  file mkdir $out/logs
  exec env ECO_EXTRACT=$out/8_eco_before.spef [info nameofexecutable] -exit -no_init -no_splash \
    -threads $::env(THREADS) flow/lib/eco.tcl > $out/logs/8_eco_extract.log 2>@1
  # one set of extraction rules for all corners, so the extraction is read into each
  foreach corner [dict keys $corners] {
    read_spef -corner $corner $out/8_eco_before.spef
  }
  # The port budgets follow the clock arrivals of the layout, so the constraints are read again on the
  # extraction. Read before it, they left a hold path from net_in_valid 16 ps better here than at sign-off.
  read_constraints
  set_propagated_clock [all_clocks]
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

# Hold is judged at each corner on its own: at the worst corner alone, swaps on the second tile route
# took net_in_valid to a write select of the network buffer from meeting hold at SS to -6.4 ps there, and
# -12.9 ps in shift, while FF stayed the worst. A path from an input port keeps a further margin, since the
# shift mode's budgets are not read here and left such a path 6.5 ps worse than func at sign-off.
set eco_port_hold_margin 10.0

proc hold_ends {corner} {
  global eco_hold_guard eco_port_hold_margin eco_paths
  set found {}
  foreach path_end [find_timing_paths -path_delay min -corner $corner -group_path_count $eco_paths \
    -endpoint_path_count 1 -slack_max [expr {$eco_hold_guard + $eco_port_hold_margin}]] {
    set start [lindex [[$path_end path] pins] 0]
    set guard [expr {([$start is_top_level_port] ? $eco_hold_guard + $eco_port_hold_margin : $eco_hold_guard) * 1e-12}]
    if {[$path_end slack] < $guard} {
      lappend found $path_end
    }
  }
  return $found
}

# {corner/endpoint slack} of the hold paths below their guard
proc hold_below_guard {} {
  global corners
  set found {}
  foreach corner [dict keys $corners] {
    foreach path_end [hold_ends $corner] {
      dict set found $corner/[get_full_name [$path_end pin]] [$path_end slack]
    }
  }
  return $found
}

proc eco_hold_guard {swapped hold_before} {
  global corners
  set block [ord::get_db_block]
  set restored 0
  for {set round 0} {$round < 6} {incr round} {
    set count 0
    set ends {}
    foreach corner [dict keys $corners] {
      foreach path_end [hold_ends $corner] {
        lappend ends $corner $path_end
      }
    }
    foreach {corner path_end} $ends {
      set endpoint $corner/[get_full_name [$path_end pin]]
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

# Then repair_timing, on the extraction: setup by sizing alone, at an aim of 10 ps (its buffering stopped
# with RSZ-0074 while it built trees from the global route, and so did its first move of taking a buffer
# out, before any change, on the second route; so no buffer is taken out either, and if sizing still
# stops, the pass ends and keeps its changes), and hold with buffers at a margin of 4 ps. Sign-off times the chains'
# inputs in func on the core clock, from the registers' mean arrival with no delay, which the flow's
# constraints leave to the shift clocks; hold repair reads that too, or the chain inputs into nodelet 3
# kept -12.2 ps at FF. The cells that repair leaves alone are locked while the new ones are legalised.
# The nets that it touched lost their wires in its incremental global route; they, and the nets of every
# new or moved cell, are routed again, every other wire kept. On the second route, the sizing pass that
# still took buffers out stopped before its first change, yet the stage then reported setup at -11.5 ps
# against -23.3 ps before it (sign-off: -26.8 ps), so the stage's own figures after repair are estimates
# and sign-off's are the ones that count; hold repair mended 136 endpoints; with hold repair alone, 481
# nets were routed again in 20 minutes to 0 violations (runs/r11).
set eco_hold_margin 4

# Drivers over their slew limit on the extraction take the next drive strength of their cell, in
# rounds: on the second route with a rebuilt nodelet's views, 37 top inverters sized for the old
# nodelet's input pins (2 to 3 fF) drove pins of 17 to 24 fF at up to 409 ps against 320. Each keeps its
# net, whose wire is then routed again with the other touched nets.
set eco_slew_rounds 4

proc larger_master {master} {
  if {![regexp {^(.+)x(p?)(\d+)(f?)_ASAP7_75t_(R|L|SL)$} [$master getName] -> root point drive strong flavour]} {
    return ""
  }
  set now [expr {$point eq "p" ? "0.$drive" : $drive}]
  set best ""
  set best_drive 0
  foreach lib [[ord::get_db] getLibs] {
    foreach candidate [$lib getMasters] {
      if {![regexp {^(.+)x(p?)(\d+)(f?)_ASAP7_75t_(R|L|SL)$} [$candidate getName] -> c_root c_point c_drive c_strong c_flavour]} {
        continue
      }
      set drive_value [expr {$c_point eq "p" ? "0.$c_drive" : $c_drive}]
      if {$c_root eq $root && $c_flavour eq $flavour && $drive_value > $now &&
          ($best eq "" || $drive_value < $best_drive)} {
        set best $candidate
        set best_drive $drive_value
      }
    }
  }
  return $best
}

proc slew_violators {} {
  sta::with_output_to_variable text {report_check_types -max_slew -violators}
  set pins {}
  foreach line [split $text \n] {
    if {[regexp {^(\S+)\s+[-0-9.e]+\s+[-0-9.e]+\s+(-[0-9.e]+) \(VIOLATED\)} $line -> pin slack]} {
      dict set pins $pin $slack
    }
  }
  return [dict keys $pins]
}

proc eco_slew_sizing {} {
  global eco_slew_rounds
  set sized 0
  for {set round 0} {$round < $eco_slew_rounds} {incr round} {
    set pins [slew_violators]
    set count 0
    foreach name $pins {
      set pin [get_pins -quiet $name]
      if {$pin eq "" || [get_property $pin direction] ne "output"} {
        continue
      }
      set inst [sta::sta_to_db_inst [$pin instance]]
      if {[[$inst getMaster] isBlock]} {
        continue
      }
      set larger [larger_master [$inst getMaster]]
      if {$larger eq ""} {
        continue
      }
      replace_cell [get_cells [get_full_name [$pin instance]]] [$larger getName]
      incr count
    }
    puts "slew round $round: [llength $pins] pins over their limit, $count drivers sized up"
    incr sized $count
    if {!$count} {
      break
    }
  }
  return $sized
}

# Supplies and the clock tree's nets keep their wires unless their own cells changed. The tree's nets
# carry its non-default rule: in r16's first change order, clock nets of neighbouring cells that were routed
# again along the incremental global route kept 661 markers against the rails on M1 and M2 through six passes
# of the router (r16's detailed route had routed them clean).
proc eco_keeps_wire {net} {
  return [expr {[$net getSigType] in {POWER GROUND CLOCK} || [$net isSpecial] ||
    [$net getNonDefaultRule] ne "NULL"}]
}

# {name net} of the signal nets of every placed cell that lies within a micron of a new or moved cell, in
# its row or the rows above and below it
proc eco_neighbour_nets {block before} {
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr {$dbu * 1.0}]
  set bin [expr {$dbu * 5}]
  set grid {}
  set changed {}
  foreach inst [$block getInsts] {
    if {![$inst isPlaced] || [[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set x1 [$box xMin]
    set x2 [$box xMax]
    set ymid [expr {([$box yMin] + [$box yMax]) / 2}]
    for {set column [expr {$x1 / $bin}]} {$column <= $x2 / $bin} {incr column} {
      dict lappend grid $column [list $inst $x1 $x2 [$box yMin] [$box yMax]]
    }
    set name [$inst getName]
    if {![dict exists $before $name] ||
        [dict get $before $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
      lappend changed [list $x1 $x2 [$box yMin] [$box yMax]]
    }
  }
  set row [expr {int(0.27 * $dbu)}]
  set found {}
  foreach box $changed {
    lassign $box x1 x2 y1 y2
    set lx [expr {$x1 - $reach}]
    set hx [expr {$x2 + $reach}]
    set ly [expr {$y1 - $row}]
    set hy [expr {$y2 + $row}]
    for {set column [expr {int($lx) / $bin}]} {$column <= int($hx) / $bin} {incr column} {
      if {![dict exists $grid $column]} {
        continue
      }
      foreach entry [dict get $grid $column] {
        lassign $entry inst ix1 ix2 iy1 iy2
        if {$ix2 < $lx || $ix1 > $hx || $iy2 <= $ly || $iy1 >= $hy} {
          continue
        }
        foreach term [$inst getITerms] {
          set net [$term getNet]
          if {$net ne "NULL" && ![eco_keeps_wire $net]} {
            dict set found [$net getName] $net
          }
        }
      }
    }
  }
  return $found
}

# The nodelets' inputs keep the 13 ps hold margin of constraints/tile/hold_margins.sdc here too. r17's change
# order repaired them against 20 ps, to cover the 0.60 ps by which flat timing had missed hold at FF on r16; that
# put a delay cell (108 ps at SS) and a buffer on mem1_req_ready, and flat timing then missed setup at SS by
# 8.2 ps on the paths from it into nodelet 1, since the nodelet's Liberty setup arcs, like its hold arcs, carry
# none of the 5% derate of its internal paths. The one path that had missed hold went through a pin that hold
# repair had left below its margin without a buffer, which eco_hold_leftovers below mends by itself.

# repair_timing -hold leaves some endpoints below its margin (RSZ-0064) without a buffer on them: r16's change
# order left u_nodelet3/mem_req_ready 5.2 ps below its margin, and flat timing missed hold at FF by 0.60 ps on
# the path through that pin, which the tile's sign-off passed at +8.5 ps. Each endpoint left below the margin
# at the fast corner takes a BUFx2 in front of its pin (about 12 ps at FF and 30 ps at SS), one a round, up to
# three rounds, where setup to the pin has at least the stage's aim and 40 ps to spare at every corner.
set eco_leftover_cell BUFx2_ASAP7_75t_R
set eco_leftover_setup_room 40.0

proc eco_hold_leftovers {} {
  global eco_hold_margin eco_setup_aim eco_leftover_cell eco_leftover_setup_room
  set inserted 0
  for {set round 0} {$round < 3} {incr round} {
    set count 0
    # the paths found are read before any insertion, which deletes them
    set ends {}
    foreach path_end [find_timing_paths -path_delay min -corner fast -group_path_count 50 -endpoint_path_count 1 \
        -slack_max $eco_hold_margin] {
      lappend ends [get_full_name [$path_end pin]] [$path_end slack]
    }
    foreach {name slack} $ends {
      set setup [find_timing_paths -path_delay max -to [get_pins $name] -group_path_count 1]
      set room [expr {[llength $setup] ? [[lindex $setup 0] slack] * 1e12 : 1e6}]
      if {$room < $eco_setup_aim + $eco_leftover_setup_room} {
        puts [format "hold leftover: %s at %.2f ps, left alone (setup %.2f ps)" $name [expr {$slack * 1e12}] $room]
        continue
      }
      set net [get_nets -of_objects [get_pins $name]]
      if {[catch {insert_buffer -buffer_cell $eco_leftover_cell -net $net -load_pins [get_pins $name] \
          -buffer_name eco_hold_$inserted -net_name eco_hold_net_$inserted} message]} {
        puts "hold leftover: $name, no buffer inserted: $message"
        continue
      }
      puts [format "hold leftover: %s at %.2f ps (setup %.2f ps), %s inserted" $name [expr {$slack * 1e12}] \
        $room eco_hold_$inserted]
      incr inserted
      incr count
    }
    if {!$count} {
      break
    }
  }
  puts "hold leftovers: $inserted buffers inserted"
  report_worst_slack -min
}

# The clock tree's non-default rule (double spacing) is taken off every net before the change order's
# detailed route. r16's change order kept the tree's wires, yet the router routed again 97 of the 107 nets
# that carry the rule, and ended with 643 markers through its last passes, in both forms of the stage:
# 382 of them the rule's spacing between those nets and the M1 and M2 rails, and 51 shorts among the
# rest, against r16's detailed route, which had ended with none. Sign-off holds those nets to the LEF's
# spacing, which the router then holds them to as well. The stage prints how many of the nets' wires the
# router changed.
proc eco_drop_ndr {} {
  set found {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
      $net setNonDefaultRule NULL
      dict set found [$net getName] [eco_wire_figure $net]
    }
  }
  puts "non-default rule taken off [dict size $found] nets"
  return $found
}

proc eco_wire_figure {net} {
  set wire [$net getWire]
  return [expr {$wire eq "NULL" ? "none" : "[$wire length] [$wire count]"}]
}

# the signal nets that the router's marker report names, supplies and special nets left out
proc eco_marked_nets {report} {
  set block [ord::get_db_block]
  set nets {}
  if {![file exists $report]} {
    return $nets
  }
  set stream [open $report]
  foreach line [split [read $stream] "\n"] {
    if {![regexp {^\s*srcs:\s*(.*)$} $line -> sources]} {
      continue
    }
    foreach source [split $sources " "] {
      if {![regexp {^net:(.+)$} $source -> name]} {
        continue
      }
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        set net [$block findNet [string map {\\ {}} $name]]
      }
      if {$net eq "NULL"} {
        puts "router report names net $name, which the design lacks"
      } elseif {[$net getSigType] ni {POWER GROUND} && ![$net isSpecial]} {
        dict set nets [$net getName] $net
      }
    }
  }
  close $stream
  return $nets
}

# One detailed route of the change order, its messages also kept in logs/8_eco_route_NAME.log. The router
# can stop with DRT-1231 (a pin with no access point) on a cell that the change order did not touch, as
# r15b's and both of r16's change orders did; then the wires of every net on that cell are taken off too,
# and the route is run again, up to three times.
proc eco_detailed_route {name} {
  global out
  set block [ord::get_db_block]
  for {set attempt 1} {1} {incr attempt} {
    file delete -force $out/reports/eco_drc.rpt
    set log $out/logs/8_eco_route_${name}_$attempt.log
    # tee takes the command as a list and substitutes nothing in it
    if {![catch {tee -file $log [list detailed_route -output_drc $out/reports/eco_drc.rpt -verbose 1 \
        -drc_report_iter_step 5 -droute_end_iter 8]} message]} {
      return
    }
    set stream [open $log]
    set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} [read $stream]]
    close $stream
    if {$message ne "DRT-1231" || ![llength $pins] || $attempt >= 3} {
      error "detailed route stopped: $message"
    }
    foreach {line pin} $pins {
      set inst [$block findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
      if {$inst eq "NULL"} {
        error "DRT-1231 names pin $pin, whose cell the design lacks"
      }
      set destroyed 0
      foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && ![$net isSpecial] &&
            [$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
          incr destroyed
        }
      }
      puts "detailed route $name, attempt $attempt: DRT-1231 on $pin; wires taken off the $destroyed nets of [$inst getName]"
    }
  }
}

proc eco_hold_repair {} {
  global out hold_margin eco_hold_margin
  set block [ord::get_db_block]
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  eco_slew_sizing
  est::set_parasitics_src placement
  global_route -start_incremental
  if {[catch {repair_timing -setup -setup_margin 10 -repair_tns 100 -skip_buffering -skip_buffer_removal \
      -skip_gate_cloning} message]} {
    puts "setup repair stopped: $message"
  }
  report_eco_slack "after setup repair by sizing"
  set_input_delay {*}[at_mean_arrival clk] -min 0 -add_delay [get_ports scan_in*]
  # In shift, the network inputs and the even memory channels' inputs are timed on scan_clk_even from
  # its mean arrival with no delay; hold repair reads that too, or net_in_data[76] kept -0.02 ps at FF
  # in shift at sign-off (second route, rebuilt nodelet).
  set_input_delay {*}[at_mean_arrival scan_clk_even] -min 0 -add_delay \
    [get_ports -filter "direction == input" {net_in_* net_out_credit net_out_rx_init mem0_* mem2_*}]
  # repair_hold reads the flow's hold margins (constraints/tile/hold_margins.sdc) after these lines.
  set hold_margin $eco_hold_margin
  repair_hold
  eco_hold_leftovers
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name] &&
        [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] ||
        [dict get $before $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
      foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
          dict set touched [$net getName] $net
        }
      }
    }
  }
  # An untouched pin beside a new or moved cell can be left with no access point while its net keeps its
  # wires: r15b's change order stopped in detailed routing with DRT-1231 on a flop's D pin after hold
  # repair. So the nets of every cell within a micron of a new or moved cell, in its row and the rows
  # above and below, are routed again as well.
  set neighbours [eco_neighbour_nets $block $before]
  set moved_nets [dict size $touched]
  dict for {name net} $neighbours {
    dict set touched $name $net
  }
  puts "hold repair: nets of new or moved cells $moved_nets, with their neighbours' [dict size $touched]"
  set unwired 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2 && [$net getWire] eq "NULL"} {
      dict set touched [$net getName] $net
      incr unwired
    }
  }
  set destroyed 0
  dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    }
  }
  puts "hold repair: [expr {[llength [$block getInsts]] - [dict size $before]}] new cells, [dict size $touched] nets\
    to route ($destroyed wires taken off, $unwired without wires)"
  global_route -end_incremental -congestion_report_file $out/reports/congestion_eco.rpt
  report_eco_slack "after hold repair, on the extraction and the estimates of new nets"
  set rule_nets [eco_drop_ndr]
  # ends before the router's stubborn-tile passes, as the tile's detailed route does (flow/tile/detail_route.tcl)
  # If the router still stops on a pin without access point after three attempts, every signal wire is
  # taken off and the whole tile is routed again along the updated global route, as the nodelet's change
  # order does.
  if {[catch {eco_detailed_route first} message]} {
    puts "$message; every signal wire but the clock tree's is taken off and the tile routed again"
    set destroyed 0
    foreach net [$block getNets] {
      if {[eco_keeps_wire $net]} {
        continue
      }
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr destroyed
      }
    }
    puts "wires taken off $destroyed nets"
    eco_detailed_route whole
  }
  # Markers left: those nets' wires are taken off and routed again from a new global route, once, as the
  # tile's detailed route does.
  set marked [eco_marked_nets $out/reports/eco_drc.rpt]
  if {[dict size $marked]} {
    puts "leftover markers: [dict size $marked] nets routed again"
    global_route -start_incremental
    dict for {name net} $marked {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    global_route -end_incremental -congestion_report_file $out/reports/congestion_eco_markers.rpt
    eco_detailed_route markers
  }
  set changed 0
  dict for {name figure} $rule_nets {
    if {[eco_wire_figure [[ord::get_db_block] findNet $name]] ne $figure} {
      incr changed
    }
  }
  puts "nets that had the non-default rule: $changed of [dict size $rule_nets] with their wires changed by the router"
  check_antennas -report_file $out/reports/eco_antennas.rpt
  global_connect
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

eco_hold_repair
set unwired_routed [unwired_nets]
puts "nets without wires after routing: $unwired_routed"
if {$unwired_routed > $unwired_before} {
  error "the change order left [expr {$unwired_routed - $unwired_before}] nets without wires"
}
