include = "signoff/ecc_frame.limits.toml"
design = "designs/ecc_frame.json"

[files]
synth = "build/ecc_frame/synth.v"
def = "build/ecc_frame/finish.def"
gds = "build/ecc_frame/finish.gds"

[[mode]]
name = "func"
sdc = ["constraints/ecc_frame.sdc"]
vars = { SIGNOFF_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/ecc_frame.sdc"]
vars = { SIGNOFF_MODE = "shift" }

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
