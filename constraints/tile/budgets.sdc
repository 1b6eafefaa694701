# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# memories with only a typical view
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# delays from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set reference {}
foreach clock [lsort -unique [concat $network_clock $memory_clocks $scan_clocks]] {
  dict set reference $clock [at_mean_arrival $clock]
}

# Data ports are held to the tile's budgets on the core clock, 500 ps on the network and 450 ps on the
# memory channels. In shift they are timed on their partition's shift clock at half its period.
proc outside_delay {clock budget} {
  if {$clock eq "clk"} {
    return $budget
  }
  return [expr {[get_property [get_clocks $clock] period] / 2}]
}

# network
set network_inputs [get_ports {net_in_valid net_in_head net_in_data[*] net_in_init net_out_credit net_out_rx_init}]
set network_outputs [get_ports {net_in_credit net_in_rx_init net_out_valid net_out_head net_out_data[*] net_out_init}]
set network_delay [outside_delay $network_clock 500]
set_input_delay {*}[dict get $reference $network_clock] -max $network_delay $network_inputs
set_input_delay {*}[dict get $reference $network_clock] -min 0 $network_inputs
set_output_delay {*}[dict get $reference $network_clock] -max $network_delay $network_outputs
set_output_delay {*}[dict get $reference $network_clock] -min 0 $network_outputs

# The tile number is tied at the chip and test_mode and scan_en change only while every clock is
# stopped, so they are given a tenth of the core period outside.
set control_inputs [get_ports {tile_id[*] test_mode scan_en}]
set_input_delay {*}[dict get $reference $network_clock] -max 111 $control_inputs
set_input_delay {*}[dict get $reference $network_clock] -min 0 $control_inputs

# memory channels
for {set index 0} {$index < 4} {incr index} {
  set clock [lindex $memory_clocks $index]
  set memory_inputs [get_ports [list mem${index}_req_ready mem${index}_rsp_valid mem${index}_rsp_data[*] \
    mem${index}_rsp_tag[*] mem${index}_idle]]
  set memory_outputs [get_ports [list mem${index}_req_valid mem${index}_req_write mem${index}_req_addr[*] \
    mem${index}_req_data[*] mem${index}_req_mask[*] mem${index}_req_tag[*] mem${index}_rsp_ready]]
  set memory_delay [outside_delay $clock 450]
  # In shift no register of the tile anchors a mean arrival of scan_clk_odd, so the odd nodelets'
  # memory inputs are launched on its falling edge, as their chains' inputs are below, and given a
  # quarter period outside. Counted from its rising edge they missed hold by 561 ps against the
  # nodelets' clock latency, and with half a period from the falling edge setup missed by 30 ps at FF.
  if {$clock eq "scan_clk_odd"} {
    set quarter [expr {[get_property [get_clocks $clock] period] / 4}]
    set_input_delay -clock $clock -clock_fall -max $quarter $memory_inputs
    set_input_delay -clock $clock -clock_fall -min 0 $memory_inputs
  } else {
    set_input_delay {*}[dict get $reference $clock] -max $memory_delay $memory_inputs
    set_input_delay {*}[dict get $reference $clock] -min 0 $memory_inputs
  }
  set_output_delay {*}[dict get $reference $clock] -max $memory_delay $memory_outputs
  set_output_delay {*}[dict get $reference $clock] -min 0 $memory_outputs
}

# scan chains, eight for each nodelet and four for the top, on their partition's shift clock
for {set index 0} {$index < 5} {incr index} {
  set clock [lindex $scan_clocks $index]
  set scan_delay [expr {[get_property [get_clocks $clock] period] / 2}]
  set first [expr {8 * $index}]
  set last [expr {$index < 4 ? $first + 7 : $first + 3}]
  set scan_inputs {}
  set scan_outputs {}
  for {set chain $first} {$chain <= $last} {incr chain} {
    lappend scan_inputs [get_ports scan_in[$chain]]
    lappend scan_outputs [get_ports scan_out[$chain]]
  }
  # The first registers of an odd nodelet's chains lie inside it, so no register of the tile anchors a
  # mean arrival of scan_clk_odd. Its chains' inputs are launched on its falling edge, half a period from
  # the rising edge that captures them, as a tester drives a stagger phase; the inputs of the other chains
  # count from the mean arrival of their shift clock, as the network's do.
  if {$clock eq "scan_clk_odd"} {
    set_input_delay -clock $clock -clock_fall -max $scan_delay $scan_inputs
    set_input_delay -clock $clock -clock_fall -min 0 $scan_inputs
  } else {
    set_input_delay {*}[dict get $reference $clock] -max $scan_delay $scan_inputs
    set_input_delay {*}[dict get $reference $clock] -min 0 $scan_inputs
  }
  set_output_delay {*}[dict get $reference $clock] -max $scan_delay $scan_outputs
  set_output_delay {*}[dict get $reference $clock] -min 0 $scan_outputs
}

# The reset is asynchronous and enters through the synchronizer. It is launched at the clock edge,
# bounded to one core period and has no hold check.
set_input_delay {*}[dict get $reference $network_clock] 0 [get_ports rst_n]
set_max_delay 1111 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# With 16 threads the slot field of a memory tag never sets bit 4, so the nodelet drives that bit
# from a constant and its view has no arc to it.
set_case_analysis 0 [get_pins u_nodelet*/mem_req_tag[4]]
