source flow/lib/load.tcl
source flow/lib/checks.tcl
read_db $::env(IN)
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
source flow/$::env(LEVEL)/clock.tcl
set_routing_layers -signal $min_layer-$max_layer -clock $min_clock_layer-$max_layer

# M2 keeps more room for pin access, since most ASAP7 pins are on M1 and M2. At 0.3 on every layer the
# nodelet kept 525 overflows beside the register-file pins after 50 rounds; at 0.15 it kept 4 after 3.
set_global_routing_layer_adjustment $min_layer-$max_layer 0.15
set_global_routing_layer_adjustment M2 0.35
pin_access
global_route -congestion_iterations 50 -congestion_report_file $out/reports/congestion.rpt -verbose

# Repair on the routed estimate. The first routed nodelet kept 39 scan-enable pins at 0.41 ns against
# 0.32 after repair at a margin of 20%, so the margin is 40%.
estimate_parasitics -global_routing
repair_design -slew_margin 40
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $out/reports/congestion_repair_design.rpt

estimate_parasitics -global_routing
repair_timing -setup -repair_tns 100
repair_hold
# Timing repair takes buffers out and sizes cells down without regard to slew: on the nodelet it left 121
# pins at up to 594 ps against 320 (a BUFx2 driving 50 fF across 60 um), so slews are repaired again.
repair_design -slew_margin 40
global_route -start_incremental
detailed_placement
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
