# tcf_bank: one parity class of the sliding z-buffer, placed four times

kind = "block"
kit = "asap7"
cells = 40000                    # twice the planned 20,000

[limits]
ir_drop_pct = 0.6                # this level's share of the 3% per rail

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeregfile_128x64 = 3.0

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

# Outline fixed at RTL freeze: core 78.5 x 77.3 um (56% of the routed cell
# and macro area) with a 1 um margin, die about 80.5 x 79.3 um, within 2%
[[goal]]
figure = "die_area_um2"
min = 6250
max = 6510
