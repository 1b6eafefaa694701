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

# the overflow queue's memory, in the tile bench that tests the nodelet where it stands
[[macro]]
name = "fakeregfile_128x64"
model = ["sim/macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/macros/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_64x21"
model = ["sim/macros/fakeram7_64x21.v"]

# With 16 threads the slot field of a memory tag never sets bit 4; the port keeps the width of 32
[[allow]]
what = "constant_output"
names = ["mem_req_tag[4]"]
reason = "the tag's slot field is five bits wide for 32 threads, and THREADS = 16 never sets its top bit"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; the RTL ties scan_out low"

# Port budgets, derived from the tile's in constraints/nodelet/budgets.sdc: the time outside the nodelet,
# from the mean clock arrival. Memory ports leave 431 ps inside, link and control inputs 400 ps, link
# outputs 300 ps, scan ports half the period.
[[timing.port]]
name = ["mem_*"]
modes = ["func", "capture"]
input_ns = [0.0, 0.65]
output_ns = [0.0, 0.65]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["mem_*"]
modes = ["shift"]
input_ns = [0.0, 4.469]
output_ns = [0.0, 4.469]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["egress_*", "ingress_*", "relay_*", "cfg_*", "nodelet_id*", "rst_n"]
modes = ["func", "capture"]
input_ns = [0.0, 0.681]
output_ns = [0.0, 0.781]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["egress_*", "ingress_*", "relay_*", "cfg_*", "nodelet_id*", "rst_n"]
modes = ["shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.6]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func", "capture"]
input_ns = [0.0, 0.5555]
output_ns = [0.0, 0.5555]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# test controls: the tile's 111 ps outside and the south band's wire
[[timing.port]]
name = ["test_mode", "scan_en"]
modes = ["func", "capture"]
input_ns = [0.0, 0.25]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["test_mode", "scan_en"]
modes = ["shift"]
input_ns = [0.0, 0.25]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# clocks carry no delay, only a driver
[[timing.port]]
name = ["clk", "scan_clk"]
driver = "BUFx4_ASAP7_75t_R"
