source flow/lib/load.tcl
source flow/lib/checks.tcl
read_db $::env(IN)
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
source flow/$::env(LEVEL)/clock.tcl
set_routing_layers -signal $min_layer-$max_layer -clock $min_clock_layer-$max_layer

source flow/$::env(LEVEL)/eco.tcl

save_stage 8_eco
