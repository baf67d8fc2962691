# ecc_frame at grade 1200: frame unit, hardened partition, 1.2 GHz core clock
kind = "block"
kit = "asap7"
cells = 48000

[limits]
ir_drop_pct = 0.6

[routing]
top_layer = "M6"

[power]
# memory power scaled with the clock
macro_mw = { fakeram_256x128 = 1.8 }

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

# outline at RTL freeze: 98.28 x 196.56 um, 54% utilization in a 2:1 frame unit
[[goal]]
figure = "die_area_um2"
max = 19318
