include = "signoff/tile.limits.toml"
design = "designs/tile.json"
# the tile reads four nodelets flat, about 140,000 cells: every tool gets three times its usual time
patience = 3

# the routed nodelet's views; CI's early run points this at views of the placed nodelet
[vars]
nodelet_views = "build/nodelet_views"

[files]
synth = "build/tile/1_synth.v"
odb = "build/tile/8_finish.odb"
gds = "build/tile/8_finish.gds"

[[mode]]
name = "func"
sdc = ["constraints/tile/func.sdc", "constraints/tile/budgets.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tile/shift.sdc", "constraints/tile/budgets.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/tile/capture.sdc", "constraints/tile/budgets.sdc"]

# Every port is driven and loaded as the constraints set it. Ports that the specification gives no
# budget (the chains, the tile number, the test controls, and every port in shift) are held to no
# more than a delay that is not negative.
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10
input_ns = [0.0, 0.0]
output_ns = [0.0, 0.0]

# the hardened nodelet, placed four times
[[macro]]
name = "nodelet"
lef = "$nodelet_views/nodelet.lef"
gds = "build/nodelet/8_finish.gds"
lib = { slow = "$nodelet_views/nodelet_slow.lib", fast = "$nodelet_views/nodelet_fast.lib", typical = "$nodelet_views/nodelet_typical.lib" }

# the kit's models of these memories have the wrong ports or none
[[macro]]
name = "fakeregfile_64x64"
model = ["sim/macros/fakeregfile_64x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/macros/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_64x21"
model = ["sim/macros/fakeram7_64x21.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; the RTL ties scan_out low"

# The tile's reset input is asynchronous and enters the top only through its reset synchronizer, which
# releases every register on one edge (Interface, Reset). Scan holds the synchronizer out of the chains.
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_synchronizer.first_stage"]
modes = ["func", "capture"]
reason = "asynchronous reset of the tile, synchronised in the top (Interface, Reset)"

# bumps on a 50 um pitch, VDD and VSS alternating; each feeds the M9 straps of its net under its 16 um pad,
# at points every 2 um along each strap
# (points written by flow/tile/bumps.tcl into build/tile/power_sources.toml and copied here)
[power]
sources.VDD = [
  ["M9", 42.160, 22.540],
  ["M9", 42.160, 24.540],
  ["M9", 42.160, 26.540],
  ["M9", 42.160, 28.540],
  ["M9", 42.160, 30.540],
  ["M9", 42.160, 32.540],
  ["M9", 42.160, 34.540],
  ["M9", 42.160, 36.540],
  ["M9", 36.160, 22.540],
  ["M9", 36.160, 24.540],
  ["M9", 36.160, 26.540],
  ["M9", 36.160, 28.540],
  ["M9", 36.160, 30.540],
  ["M9", 36.160, 32.540],
  ["M9", 36.160, 34.540],
  ["M9", 36.160, 36.540],
  ["M9", 30.160, 22.540],
  ["M9", 30.160, 24.540],
  ["M9", 30.160, 26.540],
  ["M9", 30.160, 28.540],
  ["M9", 30.160, 30.540],
  ["M9", 30.160, 32.540],
  ["M9", 30.160, 34.540],
  ["M9", 30.160, 36.540],
  ["M9", 144.160, 22.540],
  ["M9", 144.160, 24.540],
  ["M9", 144.160, 26.540],
  ["M9", 144.160, 28.540],
  ["M9", 144.160, 30.540],
  ["M9", 144.160, 32.540],
  ["M9", 144.160, 34.540],
  ["M9", 144.160, 36.540],
  ["M9", 138.160, 22.540],
  ["M9", 138.160, 24.540],
  ["M9", 138.160, 26.540],
  ["M9", 138.160, 28.540],
  ["M9", 138.160, 30.540],
  ["M9", 138.160, 32.540],
  ["M9", 138.160, 34.540],
  ["M9", 138.160, 36.540],
  ["M9", 132.160, 22.540],
  ["M9", 132.160, 24.540],
  ["M9", 132.160, 26.540],
  ["M9", 132.160, 28.540],
  ["M9", 132.160, 30.540],
  ["M9", 132.160, 32.540],
  ["M9", 132.160, 34.540],
  ["M9", 132.160, 36.540],
  ["M9", 240.160, 22.540],
  ["M9", 240.160, 24.540],
  ["M9", 240.160, 26.540],
  ["M9", 240.160, 28.540],
  ["M9", 240.160, 30.540],
  ["M9", 240.160, 32.540],
  ["M9", 240.160, 34.540],
  ["M9", 240.160, 36.540],
  ["M9", 234.160, 22.540],
  ["M9", 234.160, 24.540],
  ["M9", 234.160, 26.540],
  ["M9", 234.160, 28.540],
  ["M9", 234.160, 30.540],
  ["M9", 234.160, 32.540],
  ["M9", 234.160, 34.540],
  ["M9", 234.160, 36.540],
  ["M9", 228.160, 22.540],
  ["M9", 228.160, 24.540],
  ["M9", 228.160, 26.540],
  ["M9", 228.160, 28.540],
  ["M9", 228.160, 30.540],
  ["M9", 228.160, 32.540],
  ["M9", 228.160, 34.540],
  ["M9", 228.160, 36.540],
  ["M9", 342.160, 22.540],
  ["M9", 342.160, 24.540],
  ["M9", 342.160, 26.540],
  ["M9", 342.160, 28.540],
  ["M9", 342.160, 30.540],
  ["M9", 342.160, 32.540],
  ["M9", 342.160, 34.540],
  ["M9", 342.160, 36.540],
  ["M9", 336.160, 22.540],
  ["M9", 336.160, 24.540],
  ["M9", 336.160, 26.540],
  ["M9", 336.160, 28.540],
  ["M9", 336.160, 30.540],
  ["M9", 336.160, 32.540],
  ["M9", 336.160, 34.540],
  ["M9", 336.160, 36.540],
  ["M9", 330.160, 22.540],
  ["M9", 330.160, 24.540],
  ["M9", 330.160, 26.540],
  ["M9", 330.160, 28.540],
  ["M9", 330.160, 30.540],
  ["M9", 330.160, 32.540],
  ["M9", 330.160, 34.540],
  ["M9", 330.160, 36.540],
  ["M9", 444.160, 22.540],
  ["M9", 444.160, 24.540],
  ["M9", 444.160, 26.540],
  ["M9", 444.160, 28.540],
  ["M9", 444.160, 30.540],
  ["M9", 444.160, 32.540],
  ["M9", 444.160, 34.540],
  ["M9", 444.160, 36.540],
  ["M9", 438.160, 22.540],
  ["M9", 438.160, 24.540],
  ["M9", 438.160, 26.540],
  ["M9", 438.160, 28.540],
  ["M9", 438.160, 30.540],
  ["M9", 438.160, 32.540],
  ["M9", 438.160, 34.540],
  ["M9", 438.160, 36.540],
  ["M9", 432.160, 22.540],
  ["M9", 432.160, 24.540],
  ["M9", 432.160, 26.540],
  ["M9", 432.160, 28.540],
  ["M9", 432.160, 30.540],
  ["M9", 432.160, 32.540],
  ["M9", 432.160, 34.540],
  ["M9", 432.160, 36.540],
  ["M9", 540.160, 22.540],
  ["M9", 540.160, 24.540],
  ["M9", 540.160, 26.540],
  ["M9", 540.160, 28.540],
  ["M9", 540.160, 30.540],
  ["M9", 540.160, 32.540],
  ["M9", 540.160, 34.540],
  ["M9", 540.160, 36.540],
  ["M9", 534.160, 22.540],
  ["M9", 534.160, 24.540],
  ["M9", 534.160, 26.540],
  ["M9", 534.160, 28.540],
  ["M9", 534.160, 30.540],
  ["M9", 534.160, 32.540],
  ["M9", 534.160, 34.540],
  ["M9", 534.160, 36.540],
  ["M9", 528.160, 22.540],
  ["M9", 528.160, 24.540],
  ["M9", 528.160, 26.540],
  ["M9", 528.160, 28.540],
  ["M9", 528.160, 30.540],
  ["M9", 528.160, 32.540],
  ["M9", 528.160, 34.540],
  ["M9", 528.160, 36.540],
  ["M9", 642.160, 22.540],
  ["M9", 642.160, 24.540],
  ["M9", 642.160, 26.540],
  ["M9", 642.160, 28.540],
  ["M9", 642.160, 30.540],
  ["M9", 642.160, 32.540],
  ["M9", 642.160, 34.540],
  ["M9", 642.160, 36.540],
  ["M9", 636.160, 22.540],
  ["M9", 636.160, 24.540],
  ["M9", 636.160, 26.540],
  ["M9", 636.160, 28.540],
  ["M9", 636.160, 30.540],
  ["M9", 636.160, 32.540],
  ["M9", 636.160, 34.540],
  ["M9", 636.160, 36.540],
  ["M9", 630.160, 22.540],
  ["M9", 630.160, 24.540],
  ["M9", 630.160, 26.540],
  ["M9", 630.160, 28.540],
  ["M9", 630.160, 30.540],
  ["M9", 630.160, 32.540],
  ["M9", 630.160, 34.540],
  ["M9", 630.160, 36.540],
  ["M9", 90.160, 72.540],
  ["M9", 90.160, 74.540],
  ["M9", 90.160, 76.540],
  ["M9", 90.160, 78.540],
  ["M9", 90.160, 80.540],
  ["M9", 90.160, 82.540],
  ["M9", 90.160, 84.540],
  ["M9", 90.160, 86.540],
  ["M9", 84.160, 72.540],
  ["M9", 84.160, 74.540],
  ["M9", 84.160, 76.540],
  ["M9", 84.160, 78.540],
  ["M9", 84.160, 80.540],
  ["M9", 84.160, 82.540],
  ["M9", 84.160, 84.540],
  ["M9", 84.160, 86.540],
  ["M9", 78.160, 72.540],
  ["M9", 78.160, 74.540],
  ["M9", 78.160, 76.540],
  ["M9", 78.160, 78.540],
  ["M9", 78.160, 80.540],
  ["M9", 78.160, 82.540],
  ["M9", 78.160, 84.540],
  ["M9", 78.160, 86.540],
  ["M9", 192.160, 72.540],
  ["M9", 192.160, 74.540],
  ["M9", 192.160, 76.540],
  ["M9", 192.160, 78.540],
  ["M9", 192.160, 80.540],
  ["M9", 192.160, 82.540],
  ["M9", 192.160, 84.540],
  ["M9", 192.160, 86.540],
  ["M9", 186.160, 72.540],
  ["M9", 186.160, 74.540],
  ["M9", 186.160, 76.540],
  ["M9", 186.160, 78.540],
  ["M9", 186.160, 80.540],
  ["M9", 186.160, 82.540],
  ["M9", 186.160, 84.540],
  ["M9", 186.160, 86.540],
  ["M9", 180.160, 72.540],
  ["M9", 180.160, 74.540],
  ["M9", 180.160, 76.540],
  ["M9", 180.160, 78.540],
  ["M9", 180.160, 80.540],
  ["M9", 180.160, 82.540],
  ["M9", 180.160, 84.540],
  ["M9", 180.160, 86.540],
  ["M9", 294.160, 72.540],
  ["M9", 294.160, 74.540],
  ["M9", 294.160, 76.540],
  ["M9", 294.160, 78.540],
  ["M9", 294.160, 80.540],
  ["M9", 294.160, 82.540],
  ["M9", 294.160, 84.540],
  ["M9", 294.160, 86.540],
  ["M9", 288.160, 72.540],
  ["M9", 288.160, 74.540],
  ["M9", 288.160, 76.540],
  ["M9", 288.160, 78.540],
  ["M9", 288.160, 80.540],
  ["M9", 288.160, 82.540],
  ["M9", 288.160, 84.540],
  ["M9", 288.160, 86.540],
  ["M9", 282.160, 72.540],
  ["M9", 282.160, 74.540],
  ["M9", 282.160, 76.540],
  ["M9", 282.160, 78.540],
  ["M9", 282.160, 80.540],
  ["M9", 282.160, 82.540],
  ["M9", 282.160, 84.540],
  ["M9", 282.160, 86.540],
  ["M9", 390.160, 72.540],
  ["M9", 390.160, 74.540],
  ["M9", 390.160, 76.540],
  ["M9", 390.160, 78.540],
  ["M9", 390.160, 80.540],
  ["M9", 390.160, 82.540],
  ["M9", 390.160, 84.540],
  ["M9", 390.160, 86.540],
  ["M9", 384.160, 72.540],
  ["M9", 384.160, 74.540],
  ["M9", 384.160, 76.540],
  ["M9", 384.160, 78.540],
  ["M9", 384.160, 80.540],
  ["M9", 384.160, 82.540],
  ["M9", 384.160, 84.540],
  ["M9", 384.160, 86.540],
  ["M9", 378.160, 72.540],
  ["M9", 378.160, 74.540],
  ["M9", 378.160, 76.540],
  ["M9", 378.160, 78.540],
  ["M9", 378.160, 80.540],
  ["M9", 378.160, 82.540],
  ["M9", 378.160, 84.540],
  ["M9", 378.160, 86.540],
  ["M9", 492.160, 72.540],
  ["M9", 492.160, 74.540],
  ["M9", 492.160, 76.540],
  ["M9", 492.160, 78.540],
  ["M9", 492.160, 80.540],
  ["M9", 492.160, 82.540],
  ["M9", 492.160, 84.540],
  ["M9", 492.160, 86.540],
  ["M9", 486.160, 72.540],
  ["M9", 486.160, 74.540],
  ["M9", 486.160, 76.540],
  ["M9", 486.160, 78.540],
  ["M9", 486.160, 80.540],
  ["M9", 486.160, 82.540],
  ["M9", 486.160, 84.540],
  ["M9", 486.160, 86.540],
  ["M9", 480.160, 72.540],
  ["M9", 480.160, 74.540],
  ["M9", 480.160, 76.540],
  ["M9", 480.160, 78.540],
  ["M9", 480.160, 80.540],
  ["M9", 480.160, 82.540],
  ["M9", 480.160, 84.540],
  ["M9", 480.160, 86.540],
  ["M9", 594.160, 72.540],
  ["M9", 594.160, 74.540],
  ["M9", 594.160, 76.540],
  ["M9", 594.160, 78.540],
  ["M9", 594.160, 80.540],
  ["M9", 594.160, 82.540],
  ["M9", 594.160, 84.540],
  ["M9", 594.160, 86.540],
  ["M9", 588.160, 72.540],
  ["M9", 588.160, 74.540],
  ["M9", 588.160, 76.540],
  ["M9", 588.160, 78.540],
  ["M9", 588.160, 80.540],
  ["M9", 588.160, 82.540],
  ["M9", 588.160, 84.540],
  ["M9", 588.160, 86.540],
  ["M9", 582.160, 72.540],
  ["M9", 582.160, 74.540],
  ["M9", 582.160, 76.540],
  ["M9", 582.160, 78.540],
  ["M9", 582.160, 80.540],
  ["M9", 582.160, 82.540],
  ["M9", 582.160, 84.540],
  ["M9", 582.160, 86.540],
  ["M9", 690.160, 72.540],
  ["M9", 690.160, 74.540],
  ["M9", 690.160, 76.540],
  ["M9", 690.160, 78.540],
  ["M9", 690.160, 80.540],
  ["M9", 690.160, 82.540],
  ["M9", 690.160, 84.540],
  ["M9", 690.160, 86.540],
  ["M9", 684.160, 72.540],
  ["M9", 684.160, 74.540],
  ["M9", 684.160, 76.540],
  ["M9", 684.160, 78.540],
  ["M9", 684.160, 80.540],
  ["M9", 684.160, 82.540],
  ["M9", 684.160, 84.540],
  ["M9", 684.160, 86.540],
  ["M9", 678.160, 72.540],
  ["M9", 678.160, 74.540],
  ["M9", 678.160, 76.540],
  ["M9", 678.160, 78.540],
  ["M9", 678.160, 80.540],
  ["M9", 678.160, 82.540],
  ["M9", 678.160, 84.540],
  ["M9", 678.160, 86.540],
]
sources.VSS = [
  ["M9", 93.160, 22.540],
  ["M9", 93.160, 24.540],
  ["M9", 93.160, 26.540],
  ["M9", 93.160, 28.540],
  ["M9", 93.160, 30.540],
  ["M9", 93.160, 32.540],
  ["M9", 93.160, 34.540],
  ["M9", 93.160, 36.540],
  ["M9", 87.160, 22.540],
  ["M9", 87.160, 24.540],
  ["M9", 87.160, 26.540],
  ["M9", 87.160, 28.540],
  ["M9", 87.160, 30.540],
  ["M9", 87.160, 32.540],
  ["M9", 87.160, 34.540],
  ["M9", 87.160, 36.540],
  ["M9", 81.160, 22.540],
  ["M9", 81.160, 24.540],
  ["M9", 81.160, 26.540],
  ["M9", 81.160, 28.540],
  ["M9", 81.160, 30.540],
  ["M9", 81.160, 32.540],
  ["M9", 81.160, 34.540],
  ["M9", 81.160, 36.540],
  ["M9", 189.160, 22.540],
  ["M9", 189.160, 24.540],
  ["M9", 189.160, 26.540],
  ["M9", 189.160, 28.540],
  ["M9", 189.160, 30.540],
  ["M9", 189.160, 32.540],
  ["M9", 189.160, 34.540],
  ["M9", 189.160, 36.540],
  ["M9", 183.160, 22.540],
  ["M9", 183.160, 24.540],
  ["M9", 183.160, 26.540],
  ["M9", 183.160, 28.540],
  ["M9", 183.160, 30.540],
  ["M9", 183.160, 32.540],
  ["M9", 183.160, 34.540],
  ["M9", 183.160, 36.540],
  ["M9", 177.160, 22.540],
  ["M9", 177.160, 24.540],
  ["M9", 177.160, 26.540],
  ["M9", 177.160, 28.540],
  ["M9", 177.160, 30.540],
  ["M9", 177.160, 32.540],
  ["M9", 177.160, 34.540],
  ["M9", 177.160, 36.540],
  ["M9", 291.160, 22.540],
  ["M9", 291.160, 24.540],
  ["M9", 291.160, 26.540],
  ["M9", 291.160, 28.540],
  ["M9", 291.160, 30.540],
  ["M9", 291.160, 32.540],
  ["M9", 291.160, 34.540],
  ["M9", 291.160, 36.540],
  ["M9", 285.160, 22.540],
  ["M9", 285.160, 24.540],
  ["M9", 285.160, 26.540],
  ["M9", 285.160, 28.540],
  ["M9", 285.160, 30.540],
  ["M9", 285.160, 32.540],
  ["M9", 285.160, 34.540],
  ["M9", 285.160, 36.540],
  ["M9", 279.160, 22.540],
  ["M9", 279.160, 24.540],
  ["M9", 279.160, 26.540],
  ["M9", 279.160, 28.540],
  ["M9", 279.160, 30.540],
  ["M9", 279.160, 32.540],
  ["M9", 279.160, 34.540],
  ["M9", 279.160, 36.540],
  ["M9", 393.160, 22.540],
  ["M9", 393.160, 24.540],
  ["M9", 393.160, 26.540],
  ["M9", 393.160, 28.540],
  ["M9", 393.160, 30.540],
  ["M9", 393.160, 32.540],
  ["M9", 393.160, 34.540],
  ["M9", 393.160, 36.540],
  ["M9", 387.160, 22.540],
  ["M9", 387.160, 24.540],
  ["M9", 387.160, 26.540],
  ["M9", 387.160, 28.540],
  ["M9", 387.160, 30.540],
  ["M9", 387.160, 32.540],
  ["M9", 387.160, 34.540],
  ["M9", 387.160, 36.540],
  ["M9", 381.160, 22.540],
  ["M9", 381.160, 24.540],
  ["M9", 381.160, 26.540],
  ["M9", 381.160, 28.540],
  ["M9", 381.160, 30.540],
  ["M9", 381.160, 32.540],
  ["M9", 381.160, 34.540],
  ["M9", 381.160, 36.540],
  ["M9", 489.160, 22.540],
  ["M9", 489.160, 24.540],
  ["M9", 489.160, 26.540],
  ["M9", 489.160, 28.540],
  ["M9", 489.160, 30.540],
  ["M9", 489.160, 32.540],
  ["M9", 489.160, 34.540],
  ["M9", 489.160, 36.540],
  ["M9", 483.160, 22.540],
  ["M9", 483.160, 24.540],
  ["M9", 483.160, 26.540],
  ["M9", 483.160, 28.540],
  ["M9", 483.160, 30.540],
  ["M9", 483.160, 32.540],
  ["M9", 483.160, 34.540],
  ["M9", 483.160, 36.540],
  ["M9", 477.160, 22.540],
  ["M9", 477.160, 24.540],
  ["M9", 477.160, 26.540],
  ["M9", 477.160, 28.540],
  ["M9", 477.160, 30.540],
  ["M9", 477.160, 32.540],
  ["M9", 477.160, 34.540],
  ["M9", 477.160, 36.540],
  ["M9", 591.160, 22.540],
  ["M9", 591.160, 24.540],
  ["M9", 591.160, 26.540],
  ["M9", 591.160, 28.540],
  ["M9", 591.160, 30.540],
  ["M9", 591.160, 32.540],
  ["M9", 591.160, 34.540],
  ["M9", 591.160, 36.540],
  ["M9", 585.160, 22.540],
  ["M9", 585.160, 24.540],
  ["M9", 585.160, 26.540],
  ["M9", 585.160, 28.540],
  ["M9", 585.160, 30.540],
  ["M9", 585.160, 32.540],
  ["M9", 585.160, 34.540],
  ["M9", 585.160, 36.540],
  ["M9", 579.160, 22.540],
  ["M9", 579.160, 24.540],
  ["M9", 579.160, 26.540],
  ["M9", 579.160, 28.540],
  ["M9", 579.160, 30.540],
  ["M9", 579.160, 32.540],
  ["M9", 579.160, 34.540],
  ["M9", 579.160, 36.540],
  ["M9", 693.160, 22.540],
  ["M9", 693.160, 24.540],
  ["M9", 693.160, 26.540],
  ["M9", 693.160, 28.540],
  ["M9", 693.160, 30.540],
  ["M9", 693.160, 32.540],
  ["M9", 693.160, 34.540],
  ["M9", 693.160, 36.540],
  ["M9", 687.160, 22.540],
  ["M9", 687.160, 24.540],
  ["M9", 687.160, 26.540],
  ["M9", 687.160, 28.540],
  ["M9", 687.160, 30.540],
  ["M9", 687.160, 32.540],
  ["M9", 687.160, 34.540],
  ["M9", 687.160, 36.540],
  ["M9", 681.160, 22.540],
  ["M9", 681.160, 24.540],
  ["M9", 681.160, 26.540],
  ["M9", 681.160, 28.540],
  ["M9", 681.160, 30.540],
  ["M9", 681.160, 32.540],
  ["M9", 681.160, 34.540],
  ["M9", 681.160, 36.540],
  ["M9", 39.160, 72.540],
  ["M9", 39.160, 74.540],
  ["M9", 39.160, 76.540],
  ["M9", 39.160, 78.540],
  ["M9", 39.160, 80.540],
  ["M9", 39.160, 82.540],
  ["M9", 39.160, 84.540],
  ["M9", 39.160, 86.540],
  ["M9", 33.160, 72.540],
  ["M9", 33.160, 74.540],
  ["M9", 33.160, 76.540],
  ["M9", 33.160, 78.540],
  ["M9", 33.160, 80.540],
  ["M9", 33.160, 82.540],
  ["M9", 33.160, 84.540],
  ["M9", 33.160, 86.540],
  ["M9", 27.160, 72.540],
  ["M9", 27.160, 74.540],
  ["M9", 27.160, 76.540],
  ["M9", 27.160, 78.540],
  ["M9", 27.160, 80.540],
  ["M9", 27.160, 82.540],
  ["M9", 27.160, 84.540],
  ["M9", 27.160, 86.540],
  ["M9", 141.160, 72.540],
  ["M9", 141.160, 74.540],
  ["M9", 141.160, 76.540],
  ["M9", 141.160, 78.540],
  ["M9", 141.160, 80.540],
  ["M9", 141.160, 82.540],
  ["M9", 141.160, 84.540],
  ["M9", 141.160, 86.540],
  ["M9", 135.160, 72.540],
  ["M9", 135.160, 74.540],
  ["M9", 135.160, 76.540],
  ["M9", 135.160, 78.540],
  ["M9", 135.160, 80.540],
  ["M9", 135.160, 82.540],
  ["M9", 135.160, 84.540],
  ["M9", 135.160, 86.540],
  ["M9", 129.160, 72.540],
  ["M9", 129.160, 74.540],
  ["M9", 129.160, 76.540],
  ["M9", 129.160, 78.540],
  ["M9", 129.160, 80.540],
  ["M9", 129.160, 82.540],
  ["M9", 129.160, 84.540],
  ["M9", 129.160, 86.540],
  ["M9", 243.160, 72.540],
  ["M9", 243.160, 74.540],
  ["M9", 243.160, 76.540],
  ["M9", 243.160, 78.540],
  ["M9", 243.160, 80.540],
  ["M9", 243.160, 82.540],
  ["M9", 243.160, 84.540],
  ["M9", 243.160, 86.540],
  ["M9", 237.160, 72.540],
  ["M9", 237.160, 74.540],
  ["M9", 237.160, 76.540],
  ["M9", 237.160, 78.540],
  ["M9", 237.160, 80.540],
  ["M9", 237.160, 82.540],
  ["M9", 237.160, 84.540],
  ["M9", 237.160, 86.540],
  ["M9", 231.160, 72.540],
  ["M9", 231.160, 74.540],
  ["M9", 231.160, 76.540],
  ["M9", 231.160, 78.540],
  ["M9", 231.160, 80.540],
  ["M9", 231.160, 82.540],
  ["M9", 231.160, 84.540],
  ["M9", 231.160, 86.540],
  ["M9", 339.160, 72.540],
  ["M9", 339.160, 74.540],
  ["M9", 339.160, 76.540],
  ["M9", 339.160, 78.540],
  ["M9", 339.160, 80.540],
  ["M9", 339.160, 82.540],
  ["M9", 339.160, 84.540],
  ["M9", 339.160, 86.540],
  ["M9", 333.160, 72.540],
  ["M9", 333.160, 74.540],
  ["M9", 333.160, 76.540],
  ["M9", 333.160, 78.540],
  ["M9", 333.160, 80.540],
  ["M9", 333.160, 82.540],
  ["M9", 333.160, 84.540],
  ["M9", 333.160, 86.540],
  ["M9", 327.160, 72.540],
  ["M9", 327.160, 74.540],
  ["M9", 327.160, 76.540],
  ["M9", 327.160, 78.540],
  ["M9", 327.160, 80.540],
  ["M9", 327.160, 82.540],
  ["M9", 327.160, 84.540],
  ["M9", 327.160, 86.540],
  ["M9", 441.160, 72.540],
  ["M9", 441.160, 74.540],
  ["M9", 441.160, 76.540],
  ["M9", 441.160, 78.540],
  ["M9", 441.160, 80.540],
  ["M9", 441.160, 82.540],
  ["M9", 441.160, 84.540],
  ["M9", 441.160, 86.540],
  ["M9", 435.160, 72.540],
  ["M9", 435.160, 74.540],
  ["M9", 435.160, 76.540],
  ["M9", 435.160, 78.540],
  ["M9", 435.160, 80.540],
  ["M9", 435.160, 82.540],
  ["M9", 435.160, 84.540],
  ["M9", 435.160, 86.540],
  ["M9", 429.160, 72.540],
  ["M9", 429.160, 74.540],
  ["M9", 429.160, 76.540],
  ["M9", 429.160, 78.540],
  ["M9", 429.160, 80.540],
  ["M9", 429.160, 82.540],
  ["M9", 429.160, 84.540],
  ["M9", 429.160, 86.540],
  ["M9", 543.160, 72.540],
  ["M9", 543.160, 74.540],
  ["M9", 543.160, 76.540],
  ["M9", 543.160, 78.540],
  ["M9", 543.160, 80.540],
  ["M9", 543.160, 82.540],
  ["M9", 543.160, 84.540],
  ["M9", 543.160, 86.540],
  ["M9", 537.160, 72.540],
  ["M9", 537.160, 74.540],
  ["M9", 537.160, 76.540],
  ["M9", 537.160, 78.540],
  ["M9", 537.160, 80.540],
  ["M9", 537.160, 82.540],
  ["M9", 537.160, 84.540],
  ["M9", 537.160, 86.540],
  ["M9", 531.160, 72.540],
  ["M9", 531.160, 74.540],
  ["M9", 531.160, 76.540],
  ["M9", 531.160, 78.540],
  ["M9", 531.160, 80.540],
  ["M9", 531.160, 82.540],
  ["M9", 531.160, 84.540],
  ["M9", 531.160, 86.540],
  ["M9", 639.160, 72.540],
  ["M9", 639.160, 74.540],
  ["M9", 639.160, 76.540],
  ["M9", 639.160, 78.540],
  ["M9", 639.160, 80.540],
  ["M9", 639.160, 82.540],
  ["M9", 639.160, 84.540],
  ["M9", 639.160, 86.540],
  ["M9", 633.160, 72.540],
  ["M9", 633.160, 74.540],
  ["M9", 633.160, 76.540],
  ["M9", 633.160, 78.540],
  ["M9", 633.160, 80.540],
  ["M9", 633.160, 82.540],
  ["M9", 633.160, 84.540],
  ["M9", 633.160, 86.540],
  ["M9", 627.160, 72.540],
  ["M9", 627.160, 74.540],
  ["M9", 627.160, 76.540],
  ["M9", 627.160, 78.540],
  ["M9", 627.160, 80.540],
  ["M9", 627.160, 82.540],
  ["M9", 627.160, 84.540],
  ["M9", 627.160, 86.540],
]
