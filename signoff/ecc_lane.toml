include = "signoff/ecc_lane.limits.toml"
design = "designs/ecc_lane.json"

[files]
synth = "build/ecc_lane/synth.v"
def = "build/ecc_lane/finish.def"
gds = "build/ecc_lane/finish.gds"

[[mode]]
name = "func"
sdc = ["constraints/ecc_lane.sdc"]
vars = { SIGNOFF_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/ecc_lane.sdc"]
vars = { SIGNOFF_MODE = "shift" }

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

# port budgets: 65% of the period outside the partition, in both modes
[[timing.port]]
name = ["*"]
input_pct = [0.0, 65.0]
output_pct = [0.0, 65.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0
against = "mean"

# test mode pin
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the partition keeps the interface's test_mode pin, but the only logic that test mode changes, the bypass of the core reset synchronizer, is in the top"
