# tree of large buffers, estimated on M5, which has a third of the platform's clock wire resistance
set_wire_rc -clock -layer M5
set clock_buffers {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R}
set clock_root_buffer BUFx12_ASAP7_75t_R

# The overflow memories hang on the register tree, so that they are clocked with the registers that
# drive them. The nodelets' clock pins are balanced against the top's registers with the insertion
# delay that their views give, which holds the skew at each partition boundary.
set clock_balance_macros 0

# Hold repair keeps a margin for routing. The top's tree is 650 ps deep at SS, and the 5% early and late
# derates on its branches below the point where two registers' clocks part cost up to 60 ps of hold
# between neighbours: after the tree 4,598 endpoints missed hold by up to 96 ps, and 3,757 buffers, the
# default limit, did not mend them. The kit's delay cells give more delay for their area. The second tile
# route kept 11 endpoints at -12.9 ps at FF (mem3_req_ready into u_nodelet3, and scan_in ports into the
# nodelets and the top's chains) that repair at a margin of 5 ps had left, so the margin is 10 ps.
set hold_margin 10
set hold_delay_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}
set hold_buffer_percent 40

# clock wires longer than this get buffers before the partitions are balanced; those buffers are then made
# the tree's leaf buffer (see flow/lib/balance.tcl)
set clock_max_wire 50
set clock_repeater_master BUFx8_ASAP7_75t_R
set clock_repeater_roots {clk scan_clk_even scan_clk_odd u_clock_mux.u_mux/Y}

# The top's registers are balanced among themselves before the partitions are balanced to them: every
# branch below the clock multiplexer whose registers all arrive before the registers' median is delayed
# to it, at or above its clock gate (see flow/lib/balance.tcl). Aimed at the latest register instead (the
# switch's input buffer entries whose gated branch runs 80 um along the band of rows under the nodelets),
# the balancing moved the registers' mean, and with it the port budgets, about 110 ps later at SS, and
# the enables of the network buffer's clock gates, fed from net_in_valid, missed setup by 108 ps on
# estimated wires. Aimed at the median, on the placement and tree of this flow, it left setup 4 ps, TNS
# 1.4 ns and hold 9 ps less negative before repair than the same stage without it.
set balance_registers {root u_clock_mux.u_mux/Y percentile 50}

# partition balancing, after the tree is built; the core clock's branches to the nodelets get repeaters
# at most 40 um apart, as the tree's own buffers are (its 25 and 35 um stages scale 0.52 and 0.56
# from SS to FF, a 141 um wire 0.82)
set balance_repeat {clk 40}
set balance_buffer BUFx2_ASAP7_75t_R
set balance_tolerance 10.0
# The nodelets are aimed 10 ps before the top's registers. On the second tile route every setup miss
# (351 endpoints, -38.4 ps at SS) ran from u_nodelet1/egress_data[88] into the switch, the paths into
# the nodelets had 149 ps or more, and hold into u_nodelet3 missed by 12.9 ps at FF; an earlier
# nodelet clock gains on all three. With the tolerance the nodelets stand within 20 ps of the mean of the
# top's registers, which leaves 10 ps of the 30 ps that the specification allows at a partition boundary
# for the spread of the registers that a nodelet exchanges data with.
set balance_target -10.0
set balance_pins {
  clk {mux u_clock_mux.u_mux/B1 pins {u_nodelet0/clk u_nodelet1/clk u_nodelet2/clk u_nodelet3/clk}}
  scan_clk_even {mux u_clock_mux.u_mux/A1 pins {u_nodelet0/scan_clk u_nodelet2/scan_clk}}
  scan_clk_odd {mux "" pins {u_nodelet1/scan_clk u_nodelet3/scan_clk}}
}

# each memory clock pin has a buffer of its own on the register tree
set memory_clock_buffer BUFx12_ASAP7_75t_R
