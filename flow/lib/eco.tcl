source flow/lib/load.tcl
source flow/lib/checks.tcl
read_db $::env(IN)
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
source flow/$::env(LEVEL)/clock.tcl
set_routing_layers -signal $min_layer-$max_layer -clock $min_clock_layer-$max_layer

# One repair round on the routed database, read on its own extraction. The kit has one set of
# extraction rules, so the extracted file is read into each corner (extraction alone annotates only the
# first, and the fast corner then showed 793 false hold misses). Cells that repair leaves alone are
# locked while the new ones are legalised. A detailed route of the touched nets alone, with the other
# wires kept, did not converge on the nodelet (over a million markers in its first round), so every
# signal wire is taken off and the whole design is routed again along the updated global route.
proc eco_repair_round {} {
  global out platform_dir corners hold_margin
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $out/8_eco_before.spef
  foreach corner [dict keys $corners] {
    read_spef -corner $corner $out/8_eco_before.spef
  }
  puts "before repair:"
  report_worst_slack -max
  report_worst_slack -min
  report_check_types -max_slew -max_capacitance -violators

  set block [ord::get_db_block]
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  global_route -start_incremental
  repair_design -slew_margin 10
  # The new route moves slack by some 7 ps either way, so repair aims 10 ps above zero. On a nodelet
  # rebuilt with its link outputs budgeted at 250 ps, this pass stopped at once with RSZ-0074 (the global
  # route of the net from relay_inner_egress_data[126]'s register reached one of its two loads) while
  # buffering, and so did a pass that only takes buffers out; then its error is printed and the stage
  # goes on to the next pass. Buffer removal is left out: on the nodelet of commit d8a371a it crashed the
  # stage (signal 11 in Resizer::stitchTrees, from UnbufferMove), which no catch can stop.
  if {[catch {repair_timing -setup -setup_margin 10 -repair_tns 100 -skip_buffer_removal} message]} {
    puts "repair pass stopped: $message"
  }
  # At that aim the second pass's sign-off kept one port path (cfg_addr[1] to spill_base[0]) at +0.07 ps in
  # func and -0.03 ps in shift, whose constraints this stage does not read; at an aim of 20 ps the repair
  # stopped with RSZ-0074 while buffering from the global route. A further pass of sizing, threshold swaps
  # and pin swaps alone aims 20 ps above zero, with no buffer taken out either, since that move builds
  # the same trees from the global route. If it stops, its error is printed and the stage goes on with
  # the first pass's result.
  if {[catch {repair_timing -setup -setup_margin 20 -repair_tns 100 -skip_buffering -skip_buffer_removal \
      -skip_gate_cloning} message]} {
    puts "sizing-only repair pass stopped: $message"
  }
  report_worst_slack -max
  repair_hold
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
  global_route -end_incremental -congestion_report_file $out/reports/congestion_eco.rpt
  puts "after repair, on the extraction and the estimates of new nets:"
  report_worst_slack -max
  report_worst_slack -min

  set destroyed 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
      continue
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    }
  }
  puts "wires taken off $destroyed nets"
  detailed_route -output_drc $out/reports/eco_drc.rpt -verbose 1 -drc_report_iter_step 5
  check_antennas -report_file $out/reports/eco_antennas.rpt
  global_connect
}

source flow/$::env(LEVEL)/eco.tcl

save_stage 8_eco
