include = "signoff/tile.limits.toml"
design = "designs/tile.json"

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

# the hardened nodelet, placed four times
[[macro]]
name = "nodelet"
lef = "build/nodelet/nodelet.lef"
gds = "build/nodelet/8_finish.gds"
lib = { slow = "build/nodelet/nodelet_slow.lib", fast = "build/nodelet/nodelet_fast.lib", typical = "build/nodelet/nodelet_typical.lib" }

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
