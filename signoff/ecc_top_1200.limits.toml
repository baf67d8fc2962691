# ecc_top at grade 1200: the assembled decoder, top level over four lanes and the frame unit, 1.2 GHz core clock
kind = "block"
kit = "asap7"
cells = 20000

[limits]
ir_drop_pct = 1.4

[routing]
top_layer = "M7"

# core and fabric clocks
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["hclk"]
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["clk", "hclk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

# ports: drive and load everywhere
[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# frame input, north
[[timing.port]]
name = ["in_*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

# corrected output, south
[[timing.port]]
name = ["out_*"]
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

# AHB-Lite and interrupt, fabric clock
[[timing.port]]
name = ["h*", "irq"]
modes = ["func"]
input_ns = [0.0, 0.8]
output_ns = [0.0, 0.8]

# every port in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

# sustained workload: 48 random errors per frame, 76.8 Gb/s at 1.2 GHz
[[goal]]
figure = "bench_frame_cycles"
max = 1024

# outline at RTL freeze: 297.216 x 210.06 um, the partitions with channels of at most 12 um
[[goal]]
figure = "die_area_um2"
max = 62434
