# The tile's global route. It follows the library's stage (flow/lib/global_route.tcl), which the nodelet keeps,
# with one change in its timing repair; see below.
source flow/lib/load.tcl
source flow/lib/checks.tcl
read_db $::env(IN)
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
source flow/$::env(LEVEL)/clock.tcl
set_routing_layers -signal $min_layer-$max_layer -clock $min_clock_layer-$max_layer

# M2 keeps more room for pin access, as in the nodelet.
set_global_routing_layer_adjustment $min_layer-$max_layer 0.15
set_global_routing_layer_adjustment M2 0.35
pin_access

global_route -congestion_iterations 50 -congestion_report_file $out/reports/congestion.rpt -verbose

# Long top nets cross the nodelets, and repair_design puts their wire buffers on the route, in the strip
# above a nodelet, where no free site lies within the legaliser's default reach. With the global route as
# the parasitics' source, repair_design legalises each buffer at once and stops there (DPL-0036 on four
# BUFx16f above nodelets 1 and 2 in r19, and again on two more in each of five further rounds). So the new
# nets are estimated from placement, as in the timing repair below, and the buffers are legalised
# afterwards with a reach of 150 by 110 um, which takes them to the center or the band under the nodelets.
estimate_parasitics -global_routing
est::set_parasitics_src placement
global_route -start_incremental
repair_design -slew_margin 40
detailed_placement -max_displacement {150 110}
global_route -end_incremental -congestion_report_file $out/reports/congestion_repair_design.rpt

# Timing repair reads every existing net on its global route. With the global route as the parasitics'
# source, the resizer routes the nets that it touched again after each buffer that it adds: on the tile
# the hold repair after global routing (1,757 endpoints) spent over 40 minutes in that incremental router
# without finishing its first pass. So the nets that repair touches are estimated from placement while it
# runs, the other nets keep the parasitics of their global route, and the router takes every change in one
# incremental round at the end.
estimate_parasitics -global_routing
est::set_parasitics_src placement
global_route -start_incremental
repair_timing -setup -repair_tns 100
repair_hold
# Timing repair takes buffers out and sizes cells down without regard to slew, so slews are repaired again.
repair_design -slew_margin 40
detailed_placement -max_displacement {150 110}
global_route -end_incremental -congestion_report_file $out/reports/congestion_repair_timing.rpt

# Nets from the south band under the inner nodelets into the center can only leave the band at its ends, and
# the global router takes some of them round the nodelet, through the channel beside it and the strip above
# it. Repair on placement estimates does not see that: in r19 a 90 um net from u_nodelet2's relay logic had
# guides from x = 415 to 564 um and back, 81 fF and 940 ps, and setup read -921 ps here. So one more setup
# repair reads the global route itself, which the resizer routes again after each change, at the few
# endpoints left.
estimate_parasitics -global_routing
report_worst_slack -max
for {set round 1} {$round <= 3} {incr round} {
  if {![catch {repair_timing -setup -repair_tns 100 -skip_buffer_removal -max_iterations 400} message]} {
    break
  }
  puts "repair on the global route, round $round, stopped: $message"
  detailed_placement -max_displacement {150 110}
}
global_route -start_incremental
detailed_placement -max_displacement {150 110}
global_route -end_incremental -congestion_report_file $out/reports/congestion_repair_route.rpt

check_placement -verbose
global_connect
check_supplies
estimate_parasitics -global_routing
report_design_area
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} \
  -digits 1 > $out/reports/grt_setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} \
  -digits 1 > $out/reports/grt_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/reports/grt_electrical.rpt
write_guides $out/7_grt.guide
save_stage 7_grt
