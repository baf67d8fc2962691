# ecc_lane at grade 1200: one of four identical decoding lanes, hardened partition, 1.2 GHz core clock
kind = "block"
kit = "asap7"
cells = 38000

[limits]
ir_drop_pct = 0.6

[routing]
top_layer = "M6"

[power]
# memory power scaled with the clock
macro_mw = { fakeram7_64x256 = 1.8, fakeram7_64x28 = 0.36 }

# core clock
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.833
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
