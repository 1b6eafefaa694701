# Flow only: read by the tile's flow just before each hold repair (repair_hold); sign-off and the views do not.
#
# The nodelet's Liberty view times hold at its input pins from its own clock and data paths without the 5%
# early and late derates that those paths carry when the tile is timed flat. On r14's databases the tile's
# own run met hold everywhere, and flat timing at FF missed it by 6.5 ps on 14 paths from the tile's inputs
# into the nodelets (memory responses and chain inputs); with every derate at 1.0 the two agreed within
# 1.5 ps. So the flow repairs those inputs against a minimum input delay 13 ps before the budget's (the
# miss, the 5 ps that repair aims above zero, and the 1.5 ps of disagreement), on the core clock, as sign-off
# times them in func and capture. Setup keeps the budgets' maximum delays alone.
set nodelet_input_hold_margin 13
set nodelet_inputs {}
for {set index 0} {$index < 4} {incr index} {
  lappend nodelet_inputs {*}[get_ports [list mem${index}_req_ready mem${index}_rsp_valid mem${index}_rsp_data[*] \
    mem${index}_rsp_tag[*] mem${index}_idle]]
}
for {set chain 0} {$chain < 32} {incr chain} {
  lappend nodelet_inputs [get_ports scan_in[$chain]]
}
set_input_delay {*}[at_mean_arrival clk] -min -$nodelet_input_hold_margin -add_delay $nodelet_inputs
