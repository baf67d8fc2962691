# Grade 1200: the lane for a 1.2 GHz core clock, in its own build folder.
include = "signoff/ecc_lane_1200.limits.toml"
design = "designs/ecc_lane_1200.json"

[files]
synth = "build/ecc_lane_1200/synth.v"
def = "build/ecc_lane_1200/finish.def"
gds = "build/ecc_lane_1200/finish.gds"

[[mode]]
name = "func"
sdc = ["constraints/ecc_lane.sdc"]
vars = { SIGNOFF_MODE = "func", GRADE = "1200" }

[[mode]]
name = "shift"
sdc = ["constraints/ecc_lane.sdc"]
vars = { SIGNOFF_MODE = "shift", GRADE = "1200" }

# syndrome and flag memories
[[macro]]
name = "fakeram7_64x28"
model = ["models/fakeram7_64x28.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.v"]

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

# Every port keeps 280 ps inside, but the crossbar inputs 300. An input's
# least delay is its driver's clock-to-output and port buffer less the tap
# spread and the variation of both clock subtrees, at SS; the fast corner's
# is smaller.
# syndrome load and flag read, with the frame unit
[[timing.port]]
name = ["syn_*", "flag_*", "fill_*"]
input_ns = [0.055, 0.553]
output_ns = [0.0, 0.553]

# reset, identity and pass control, with the top's logic
[[timing.port]]
name = ["rst_n", "lane_id*", "pass_*"]
input_ns = [0.090, 0.553]
output_ns = [0.0, 0.553]

# crossbar, with the top's crossbar registers
[[timing.port]]
name = ["xb_*"]
input_ns = [0.035, 0.533]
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
