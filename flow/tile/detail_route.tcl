source flow/lib/load.tcl
read_db $::env(IN)
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_routing_layers -signal $min_layer-$max_layer -clock $min_clock_layer-$max_layer

if {![grt::have_routes]} {
  error "the database holds no global route"
}

# The router's passes end before its stubborn-tile passes. On the tile those grew past the machine's
# 47 GB within one pass and were killed, with 47 markers between M3 signal wires and the supply via
# stacks left since the seventh pass. The router runs the pass numbered -droute_end_iter too, so 8 ends
# with the last pass on the guides' tiles.
set route_passes 8
detailed_route -output_drc $out/reports/route_drc.rpt -output_maze $out/reports/route_maze.log -verbose 1 \
  -drc_report_iter_step 5 -droute_end_iter $route_passes

# signal nets named in the router's markers
proc marked_nets {report} {
  set block [ord::get_db_block]
  set nets {}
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
        continue
      }
      if {[$net getSigType] ni {POWER GROUND} && ![$net isSpecial]} {
        dict set nets [$net getName] $net
      }
    }
  }
  close $stream
  return $nets
}

# markers left: those nets' wires are taken off and routed again from new guides
for {set round 1} {$round <= 2} {incr round} {
  # the router writes no report when it ends with no marker
  if {![file exists $out/reports/route_drc.rpt]} {
    break
  }
  set nets [marked_nets $out/reports/route_drc.rpt]
  if {[dict size $nets] == 0} {
    break
  }
  puts "leftover markers, round $round: [dict size $nets] nets routed again"
  global_route -start_incremental
  dict for {name net} $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental -congestion_report_file $out/reports/congestion_route_$round.rpt
  detailed_route -output_drc $out/reports/route_drc.rpt -verbose 1 -drc_report_iter_step 5 \
    -droute_end_iter $route_passes
}
check_antennas -report_file $out/reports/route_antennas.rpt

# every signal net must be routed
set unrouted 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  if {[$net getWire] eq "NULL"} {
    incr unrouted
  }
}
if {$unrouted} {
  error "$unrouted nets have no wires"
}
report_design_area
save_stage 7_route
