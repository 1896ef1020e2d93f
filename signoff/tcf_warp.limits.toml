# tcf_warp: previous-frame reprojection, placed once

kind = "block"
kit = "asap7"
cells = 46000                    # twice the planned 23,000

[limits]
ir_drop_pct = 0.6                # this level's share of the 3% per rail

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeram_256x64 = 2.0
macro_mw.fakeram7_128x64 = 2.0

# Function mode
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.010, 0.030]

# Scan shift mode
[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

# Outline fixed at RTL freeze: core 145.8 x 112.1 um (56% of the routed cell
# and macro area) with a 1 um margin, die about 147.8 x 114.1 um, within 2%
[[goal]]
figure = "die_area_um2"
min = 16520
max = 17200
