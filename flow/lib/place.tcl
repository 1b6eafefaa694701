source flow/lib/load.tcl
source flow/lib/checks.tcl
read_db $::env(IN)
read_constraints
source $platform_dir/setRC.tcl
set_routing_layers -signal $min_layer-$max_layer -clock $min_clock_layer-$max_layer

# electrical repair and setup repair on the global placement; slews are held to half of Liberty's
# 320 ps, so that long wires to the pins get buffers
repair_tie_fanout -separation 2 [lindex $tie_high 0]/[lindex $tie_high 1]
repair_tie_fanout -separation 2 [lindex $tie_low 0]/[lindex $tie_low 1]
estimate_parasitics -placement
repair_design -slew_margin 50
repair_timing -setup -repair_tns 100

# legal placement, and repair of the slews that legalising moved
detailed_placement
estimate_parasitics -placement
repair_design -slew_margin 50
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
check_supplies
check_macros

estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} \
  -digits 1 > $out/reports/place_setup.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/reports/place_electrical.rpt
save_stage 5_place
