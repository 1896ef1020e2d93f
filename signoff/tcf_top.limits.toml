# tcf_top: splat fan-out, gather, window sequencer and ring node

kind = "block"
kit = "asap7"
cells = 20000                    # twice the planned 10,000 of the top's own logic

[limits]
ir_drop_pct = 2.4                # this level's share of the 3% per rail

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Function mode clocks
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

# Scan shift mode clocks
[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "ring_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

# Previous-frame stream, north edge, core_clk
[[timing.port]]
name = "prev_*"
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# Current-scan stream, west edge, core_clk
[[timing.port]]
name = "cur_*"
modes = ["func"]
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.625]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# Filtered output, east edge, core_clk
[[timing.port]]
name = "out_*"
modes = ["func"]
output_ns = [0.0, 0.560]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# Register ring, south edge, ring_clk
[[timing.port]]
name = ["ring_in_*", "ring_out_*"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# Every port in scan shift, scan_in and scan_out among them
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# Every other port, clocks and resets among them
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# Throughput: a 4,096-column frame with two previous returns per pixel
[[goal]]
figure = "bench_frame_cycles"
max = 1250000

# Current-scan pixel to filtered output, at most 10 cycles
[[goal]]
figure = "bench_max_latency_cycles"
max = 10

# The latency is the same for every pixel
[[goal]]
figure = "bench_max_latency_spread_cycles"
max = 0

# Outline fixed at RTL freeze: four banks and the lying warp at their outlines,
# 9.8 um channels, 5.13 um edge ring, die about 338.7 x 178.7 um, within 2%
[[goal]]
figure = "die_area_um2"
min = 59300
max = 61700
