# Taveuni-MTC tile: the specification's limits.
kind = "block"
kit = "asap7"

# planned about 10,000 cells in the top; a ceiling of twice that
cells = 20000

# core clock 900 MHz at SS 0.63 V 100 C, func and capture
[[timing.clock]]
name = ["clk"]
modes = ["func", "capture"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.030]

# staggered shift clocks 200 MHz
[[timing.clock]]
name = ["scan_clk_even", "scan_clk_odd"]
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.010, 0.100]

# network links
[[timing.port]]
name = ["net_*"]
modes = ["func", "capture"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

# memory channels
[[timing.port]]
name = ["mem*"]
modes = ["func", "capture"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

# 3% at 1.25 times peak power is 2.4% at the peak workload, shared as
# 1.6% in the tile and 0.8% in each nodelet
[limits]
ir_drop_pct = 1.6

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# 1.5 mW for each overflow queue macro
[power.macro_mw]
fakeregfile_128x64 = 1.5

# one context sent and one accepted every five cycles in each nodelet
[[goal]]
figure = "bench_cycles_per_context"
max = 5.0

# outline fixed at RTL freeze: the 723.3 x 109.1 um strip (6.6:1) of four
# nodelets at 53% starting utilization, channels of 8 um and the center,
# with about 1% for grid snapping
[[goal]]
figure = "die_area_um2"
max = 79500
