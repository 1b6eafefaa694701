# Taveuni-MTC nodelet partition: the specification's limits.
kind = "block"
kit = "asap7"

# planned about 24,000 cells; a ceiling of twice that
cells = 48000

# core clock 900 MHz at SS 0.63 V 100 C, func and capture
[[timing.clock]]
name = ["clk"]
modes = ["func", "capture"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.030]

# shift clock 200 MHz
[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.010, 0.100]

# 3% at 1.25 times peak power is 2.4% at the peak workload, shared as
# 0.8% in the nodelet and 1.6% in the tile above it
[limits]
ir_drop_pct = 0.8

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# 1.5 mW for each register-file or queue macro, 2 mW for each cache macro
[power.macro_mw]
fakeregfile_64x64 = 1.5
fakeram_256x64 = 2.0
fakeram7_64x21 = 2.0

# outline fixed at RTL freeze: 148.6 x 99.9 um, the nodelet's 1.5:1 at the
# starting utilization of 53%, with about 1% for grid snapping
[[goal]]
figure = "die_area_um2"
max = 15000
