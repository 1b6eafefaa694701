include = "signoff/nodelet.limits.toml"
design = "designs/nodelet.json"

[files]
synth = "build/nodelet/1_synth.v"
odb = "build/nodelet/8_finish.odb"
gds = "build/nodelet/8_finish.gds"

[[mode]]
name = "func"
sdc = ["constraints/nodelet/func.sdc", "constraints/nodelet/budgets.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/nodelet/shift.sdc", "constraints/nodelet/budgets.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/nodelet/capture.sdc", "constraints/nodelet/budgets.sdc"]

# the kit's models of these memories have the wrong ports or none
[[macro]]
name = "fakeregfile_64x64"
model = ["sim/macros/fakeregfile_64x64.v"]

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
