set top tile
set parameters {}

# synthesis
set synth_flavours {RVT LVT SLVT}
# ABC's target for the logic between registers, as in the nodelet
set logic_delay_target 750
set kit_macros {fakeregfile_128x64}

# the nodelet's views; CI's early checks give a folder of estimated ones
set nodelet_views build/nodelet_views
if {[info exists ::env(NODELET_VIEWS_DIR)]} {
  set nodelet_views $::env(NODELET_VIEWS_DIR)
}
set block_macros [dict create nodelet [dict create \
  lef $nodelet_views/nodelet.lef \
  lib [dict create slow $nodelet_views/nodelet_slow.lib fast $nodelet_views/nodelet_fast.lib \
    typical $nodelet_views/nodelet_typical.lib]]]

# The library's synthesis reads a single Liberty file for each block, its later stages one for each
# corner, so synthesis is given the slow view alone.
if {[info commands yosys] ne ""} {
  dict set block_macros nodelet lib $nodelet_views/nodelet_slow.lib
}

# floorplan
set core_margin 2.16
set macro_halo 0.54
set tap_distance 25
set channel 8.0
set band_rows 15
set center_width 90.72

# The strip is set by the nodelets' abstract: four nodelets on a band of rows, channels between them,
# and a center wide enough for the top's own cells near 30% utilization after the first synthesis
# (3,130 um2 of cells and 550 um2 of overflow macros).
set lef [open $nodelet_views/nodelet.lef]
regexp {SIZE\s+(\S+)\s+BY\s+(\S+)} [read $lef] -> nodelet_width nodelet_height
close $lef
set rows [expr {$band_rows + ceil(($macro_halo + $nodelet_height + 0.064) / $row_height - 1e-6)}]
set core_size [list [expr {4 * $nodelet_width + 4 * $channel + $center_width + 0.1}] [expr {$rows * $row_height}]]

# scan: the top's four chains follow the nodelets' 32, and shift on the even clock; the reset
# synchronizer stays out, so that no chain holds its first stage
set scan_chains 4
set scan_first_chain 32
set scan_clock scan_clk_even
set scan_exclude {u_reset_synchronizer.*}
set scan_band 2.16

# power grid
# The strip draws about 450 mW at 0.7 V from 14 bumps a net. M8 and M9 carry only the grid, so their
# straps are nearly as wide and as close as the deck allows (2 um, 1 um apart): at 1.6 um every 12.5 um
# the first routed tile dropped 8.6%, most of it on those two layers and at the nodelets' pins.
set straps {
  M7 {width 0.544 spacing 0.352 pitch 5.4 offset 1.0}
  M8 {width 1.92 spacing 1.08 pitch 6.0 offset 1.0}
  M9 {width 1.92 spacing 1.08 pitch 6.0 offset 1.0}
}
set bump_pitch 50.0
set bump_pad 16.0

# routing
set min_layer M2
set max_layer M7
set min_clock_layer M4

# placement and repair
set place_density 0.60
set sdc_files {constraints/tile/flow.sdc constraints/tile/budgets.sdc}
set hold_margin_files {constraints/tile/hold_margins.sdc}
