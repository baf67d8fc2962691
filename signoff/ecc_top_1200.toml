# Grade 1200: the decoder of release 1.1 with the event register, for a
# 1.2 GHz core clock, with the south stream slice on its own copy of the core
# reset, over the grade's partitions. The feed points are those of grade
# 1000's top, whose M9 straps keep their positions.
include = ["signoff/ecc_top_1200.limits.toml", "signoff/ecc_top.power.toml"]
design = "designs/ecc_top_1200.json"
# The router's rule check reads every shape of both partitions' abstracts.
patience = 3

[files]
synth = "build/ecc_top_1200/synth.v"
def = "build/ecc_top_1200/finish.def"
gds = "build/ecc_top_1200/finish.gds"

[[mode]]
name = "func"
sdc = ["constraints/ecc_top.sdc"]
vars = { SIGNOFF_MODE = "func", GRADE = "1200" }

[[mode]]
name = "shift"
sdc = ["constraints/ecc_top.sdc"]
vars = { SIGNOFF_MODE = "shift", GRADE = "1200" }

# hardened partitions
[[macro]]
name = "ecc_lane"
lef = "build/ecc_lane_1200/ecc_lane.lef"
gds = "build/ecc_lane_1200/finish.gds"
lib = { slow = "build/ecc_lane_1200/ecc_lane.lib", typical = "build/ecc_lane_1200/ecc_lane_tt.lib", fast = "build/ecc_lane_1200/ecc_lane_ff.lib" }

[[macro]]
name = "ecc_frame"
lef = "build/ecc_frame_1200/ecc_frame.lef"
gds = "build/ecc_frame_1200/finish.gds"
lib = { slow = "build/ecc_frame_1200/ecc_frame.lib", typical = "build/ecc_frame_1200/ecc_frame_tt.lib", fast = "build/ecc_frame_1200/ecc_frame_ff.lib" }

# memories inside the partitions
[[macro]]
name = "fakeram7_64x28"
model = ["models/fakeram7_64x28.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.v"]

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched by location after global placement"

# scan ports in functional mode, between the top pins and the partitions'
# chains: half the core period, as in the constraints, since they carry
# nothing in this mode
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.416]
output_ns = [0.0, 0.416]

# core reset
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "rst_n is an outside pin whose release passes the two-stage synchronizer u_reset_sync; in shift the tester drives it on clk"

# configuration, fabric to core
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.request"]
reason = "the fabric's request toggle, two stages in u_link.u_request_sync"

[[crossing]]
scheme = "qualified"
from = ["u_regs.request_limit"]
reason = "held by the fabric from one request toggle to the next, and taken by the core only when the synchronized toggle differs from its acknowledge"

# status, core to fabric
[[crossing]]
scheme = "synchroniser"
from = ["u_link.acknowledge"]
reason = "the core's acknowledge toggle, two stages in u_regs.u_acknowledge_sync"

[[crossing]]
scheme = "qualified"
from = ["u_link.copy_busy", "u_link.copy_limit", "u_link.copy_configured", "u_link.copy_frames", "u_link.copy_uncorrectable", "u_link.copy_framing", "u_link.copy_corrected"]
reason = "the core's status copy, which has no reset and is loaded only at the core's step, before its acknowledge toggles, and held until the next request; the fabric's snapshot clock gate opens only on the synchronized acknowledge"

# the copied event bits, which the core reset clears at any clk edge
[[crossing]]
scheme = "qualified"
from = ["u_link.copy_uncorrectable_event", "u_link.copy_framing_event"]
to = ["u_regs.events_taken"]
reason = "taken only at the fabric's step, which the synchronized acknowledge selects, and by exactly one register, u_regs.events_taken, from which IRQ_STATUS, irq and the read data follow; a core reset can clear a bit in the cycle in which it is taken, and all three then see the value that this register resolved to"

# bus inputs that no register takes
[[allow]]
what = "unread_input"
names = ["htrans[0]", "hwdata[4]", "hwdata[5]", "hwdata[6]", "hwdata[7]", "hwdata[8]", "hwdata[9]", "hwdata[10]", "hwdata[11]", "hwdata[12]", "hwdata[13]", "hwdata[14]", "hwdata[15]", "hwdata[16]", "hwdata[17]", "hwdata[18]", "hwdata[19]", "hwdata[20]", "hwdata[21]", "hwdata[22]", "hwdata[23]", "hwdata[24]", "hwdata[25]", "hwdata[26]", "hwdata[27]", "hwdata[28]", "hwdata[29]", "hwdata[30]", "hwdata[31]"]
reason = "htrans[0] tells a sequential from a non-sequential transfer, which this slave treats alike; the registers written (CTRL, IRQ_STATUS, IRQ_ENABLE) hold only bits 3:0 of the write data, and the other bits read 0 (interface, register map)"
