set top nodelet
set parameters {THREADS 16}

# synthesis
set synth_flavours {RVT LVT SLVT}
# ABC's target for the logic between registers: the period less clock-to-output, setup, uncertainty,
# the 5% derate and about 150 ps of wire
set logic_delay_target 750
set kit_macros {fakeregfile_64x64 fakeram_256x64 fakeram7_64x21}

# floorplan
set utilization 0.53
set aspect_ratio 1.5
set core_margin 1.08
set macro_halo 2.0
set tap_distance 25

# scan: chains of equal length, walked in bands of eight rows
set scan_chains 8
set scan_first_chain 0
set scan_clock scan_clk
set scan_exclude {}
set scan_band 2.16

# power grid, shared with the pin placement so that no pin lands on a strap
# (M5 at 2.7 um, since at 5.4 the rows farthest from an M6 strap were fed by few M5 straps)
set straps {
  M5 {width 0.12 spacing 0.072 pitch 2.7 offset 0.3}
  M6 {width 0.288 spacing 0.096 pitch 5.4 offset 0.513}
}
# Over each memory the M5 straps stand at 1.08 um. A register-file macro is 8.4 um wide, so at the core's
# pitch only one or two straps crossed its M4 supply bars; the first pass dropped 11.4 mV (1.62%) there.
set macro_straps {M5 {width 0.12 spacing 0.072 pitch 1.08 offset 0.3}}

# routing
set min_layer M2
set max_layer M6
set min_clock_layer M4

# placement and repair
set place_density 0.62
set sdc_files {constraints/nodelet/flow.sdc constraints/nodelet/budgets.sdc}
