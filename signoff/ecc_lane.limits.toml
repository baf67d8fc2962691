# ecc_lane: one of four identical decoding lanes, hardened partition
kind = "block"
kit = "asap7"
cells = 38000

[limits]
ir_drop_pct = 0.6

[routing]
top_layer = "M6"

[power]
macro_mw = { fakeram7_64x256 = 1.5, fakeram7_64x28 = 0.3 }

# core clock
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

# outline at RTL freeze: 87.48 x 87.48 um, 52% utilization in a square lane
[[goal]]
figure = "die_area_um2"
max = 7653
