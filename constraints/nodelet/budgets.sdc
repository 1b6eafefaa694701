# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# memories with only a typical view
foreach macro {fakeregfile_64x64 fakeram_256x64 fakeram7_64x21} {
  set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$macro]
  set_timing_derate -late -cell_delay 1.10 [get_lib_cells */$macro]
}

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# port groups
set memory_inputs [get_ports {mem_req_ready mem_rsp_valid mem_rsp_data[*] mem_rsp_tag[*] mem_idle}]
set memory_outputs [get_ports {mem_req_valid mem_req_write mem_req_addr[*] mem_req_data[*] mem_req_mask[*] mem_req_tag[*] \
  mem_rsp_ready}]
set link_inputs [get_ports {egress_credit ingress_valid ingress_head ingress_data[*] \
  relay_outer_egress_valid relay_outer_egress_head relay_outer_egress_data[*] relay_inner_egress_credit \
  relay_inner_ingress_valid relay_inner_ingress_head relay_inner_ingress_data[*] relay_outer_ingress_credit}]
set link_outputs [get_ports {egress_valid egress_head egress_data[*] ingress_credit \
  relay_outer_egress_credit relay_inner_egress_valid relay_inner_egress_head relay_inner_egress_data[*] \
  relay_inner_ingress_credit relay_outer_ingress_valid relay_outer_ingress_head relay_outer_ingress_data[*]}]
set control_inputs [get_ports {rst_n nodelet_id[*] cfg_valid cfg_addr[*] cfg_data[*]}]
set test_inputs [get_ports {test_mode scan_en}]

# Budgets inside the nodelet, between pin and port register: 431 ps on the memory channel (a cycle less
# the tile's 450 ps outside, 200 ps of top wiring and the uncertainty), 400 ps on link and control
# inputs, 300 ps on link outputs, half the period on scan ports. The rest of the period, less
# uncertainty, lies outside. Every link output leaves a register through its port buffer; at 400 ps
# the routed nodelet let egress_data[88] out 345 ps after the mean clock arrival, and the switch's
# ingress logic behind it then missed setup at the tile's sign-off by 26.8 ps at SS. At 250 ps the
# nodelet's global-route stage left link outputs at -19.9 ps after repair, their registers placed
# between the flit queue's memory and the port, and its change order could size but not buffer them.
set data_period [get_property [get_clocks $data_clock] period]
set data_margin [dict get {clk 30 scan_clk 100} $data_clock]
set memory_delay [expr {$data_period - $data_margin - 431}]
set link_delay [expr {$data_period - $data_margin - 400}]
set link_output_delay [expr {$data_period - $data_margin - 300}]
set scan_delay [expr {[get_property [get_clocks $scan_clock] period] / 2}]

# delays from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set data_reference [at_mean_arrival $data_clock]
set scan_reference [at_mean_arrival $scan_clock]

set_input_delay {*}$data_reference -max $memory_delay $memory_inputs
set_input_delay {*}$data_reference -min 0 $memory_inputs
set_output_delay {*}$data_reference -max $memory_delay $memory_outputs
set_output_delay {*}$data_reference -min 0 $memory_outputs

set_input_delay {*}$data_reference -max $link_delay [concat $link_inputs $control_inputs]
set_input_delay {*}$data_reference -min 0 [concat $link_inputs $control_inputs]
set_output_delay {*}$data_reference -max $link_output_delay $link_outputs
set_output_delay {*}$data_reference -min 0 $link_outputs

# The test controls change only while every clock is stopped. They are given the tile's tenth of the core
# period outside the tile and 139 ps of wire along the tile's south band, and the rest of the period is
# left to the scan-enable tree.
set_input_delay {*}$data_reference -max 250 $test_inputs
set_input_delay {*}$data_reference -min 0 $test_inputs

set_input_delay {*}$scan_reference -max $scan_delay [get_ports {scan_in[*]}]
set_input_delay {*}$scan_reference -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$scan_reference -max $scan_delay [get_ports {scan_out[*]}]
set_output_delay {*}$scan_reference -min 0 [get_ports {scan_out[*]}]
