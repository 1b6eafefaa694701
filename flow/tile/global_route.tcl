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

# The south band's ends under the inner nodelets are the only ways from the band into the center. Routed
# for congestion alone, the nodelet buffers' nets from the band were taken round the inner nodelets through
# the channel beside them and the strip above them: in r19 a 90 um net from u_nodelet2's relay logic had
# guides from x = 415 to 564 um and back, 81 fF and 940 ps, and setup read -722 ps before any repair. The
# worst tenth of the nets by slack on the placement's estimate get preference in the congestion rounds.
estimate_parasitics -placement
global_route -congestion_iterations 50 -critical_nets_percentage 10 \
  -congestion_report_file $out/reports/congestion.rpt -verbose

# Long top nets cross the nodelets, and repair_design puts their wire buffers on the route, over a nodelet,
# where no row lies within the legaliser's default reach. With the global route as the parasitics' source,
# repair_design legalises each buffer at once and stopped there (DPL-0036 on four BUFx16f above nodelets 1
# and 2 in r19). So the new nets are estimated from placement, as in the timing repair below, and the
# buffers are legalised afterwards with a reach of 2,000 sites and 400 rows, which takes them to the channels
# above, below and between the nodelets.
estimate_parasitics -global_routing
est::set_parasitics_src placement
global_route -start_incremental
repair_design -slew_margin 40
detailed_placement -max_displacement {2000 400}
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
detailed_placement -max_displacement {2000 400}
global_route -end_incremental -congestion_report_file $out/reports/congestion_repair_timing.rpt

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
