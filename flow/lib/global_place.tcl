source flow/lib/load.tcl
source flow/lib/checks.tcl
read_db $::env(IN)
read_constraints
source $platform_dir/setRC.tcl
set_routing_layers -signal $min_layer-$max_layer -clock $min_clock_layer-$max_layer

# the design must be whole before it is placed
check_macros
check_supplies

global_placement -density $place_density -timing_driven -routability_driven -pad_left 1 -pad_right 1

# chains by placement, then a buffer at every port
source flow/lib/scan.tcl
scan_stitch
buffer_ports -buffer_cell BUFx2_ASAP7_75t_R
check_constrained

estimate_parasitics -placement
report_worst_slack -max
report_tns
save_stage 4_gpl
