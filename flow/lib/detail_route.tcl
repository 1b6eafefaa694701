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
detailed_route -output_drc $out/reports/route_drc.rpt -output_maze $out/reports/route_maze.log -verbose 1 \
  -drc_report_iter_step 5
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
