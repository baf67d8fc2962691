# Grade 1200: the frame unit for a 1.2 GHz core clock, in its own build folder.
include = "signoff/ecc_frame_1200.limits.toml"
design = "designs/ecc_frame_1200.json"

[files]
synth = "build/ecc_frame_1200/synth.v"
def = "build/ecc_frame_1200/finish.def"
gds = "build/ecc_frame_1200/finish.gds"

[[mode]]
name = "func"
sdc = ["constraints/ecc_frame.sdc"]
vars = { SIGNOFF_MODE = "func", GRADE = "1200" }

[[mode]]
name = "shift"
sdc = ["constraints/ecc_frame.sdc"]
vars = { SIGNOFF_MODE = "shift", GRADE = "1200" }

# frame buffers
[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched by location after global placement"

# port budgets against the mean clock arrival at the port registers
[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0
against = "mean"

# Every output keeps 280 ps inside, the flag inputs 380 and the inputs from
# the top's logic 400. An input's least delay is its driver's clock-to-output
# and port buffer less the tap spread and the variation of both clock
# subtrees, at SS; the fast corner's is smaller.
# syndrome load and flag requests, to every lane
[[timing.port]]
name = ["syn*", "flag*_req*"]
output_ns = [0.0, 0.553]

# flags, from every lane
[[timing.port]]
name = ["flag*_valid", "flag*_data*"]
input_ns = [0.055, 0.453]

# reset, streams and slot handshakes, with the top's logic
[[timing.port]]
name = ["rst_n", "in_*", "out_*", "fill_*", "drain_*"]
input_ns = [0.030, 0.433]
output_ns = [0.0, 0.553]

# scan, from and to the top's pins: 65% of the period outside
[[timing.port]]
name = ["scan_*"]
input_pct = [0.0, 65.0]
output_pct = [0.0, 65.0]

# test mode pin
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the partition keeps the interface's test_mode pin, but the only logic that test mode changes, the bypass of the core reset synchronizer, is in the top"
