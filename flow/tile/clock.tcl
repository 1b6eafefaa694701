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
# default limit, did not mend them. The kit's delay cells give more delay for their area.
set hold_margin 5
set hold_delay_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}
set hold_buffer_percent 40

# clock wires longer than this get buffers before the partitions are balanced
set clock_max_wire 50

# flow/lib/balance.tcl can also make those buffers leaf buffers (clock_repeater_master and
# clock_repeater_roots), balance the top's registers among themselves (balance_registers {root PIN
# percentile P}) and aim the nodelets before the top's registers (balance_target, in ps). The third tile
# clock stage (runs/r11) set all three, with the registers aimed at their median, the nodelets 10 ps
# early and a hold margin of 10 ps, and it ended with setup -77.0 ps and hold -41.9 ps on estimated wires
# (after the tree of runs/r10: -49.6 and +2.3 ps); global routing started at -90.4 ps. None is set here.

# Each nodelet is aimed at the middle of the top's registers that exchange data with it (2,896 for an
# inner nodelet, 38 for an outer one) rather than at the mean of all of them, since its skew is judged
# against the earliest and the latest of those. The switch's read paths from its gated input buffers
# to its output registers rely on the 80 ps by which the gated branches run early (runs/r11), so the
# spread itself stays.
set balance_partners 1

# chains put in leaf order once the tree stands (flow/lib/restitch.tcl)
set scan_restitch 1

# partition balancing, after the tree is built; the core clock's branches to the nodelets get repeaters
# at most 40 um apart, as the tree's own buffers are (its 25 and 35 um stages scale 0.52 and 0.56
# from SS to FF, a 141 um wire 0.82)
set balance_repeat {clk 40}
set balance_buffer BUFx2_ASAP7_75t_R
set balance_tolerance 10.0
set balance_pins {
  clk {mux u_clock_mux.u_mux/B1 pins {u_nodelet0/clk u_nodelet1/clk u_nodelet2/clk u_nodelet3/clk}}
  scan_clk_even {mux u_clock_mux.u_mux/A1 pins {u_nodelet0/scan_clk u_nodelet2/scan_clk}}
  scan_clk_odd {mux "" pins {u_nodelet1/scan_clk u_nodelet3/scan_clk}}
}

# each memory clock pin has a buffer of its own on the register tree
set memory_clock_buffer BUFx12_ASAP7_75t_R
