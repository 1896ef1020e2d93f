# ============================================================================
# tcf_top_metal.toml : sign-off configuration of the release 1.2 metal top
# ============================================================================

include  = "signoff/tcf_top.limits.toml"
design   = "designs/tcf_top_metal.json"
patience = 4

# The release 1.2 RTL synthesised with the top's own settings
[files]
synth = "build/tcf_top_metal/synth.v"
odb   = "build/tcf_top_metal/final.odb"
gds   = "build/tcf_top_metal/final.gds"

# The routed release 1.1 top with its spares. The late-drop flag is made of
# its spare cells in their places, and only the flag's nets are routed.
[frozen]
start  = "build/flow/tcf_top/results/asap7/tcf_top/spare/6_final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9"]
except = [
  # The flag register, a new sink of its clock leaf. The other spares that
  # the flag uses keep their cells and places, so only their nets change.
  "spare_8_0",
  # New nets
  "late_drop_clear", "late_drop_hold", "late_drop_next", "late_drop_next_n", "late_drop_read_n",
  "late_drop_scan_out", "late_drop_seen_n", "late_drop_set", "late_drop_status_low",
  "late_drop_status_n", "late_drop_term",
  # Nets that gain or lose a pin: read strobe, address decode, gate enables,
  # read term, core reset, clock leaf, scan enable and scan link
  "_00078_", "_04200_", "_04438_", "_08166_", "_08167_", "_04429_", "net8268",
  "clknet_4_1_0_core_clk_regs", "net5185", "net8961",
  # Tie nets that lose a pin
  "spare_3_tie1", "spare_8_tie0", "spare_8_tie1",
  # Ring reset: the pin's buffered net loses the core-side first stage, and
  # a net of the ring reset register's output tree gains it
  "net200", "net8678",
]
reason = "the late-drop flag is spare cells in their places and new wiring on the release 1.1 layers, and the ring reset change moves one synchronizer input between two existing nets; the flag register spare_8_0 is a new sink of the ungated leaf clknet_4_1_0_core_clk_regs, whose other sinks, cells and places stay"

[[goal]]
figure = "metal_cells_added_and_moved"
value  = "cells_added + cells_moved"
max    = 0

# Hardened partitions with their spares. Their abstracts equal release
# 1.0's, on which the top was built (scripts/spare.mk).
[[macro]]
name = "tcf_bank"
lef  = "build/tcf_bank/spare/views/tcf_bank.lef"
gds  = "build/tcf_bank/spare/final.gds"
lib  = { slow = "build/tcf_bank/spare/views/tcf_bank_slow.lib", typical = "build/tcf_bank/spare/views/tcf_bank_typical.lib", fast = "build/tcf_bank/spare/views/tcf_bank_fast.lib" }

[[macro]]
name = "tcf_warp"
lef  = "build/tcf_warp/spare/views/tcf_warp.lef"
gds  = "build/tcf_warp/spare/final.gds"
lib  = { slow = "build/tcf_warp/spare/views/tcf_warp_slow.lib", typical = "build/tcf_warp/spare/views/tcf_warp_typical.lib", fast = "build/tcf_warp/spare/views/tcf_warp_fast.lib" }

# Memories inside the partitions
# Memory timing views without power groups, so that each memory counts
# with the limits' figure alone (make macro-views)
[[macro]]
name  = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]
lib   = { typical = "build/macros/fakeregfile_128x64.lib" }

[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]
lib   = { typical = "build/macros/fakeram_256x64.lib" }

[[macro]]
name  = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]
lib   = { typical = "build/macros/fakeram7_128x64.lib" }

[[mode]]
name = "func"
sdc  = ["constraints/tcf_top_metal.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/tcf_top_metal.shift.sdc"]

# Scan chains are stitched after placement
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched by the flow after synthesis"

# Scan ports in function mode, idle while scan_en is 0
[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["func"]
input_ns  = [0.0, 0.625]
output_ns = [0.0, 0.625]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5.0


# Reserved stream bits
[[allow]]
what   = "unread_input"
names  = ["prev_data[46]", "prev_data[47]", "prev_data[48]", "prev_data[49]", "prev_data[50]", "prev_data[51]",
          "prev_data[52]", "prev_data[53]", "prev_data[54]", "prev_data[55]", "prev_data[56]", "prev_data[57]",
          "prev_data[58]", "prev_data[59]", "prev_data[60]", "prev_data[61]", "prev_data[62]", "prev_data[63]"]
reason = "prev_data[63:46] are reserved and ignored (specification, previous-frame stream)"

[[allow]]
what   = "constant_output"
names  = ["out_data[76]", "out_data[77]", "out_data[78]", "out_data[79]"]
reason = "out_data[79:76] are reserved and driven 0 (specification, filtered output)"

# Ring crossing
[[crossing]]
scheme = "synchroniser"
from   = ["u_ring.u_access.acknowledge_toggle", "u_ring.u_link.request_toggle"]
reason = "request and acknowledge toggles, each through the two-stage synchronizer wrapper (specification, ring node)"

[[crossing]]
scheme = "qualified"
from   = ["u_ring.u_link.request_write", "u_ring.u_link.held_data", "u_ring.u_link.request_address"]
reason = "held by the ring side from the request toggle until the acknowledge returns; the core side loads them only on the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_ring.u_access.response_data", "u_ring.u_access.response_bad"]
reason = "held by the core side from the acknowledge toggle until the next request; the ring side loads them only on the synchronized acknowledge"

# The core side's ring reset, from the ring side's reset register
[[crossing]]
scheme = "synchroniser"
from   = ["u_reset.ring_reset"]
reason = "ring reset register into the core side's two-stage synchronizer, so the core side of the ring crossing leaves reset after the ring side (specification, resets)"

# Resets
[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "ring_rst_n"]
reason = "asynchronous reset pins into two-stage synchronizers, core_rst_n in both clocks and ring_rst_n in ring_clk (specification, resets)"

# Supply feed points under the bump sites, written by scripts/bump_sources.py
# from the top's floorplan (make bump-sources); not edited by hand
[power]
# VDD: 32 bumps, 644 feed points
sources.VDD = [
  ["M9", 36.530, 23.370],
  ["M9", 36.530, 25.370],
  ["M9", 36.530, 27.370],
  ["M9", 36.530, 29.370],
  ["M9", 36.530, 31.370],
  ["M9", 36.530, 33.370],
  ["M9", 36.530, 35.370],
  ["M9", 31.130, 23.370],
  ["M9", 31.130, 25.370],
  ["M9", 31.130, 27.370],
  ["M9", 31.130, 29.370],
  ["M9", 31.130, 31.370],
  ["M9", 31.130, 33.370],
  ["M9", 31.130, 35.370],
  ["M9", 25.730, 23.370],
  ["M9", 25.730, 25.370],
  ["M9", 25.730, 27.370],
  ["M9", 25.730, 29.370],
  ["M9", 25.730, 31.370],
  ["M9", 25.730, 33.370],
  ["M9", 25.730, 35.370],
  ["M9", 74.330, 23.370],
  ["M9", 74.330, 25.370],
  ["M9", 74.330, 27.370],
  ["M9", 74.330, 29.370],
  ["M9", 74.330, 31.370],
  ["M9", 74.330, 33.370],
  ["M9", 74.330, 35.370],
  ["M9", 68.930, 23.370],
  ["M9", 68.930, 25.370],
  ["M9", 68.930, 27.370],
  ["M9", 68.930, 29.370],
  ["M9", 68.930, 31.370],
  ["M9", 68.930, 33.370],
  ["M9", 68.930, 35.370],
  ["M9", 63.530, 23.370],
  ["M9", 63.530, 25.370],
  ["M9", 63.530, 27.370],
  ["M9", 63.530, 29.370],
  ["M9", 63.530, 31.370],
  ["M9", 63.530, 33.370],
  ["M9", 63.530, 35.370],
  ["M9", 112.130, 23.370],
  ["M9", 112.130, 25.370],
  ["M9", 112.130, 27.370],
  ["M9", 112.130, 29.370],
  ["M9", 112.130, 31.370],
  ["M9", 112.130, 33.370],
  ["M9", 112.130, 35.370],
  ["M9", 106.730, 23.370],
  ["M9", 106.730, 25.370],
  ["M9", 106.730, 27.370],
  ["M9", 106.730, 29.370],
  ["M9", 106.730, 31.370],
  ["M9", 106.730, 33.370],
  ["M9", 106.730, 35.370],
  ["M9", 155.330, 23.370],
  ["M9", 155.330, 25.370],
  ["M9", 155.330, 27.370],
  ["M9", 155.330, 29.370],
  ["M9", 155.330, 31.370],
  ["M9", 155.330, 33.370],
  ["M9", 155.330, 35.370],
  ["M9", 149.930, 23.370],
  ["M9", 149.930, 25.370],
  ["M9", 149.930, 27.370],
  ["M9", 149.930, 29.370],
  ["M9", 149.930, 31.370],
  ["M9", 149.930, 33.370],
  ["M9", 149.930, 35.370],
  ["M9", 144.530, 23.370],
  ["M9", 144.530, 25.370],
  ["M9", 144.530, 27.370],
  ["M9", 144.530, 29.370],
  ["M9", 144.530, 31.370],
  ["M9", 144.530, 33.370],
  ["M9", 144.530, 35.370],
  ["M9", 193.130, 23.370],
  ["M9", 193.130, 25.370],
  ["M9", 193.130, 27.370],
  ["M9", 193.130, 29.370],
  ["M9", 193.130, 31.370],
  ["M9", 193.130, 33.370],
  ["M9", 193.130, 35.370],
  ["M9", 187.730, 23.370],
  ["M9", 187.730, 25.370],
  ["M9", 187.730, 27.370],
  ["M9", 187.730, 29.370],
  ["M9", 187.730, 31.370],
  ["M9", 187.730, 33.370],
  ["M9", 187.730, 35.370],
  ["M9", 182.330, 23.370],
  ["M9", 182.330, 25.370],
  ["M9", 182.330, 27.370],
  ["M9", 182.330, 29.370],
  ["M9", 182.330, 31.370],
  ["M9", 182.330, 33.370],
  ["M9", 182.330, 35.370],
  ["M9", 236.330, 23.370],
  ["M9", 236.330, 25.370],
  ["M9", 236.330, 27.370],
  ["M9", 236.330, 29.370],
  ["M9", 236.330, 31.370],
  ["M9", 236.330, 33.370],
  ["M9", 236.330, 35.370],
  ["M9", 230.930, 23.370],
  ["M9", 230.930, 25.370],
  ["M9", 230.930, 27.370],
  ["M9", 230.930, 29.370],
  ["M9", 230.930, 31.370],
  ["M9", 230.930, 33.370],
  ["M9", 230.930, 35.370],
  ["M9", 225.530, 23.370],
  ["M9", 225.530, 25.370],
  ["M9", 225.530, 27.370],
  ["M9", 225.530, 29.370],
  ["M9", 225.530, 31.370],
  ["M9", 225.530, 33.370],
  ["M9", 225.530, 35.370],
  ["M9", 274.130, 23.370],
  ["M9", 274.130, 25.370],
  ["M9", 274.130, 27.370],
  ["M9", 274.130, 29.370],
  ["M9", 274.130, 31.370],
  ["M9", 274.130, 33.370],
  ["M9", 274.130, 35.370],
  ["M9", 268.730, 23.370],
  ["M9", 268.730, 25.370],
  ["M9", 268.730, 27.370],
  ["M9", 268.730, 29.370],
  ["M9", 268.730, 31.370],
  ["M9", 268.730, 33.370],
  ["M9", 268.730, 35.370],
  ["M9", 263.330, 23.370],
  ["M9", 263.330, 25.370],
  ["M9", 263.330, 27.370],
  ["M9", 263.330, 29.370],
  ["M9", 263.330, 31.370],
  ["M9", 263.330, 33.370],
  ["M9", 263.330, 35.370],
  ["M9", 317.330, 23.370],
  ["M9", 317.330, 25.370],
  ["M9", 317.330, 27.370],
  ["M9", 317.330, 29.370],
  ["M9", 317.330, 31.370],
  ["M9", 317.330, 33.370],
  ["M9", 317.330, 35.370],
  ["M9", 311.930, 23.370],
  ["M9", 311.930, 25.370],
  ["M9", 311.930, 27.370],
  ["M9", 311.930, 29.370],
  ["M9", 311.930, 31.370],
  ["M9", 311.930, 33.370],
  ["M9", 311.930, 35.370],
  ["M9", 306.530, 23.370],
  ["M9", 306.530, 25.370],
  ["M9", 306.530, 27.370],
  ["M9", 306.530, 29.370],
  ["M9", 306.530, 31.370],
  ["M9", 306.530, 33.370],
  ["M9", 306.530, 35.370],
  ["M9", 36.530, 63.370],
  ["M9", 36.530, 65.370],
  ["M9", 36.530, 67.370],
  ["M9", 36.530, 69.370],
  ["M9", 36.530, 71.370],
  ["M9", 36.530, 73.370],
  ["M9", 36.530, 75.370],
  ["M9", 31.130, 63.370],
  ["M9", 31.130, 65.370],
  ["M9", 31.130, 67.370],
  ["M9", 31.130, 69.370],
  ["M9", 31.130, 71.370],
  ["M9", 31.130, 73.370],
  ["M9", 31.130, 75.370],
  ["M9", 25.730, 63.370],
  ["M9", 25.730, 65.370],
  ["M9", 25.730, 67.370],
  ["M9", 25.730, 69.370],
  ["M9", 25.730, 71.370],
  ["M9", 25.730, 73.370],
  ["M9", 25.730, 75.370],
  ["M9", 74.330, 63.370],
  ["M9", 74.330, 65.370],
  ["M9", 74.330, 67.370],
  ["M9", 74.330, 69.370],
  ["M9", 74.330, 71.370],
  ["M9", 74.330, 73.370],
  ["M9", 74.330, 75.370],
  ["M9", 68.930, 63.370],
  ["M9", 68.930, 65.370],
  ["M9", 68.930, 67.370],
  ["M9", 68.930, 69.370],
  ["M9", 68.930, 71.370],
  ["M9", 68.930, 73.370],
  ["M9", 68.930, 75.370],
  ["M9", 63.530, 63.370],
  ["M9", 63.530, 65.370],
  ["M9", 63.530, 67.370],
  ["M9", 63.530, 69.370],
  ["M9", 63.530, 71.370],
  ["M9", 63.530, 73.370],
  ["M9", 63.530, 75.370],
  ["M9", 112.130, 63.370],
  ["M9", 112.130, 65.370],
  ["M9", 112.130, 67.370],
  ["M9", 112.130, 69.370],
  ["M9", 112.130, 71.370],
  ["M9", 112.130, 73.370],
  ["M9", 112.130, 75.370],
  ["M9", 106.730, 63.370],
  ["M9", 106.730, 65.370],
  ["M9", 106.730, 67.370],
  ["M9", 106.730, 69.370],
  ["M9", 106.730, 71.370],
  ["M9", 106.730, 73.370],
  ["M9", 106.730, 75.370],
  ["M9", 155.330, 63.370],
  ["M9", 155.330, 65.370],
  ["M9", 155.330, 67.370],
  ["M9", 155.330, 69.370],
  ["M9", 155.330, 71.370],
  ["M9", 155.330, 73.370],
  ["M9", 155.330, 75.370],
  ["M9", 149.930, 63.370],
  ["M9", 149.930, 65.370],
  ["M9", 149.930, 67.370],
  ["M9", 149.930, 69.370],
  ["M9", 149.930, 71.370],
  ["M9", 149.930, 73.370],
  ["M9", 149.930, 75.370],
  ["M9", 144.530, 63.370],
  ["M9", 144.530, 65.370],
  ["M9", 144.530, 67.370],
  ["M9", 144.530, 69.370],
  ["M9", 144.530, 71.370],
  ["M9", 144.530, 73.370],
  ["M9", 144.530, 75.370],
  ["M9", 193.130, 63.370],
  ["M9", 193.130, 65.370],
  ["M9", 193.130, 67.370],
  ["M9", 193.130, 69.370],
  ["M9", 193.130, 71.370],
  ["M9", 193.130, 73.370],
  ["M9", 193.130, 75.370],
  ["M9", 187.730, 63.370],
  ["M9", 187.730, 65.370],
  ["M9", 187.730, 67.370],
  ["M9", 187.730, 69.370],
  ["M9", 187.730, 71.370],
  ["M9", 187.730, 73.370],
  ["M9", 187.730, 75.370],
  ["M9", 182.330, 63.370],
  ["M9", 182.330, 65.370],
  ["M9", 182.330, 67.370],
  ["M9", 182.330, 69.370],
  ["M9", 182.330, 71.370],
  ["M9", 182.330, 73.370],
  ["M9", 182.330, 75.370],
  ["M9", 236.330, 63.370],
  ["M9", 236.330, 65.370],
  ["M9", 236.330, 67.370],
  ["M9", 236.330, 69.370],
  ["M9", 236.330, 71.370],
  ["M9", 236.330, 73.370],
  ["M9", 236.330, 75.370],
  ["M9", 230.930, 63.370],
  ["M9", 230.930, 65.370],
  ["M9", 230.930, 67.370],
  ["M9", 230.930, 69.370],
  ["M9", 230.930, 71.370],
  ["M9", 230.930, 73.370],
  ["M9", 230.930, 75.370],
  ["M9", 225.530, 63.370],
  ["M9", 225.530, 65.370],
  ["M9", 225.530, 67.370],
  ["M9", 225.530, 69.370],
  ["M9", 225.530, 71.370],
  ["M9", 225.530, 73.370],
  ["M9", 225.530, 75.370],
  ["M9", 274.130, 63.370],
  ["M9", 274.130, 65.370],
  ["M9", 274.130, 67.370],
  ["M9", 274.130, 69.370],
  ["M9", 274.130, 71.370],
  ["M9", 274.130, 73.370],
  ["M9", 274.130, 75.370],
  ["M9", 268.730, 63.370],
  ["M9", 268.730, 65.370],
  ["M9", 268.730, 67.370],
  ["M9", 268.730, 69.370],
  ["M9", 268.730, 71.370],
  ["M9", 268.730, 73.370],
  ["M9", 268.730, 75.370],
  ["M9", 263.330, 63.370],
  ["M9", 263.330, 65.370],
  ["M9", 263.330, 67.370],
  ["M9", 263.330, 69.370],
  ["M9", 263.330, 71.370],
  ["M9", 263.330, 73.370],
  ["M9", 263.330, 75.370],
  ["M9", 317.330, 63.370],
  ["M9", 317.330, 65.370],
  ["M9", 317.330, 67.370],
  ["M9", 317.330, 69.370],
  ["M9", 317.330, 71.370],
  ["M9", 317.330, 73.370],
  ["M9", 317.330, 75.370],
  ["M9", 311.930, 63.370],
  ["M9", 311.930, 65.370],
  ["M9", 311.930, 67.370],
  ["M9", 311.930, 69.370],
  ["M9", 311.930, 71.370],
  ["M9", 311.930, 73.370],
  ["M9", 311.930, 75.370],
  ["M9", 306.530, 63.370],
  ["M9", 306.530, 65.370],
  ["M9", 306.530, 67.370],
  ["M9", 306.530, 69.370],
  ["M9", 306.530, 71.370],
  ["M9", 306.530, 73.370],
  ["M9", 306.530, 75.370],
  ["M9", 36.530, 103.370],
  ["M9", 36.530, 105.370],
  ["M9", 36.530, 107.370],
  ["M9", 36.530, 109.370],
  ["M9", 36.530, 111.370],
  ["M9", 36.530, 113.370],
  ["M9", 36.530, 115.370],
  ["M9", 31.130, 103.370],
  ["M9", 31.130, 105.370],
  ["M9", 31.130, 107.370],
  ["M9", 31.130, 109.370],
  ["M9", 31.130, 111.370],
  ["M9", 31.130, 113.370],
  ["M9", 31.130, 115.370],
  ["M9", 25.730, 103.370],
  ["M9", 25.730, 105.370],
  ["M9", 25.730, 107.370],
  ["M9", 25.730, 109.370],
  ["M9", 25.730, 111.370],
  ["M9", 25.730, 113.370],
  ["M9", 25.730, 115.370],
  ["M9", 74.330, 103.370],
  ["M9", 74.330, 105.370],
  ["M9", 74.330, 107.370],
  ["M9", 74.330, 109.370],
  ["M9", 74.330, 111.370],
  ["M9", 74.330, 113.370],
  ["M9", 74.330, 115.370],
  ["M9", 68.930, 103.370],
  ["M9", 68.930, 105.370],
  ["M9", 68.930, 107.370],
  ["M9", 68.930, 109.370],
  ["M9", 68.930, 111.370],
  ["M9", 68.930, 113.370],
  ["M9", 68.930, 115.370],
  ["M9", 63.530, 103.370],
  ["M9", 63.530, 105.370],
  ["M9", 63.530, 107.370],
  ["M9", 63.530, 109.370],
  ["M9", 63.530, 111.370],
  ["M9", 63.530, 113.370],
  ["M9", 63.530, 115.370],
  ["M9", 112.130, 103.370],
  ["M9", 112.130, 105.370],
  ["M9", 112.130, 107.370],
  ["M9", 112.130, 109.370],
  ["M9", 112.130, 111.370],
  ["M9", 112.130, 113.370],
  ["M9", 112.130, 115.370],
  ["M9", 106.730, 103.370],
  ["M9", 106.730, 105.370],
  ["M9", 106.730, 107.370],
  ["M9", 106.730, 109.370],
  ["M9", 106.730, 111.370],
  ["M9", 106.730, 113.370],
  ["M9", 106.730, 115.370],
  ["M9", 155.330, 103.370],
  ["M9", 155.330, 105.370],
  ["M9", 155.330, 107.370],
  ["M9", 155.330, 109.370],
  ["M9", 155.330, 111.370],
  ["M9", 155.330, 113.370],
  ["M9", 155.330, 115.370],
  ["M9", 149.930, 103.370],
  ["M9", 149.930, 105.370],
  ["M9", 149.930, 107.370],
  ["M9", 149.930, 109.370],
  ["M9", 149.930, 111.370],
  ["M9", 149.930, 113.370],
  ["M9", 149.930, 115.370],
  ["M9", 144.530, 103.370],
  ["M9", 144.530, 105.370],
  ["M9", 144.530, 107.370],
  ["M9", 144.530, 109.370],
  ["M9", 144.530, 111.370],
  ["M9", 144.530, 113.370],
  ["M9", 144.530, 115.370],
  ["M9", 193.130, 103.370],
  ["M9", 193.130, 105.370],
  ["M9", 193.130, 107.370],
  ["M9", 193.130, 109.370],
  ["M9", 193.130, 111.370],
  ["M9", 193.130, 113.370],
  ["M9", 193.130, 115.370],
  ["M9", 187.730, 103.370],
  ["M9", 187.730, 105.370],
  ["M9", 187.730, 107.370],
  ["M9", 187.730, 109.370],
  ["M9", 187.730, 111.370],
  ["M9", 187.730, 113.370],
  ["M9", 187.730, 115.370],
  ["M9", 182.330, 103.370],
  ["M9", 182.330, 105.370],
  ["M9", 182.330, 107.370],
  ["M9", 182.330, 109.370],
  ["M9", 182.330, 111.370],
  ["M9", 182.330, 113.370],
  ["M9", 182.330, 115.370],
  ["M9", 236.330, 103.370],
  ["M9", 236.330, 105.370],
  ["M9", 236.330, 107.370],
  ["M9", 236.330, 109.370],
  ["M9", 236.330, 111.370],
  ["M9", 236.330, 113.370],
  ["M9", 236.330, 115.370],
  ["M9", 230.930, 103.370],
  ["M9", 230.930, 105.370],
  ["M9", 230.930, 107.370],
  ["M9", 230.930, 109.370],
  ["M9", 230.930, 111.370],
  ["M9", 230.930, 113.370],
  ["M9", 230.930, 115.370],
  ["M9", 225.530, 103.370],
  ["M9", 225.530, 105.370],
  ["M9", 225.530, 107.370],
  ["M9", 225.530, 109.370],
  ["M9", 225.530, 111.370],
  ["M9", 225.530, 113.370],
  ["M9", 225.530, 115.370],
  ["M9", 274.130, 103.370],
  ["M9", 274.130, 105.370],
  ["M9", 274.130, 107.370],
  ["M9", 274.130, 109.370],
  ["M9", 274.130, 111.370],
  ["M9", 274.130, 113.370],
  ["M9", 274.130, 115.370],
  ["M9", 268.730, 103.370],
  ["M9", 268.730, 105.370],
  ["M9", 268.730, 107.370],
  ["M9", 268.730, 109.370],
  ["M9", 268.730, 111.370],
  ["M9", 268.730, 113.370],
  ["M9", 268.730, 115.370],
  ["M9", 263.330, 103.370],
  ["M9", 263.330, 105.370],
  ["M9", 263.330, 107.370],
  ["M9", 263.330, 109.370],
  ["M9", 263.330, 111.370],
  ["M9", 263.330, 113.370],
  ["M9", 263.330, 115.370],
  ["M9", 317.330, 103.370],
  ["M9", 317.330, 105.370],
  ["M9", 317.330, 107.370],
  ["M9", 317.330, 109.370],
  ["M9", 317.330, 111.370],
  ["M9", 317.330, 113.370],
  ["M9", 317.330, 115.370],
  ["M9", 311.930, 103.370],
  ["M9", 311.930, 105.370],
  ["M9", 311.930, 107.370],
  ["M9", 311.930, 109.370],
  ["M9", 311.930, 111.370],
  ["M9", 311.930, 113.370],
  ["M9", 311.930, 115.370],
  ["M9", 306.530, 103.370],
  ["M9", 306.530, 105.370],
  ["M9", 306.530, 107.370],
  ["M9", 306.530, 109.370],
  ["M9", 306.530, 111.370],
  ["M9", 306.530, 113.370],
  ["M9", 306.530, 115.370],
  ["M9", 36.530, 143.370],
  ["M9", 36.530, 145.370],
  ["M9", 36.530, 147.370],
  ["M9", 36.530, 149.370],
  ["M9", 36.530, 151.370],
  ["M9", 36.530, 153.370],
  ["M9", 36.530, 155.370],
  ["M9", 31.130, 143.370],
  ["M9", 31.130, 145.370],
  ["M9", 31.130, 147.370],
  ["M9", 31.130, 149.370],
  ["M9", 31.130, 151.370],
  ["M9", 31.130, 153.370],
  ["M9", 31.130, 155.370],
  ["M9", 25.730, 143.370],
  ["M9", 25.730, 145.370],
  ["M9", 25.730, 147.370],
  ["M9", 25.730, 149.370],
  ["M9", 25.730, 151.370],
  ["M9", 25.730, 153.370],
  ["M9", 25.730, 155.370],
  ["M9", 74.330, 143.370],
  ["M9", 74.330, 145.370],
  ["M9", 74.330, 147.370],
  ["M9", 74.330, 149.370],
  ["M9", 74.330, 151.370],
  ["M9", 74.330, 153.370],
  ["M9", 74.330, 155.370],
  ["M9", 68.930, 143.370],
  ["M9", 68.930, 145.370],
  ["M9", 68.930, 147.370],
  ["M9", 68.930, 149.370],
  ["M9", 68.930, 151.370],
  ["M9", 68.930, 153.370],
  ["M9", 68.930, 155.370],
  ["M9", 63.530, 143.370],
  ["M9", 63.530, 145.370],
  ["M9", 63.530, 147.370],
  ["M9", 63.530, 149.370],
  ["M9", 63.530, 151.370],
  ["M9", 63.530, 153.370],
  ["M9", 63.530, 155.370],
  ["M9", 112.130, 143.370],
  ["M9", 112.130, 145.370],
  ["M9", 112.130, 147.370],
  ["M9", 112.130, 149.370],
  ["M9", 112.130, 151.370],
  ["M9", 112.130, 153.370],
  ["M9", 112.130, 155.370],
  ["M9", 106.730, 143.370],
  ["M9", 106.730, 145.370],
  ["M9", 106.730, 147.370],
  ["M9", 106.730, 149.370],
  ["M9", 106.730, 151.370],
  ["M9", 106.730, 153.370],
  ["M9", 106.730, 155.370],
  ["M9", 155.330, 143.370],
  ["M9", 155.330, 145.370],
  ["M9", 155.330, 147.370],
  ["M9", 155.330, 149.370],
  ["M9", 155.330, 151.370],
  ["M9", 155.330, 153.370],
  ["M9", 155.330, 155.370],
  ["M9", 149.930, 143.370],
  ["M9", 149.930, 145.370],
  ["M9", 149.930, 147.370],
  ["M9", 149.930, 149.370],
  ["M9", 149.930, 151.370],
  ["M9", 149.930, 153.370],
  ["M9", 149.930, 155.370],
  ["M9", 144.530, 143.370],
  ["M9", 144.530, 145.370],
  ["M9", 144.530, 147.370],
  ["M9", 144.530, 149.370],
  ["M9", 144.530, 151.370],
  ["M9", 144.530, 153.370],
  ["M9", 144.530, 155.370],
  ["M9", 193.130, 143.370],
  ["M9", 193.130, 145.370],
  ["M9", 193.130, 147.370],
  ["M9", 193.130, 149.370],
  ["M9", 193.130, 151.370],
  ["M9", 193.130, 153.370],
  ["M9", 193.130, 155.370],
  ["M9", 187.730, 143.370],
  ["M9", 187.730, 145.370],
  ["M9", 187.730, 147.370],
  ["M9", 187.730, 149.370],
  ["M9", 187.730, 151.370],
  ["M9", 187.730, 153.370],
  ["M9", 187.730, 155.370],
  ["M9", 182.330, 143.370],
  ["M9", 182.330, 145.370],
  ["M9", 182.330, 147.370],
  ["M9", 182.330, 149.370],
  ["M9", 182.330, 151.370],
  ["M9", 182.330, 153.370],
  ["M9", 182.330, 155.370],
  ["M9", 236.330, 143.370],
  ["M9", 236.330, 145.370],
  ["M9", 236.330, 147.370],
  ["M9", 236.330, 149.370],
  ["M9", 236.330, 151.370],
  ["M9", 236.330, 153.370],
  ["M9", 236.330, 155.370],
  ["M9", 230.930, 143.370],
  ["M9", 230.930, 145.370],
  ["M9", 230.930, 147.370],
  ["M9", 230.930, 149.370],
  ["M9", 230.930, 151.370],
  ["M9", 230.930, 153.370],
  ["M9", 230.930, 155.370],
  ["M9", 225.530, 143.370],
  ["M9", 225.530, 145.370],
  ["M9", 225.530, 147.370],
  ["M9", 225.530, 149.370],
  ["M9", 225.530, 151.370],
  ["M9", 225.530, 153.370],
  ["M9", 225.530, 155.370],
  ["M9", 274.130, 143.370],
  ["M9", 274.130, 145.370],
  ["M9", 274.130, 147.370],
  ["M9", 274.130, 149.370],
  ["M9", 274.130, 151.370],
  ["M9", 274.130, 153.370],
  ["M9", 274.130, 155.370],
  ["M9", 268.730, 143.370],
  ["M9", 268.730, 145.370],
  ["M9", 268.730, 147.370],
  ["M9", 268.730, 149.370],
  ["M9", 268.730, 151.370],
  ["M9", 268.730, 153.370],
  ["M9", 268.730, 155.370],
  ["M9", 263.330, 143.370],
  ["M9", 263.330, 145.370],
  ["M9", 263.330, 147.370],
  ["M9", 263.330, 149.370],
  ["M9", 263.330, 151.370],
  ["M9", 263.330, 153.370],
  ["M9", 263.330, 155.370],
  ["M9", 317.330, 143.370],
  ["M9", 317.330, 145.370],
  ["M9", 317.330, 147.370],
  ["M9", 317.330, 149.370],
  ["M9", 317.330, 151.370],
  ["M9", 317.330, 153.370],
  ["M9", 317.330, 155.370],
  ["M9", 311.930, 143.370],
  ["M9", 311.930, 145.370],
  ["M9", 311.930, 147.370],
  ["M9", 311.930, 149.370],
  ["M9", 311.930, 151.370],
  ["M9", 311.930, 153.370],
  ["M9", 311.930, 155.370],
  ["M9", 306.530, 143.370],
  ["M9", 306.530, 145.370],
  ["M9", 306.530, 147.370],
  ["M9", 306.530, 149.370],
  ["M9", 306.530, 151.370],
  ["M9", 306.530, 153.370],
  ["M9", 306.530, 155.370]
]
# VSS: 32 bumps, 598 feed points
sources.VSS = [
  ["M9", 12.530, 43.370],
  ["M9", 12.530, 45.370],
  ["M9", 12.530, 47.370],
  ["M9", 12.530, 49.370],
  ["M9", 12.530, 51.370],
  ["M9", 12.530, 53.370],
  ["M9", 12.530, 55.370],
  ["M9", 7.130, 43.370],
  ["M9", 7.130, 45.370],
  ["M9", 7.130, 47.370],
  ["M9", 7.130, 49.370],
  ["M9", 7.130, 51.370],
  ["M9", 7.130, 53.370],
  ["M9", 7.130, 55.370],
  ["M9", 55.730, 43.370],
  ["M9", 55.730, 45.370],
  ["M9", 55.730, 47.370],
  ["M9", 55.730, 49.370],
  ["M9", 55.730, 51.370],
  ["M9", 55.730, 53.370],
  ["M9", 55.730, 55.370],
  ["M9", 50.330, 43.370],
  ["M9", 50.330, 45.370],
  ["M9", 50.330, 47.370],
  ["M9", 50.330, 49.370],
  ["M9", 50.330, 51.370],
  ["M9", 50.330, 53.370],
  ["M9", 50.330, 55.370],
  ["M9", 44.930, 43.370],
  ["M9", 44.930, 45.370],
  ["M9", 44.930, 47.370],
  ["M9", 44.930, 49.370],
  ["M9", 44.930, 51.370],
  ["M9", 44.930, 53.370],
  ["M9", 44.930, 55.370],
  ["M9", 93.530, 43.370],
  ["M9", 93.530, 45.370],
  ["M9", 93.530, 47.370],
  ["M9", 93.530, 49.370],
  ["M9", 93.530, 51.370],
  ["M9", 93.530, 53.370],
  ["M9", 93.530, 55.370],
  ["M9", 88.130, 43.370],
  ["M9", 88.130, 45.370],
  ["M9", 88.130, 47.370],
  ["M9", 88.130, 49.370],
  ["M9", 88.130, 51.370],
  ["M9", 88.130, 53.370],
  ["M9", 88.130, 55.370],
  ["M9", 82.730, 43.370],
  ["M9", 82.730, 45.370],
  ["M9", 82.730, 47.370],
  ["M9", 82.730, 49.370],
  ["M9", 82.730, 51.370],
  ["M9", 82.730, 53.370],
  ["M9", 82.730, 55.370],
  ["M9", 136.730, 43.370],
  ["M9", 136.730, 45.370],
  ["M9", 136.730, 47.370],
  ["M9", 136.730, 49.370],
  ["M9", 136.730, 51.370],
  ["M9", 136.730, 53.370],
  ["M9", 136.730, 55.370],
  ["M9", 131.330, 43.370],
  ["M9", 131.330, 45.370],
  ["M9", 131.330, 47.370],
  ["M9", 131.330, 49.370],
  ["M9", 131.330, 51.370],
  ["M9", 131.330, 53.370],
  ["M9", 131.330, 55.370],
  ["M9", 125.930, 43.370],
  ["M9", 125.930, 45.370],
  ["M9", 125.930, 47.370],
  ["M9", 125.930, 49.370],
  ["M9", 125.930, 51.370],
  ["M9", 125.930, 53.370],
  ["M9", 125.930, 55.370],
  ["M9", 174.530, 43.370],
  ["M9", 174.530, 45.370],
  ["M9", 174.530, 47.370],
  ["M9", 174.530, 49.370],
  ["M9", 174.530, 51.370],
  ["M9", 174.530, 53.370],
  ["M9", 174.530, 55.370],
  ["M9", 169.130, 43.370],
  ["M9", 169.130, 45.370],
  ["M9", 169.130, 47.370],
  ["M9", 169.130, 49.370],
  ["M9", 169.130, 51.370],
  ["M9", 169.130, 53.370],
  ["M9", 169.130, 55.370],
  ["M9", 163.730, 43.370],
  ["M9", 163.730, 45.370],
  ["M9", 163.730, 47.370],
  ["M9", 163.730, 49.370],
  ["M9", 163.730, 51.370],
  ["M9", 163.730, 53.370],
  ["M9", 163.730, 55.370],
  ["M9", 212.330, 43.370],
  ["M9", 212.330, 45.370],
  ["M9", 212.330, 47.370],
  ["M9", 212.330, 49.370],
  ["M9", 212.330, 51.370],
  ["M9", 212.330, 53.370],
  ["M9", 212.330, 55.370],
  ["M9", 206.930, 43.370],
  ["M9", 206.930, 45.370],
  ["M9", 206.930, 47.370],
  ["M9", 206.930, 49.370],
  ["M9", 206.930, 51.370],
  ["M9", 206.930, 53.370],
  ["M9", 206.930, 55.370],
  ["M9", 201.530, 43.370],
  ["M9", 201.530, 45.370],
  ["M9", 201.530, 47.370],
  ["M9", 201.530, 49.370],
  ["M9", 201.530, 51.370],
  ["M9", 201.530, 53.370],
  ["M9", 201.530, 55.370],
  ["M9", 255.530, 43.370],
  ["M9", 255.530, 45.370],
  ["M9", 255.530, 47.370],
  ["M9", 255.530, 49.370],
  ["M9", 255.530, 51.370],
  ["M9", 255.530, 53.370],
  ["M9", 255.530, 55.370],
  ["M9", 250.130, 43.370],
  ["M9", 250.130, 45.370],
  ["M9", 250.130, 47.370],
  ["M9", 250.130, 49.370],
  ["M9", 250.130, 51.370],
  ["M9", 250.130, 53.370],
  ["M9", 250.130, 55.370],
  ["M9", 244.730, 43.370],
  ["M9", 244.730, 45.370],
  ["M9", 244.730, 47.370],
  ["M9", 244.730, 49.370],
  ["M9", 244.730, 51.370],
  ["M9", 244.730, 53.370],
  ["M9", 244.730, 55.370],
  ["M9", 293.330, 43.370],
  ["M9", 293.330, 45.370],
  ["M9", 293.330, 47.370],
  ["M9", 293.330, 49.370],
  ["M9", 293.330, 51.370],
  ["M9", 293.330, 53.370],
  ["M9", 293.330, 55.370],
  ["M9", 287.930, 43.370],
  ["M9", 287.930, 45.370],
  ["M9", 287.930, 47.370],
  ["M9", 287.930, 49.370],
  ["M9", 287.930, 51.370],
  ["M9", 287.930, 53.370],
  ["M9", 287.930, 55.370],
  ["M9", 282.530, 43.370],
  ["M9", 282.530, 45.370],
  ["M9", 282.530, 47.370],
  ["M9", 282.530, 49.370],
  ["M9", 282.530, 51.370],
  ["M9", 282.530, 53.370],
  ["M9", 282.530, 55.370],
  ["M9", 12.530, 83.370],
  ["M9", 12.530, 85.370],
  ["M9", 12.530, 87.370],
  ["M9", 12.530, 89.370],
  ["M9", 12.530, 91.370],
  ["M9", 12.530, 93.370],
  ["M9", 12.530, 95.370],
  ["M9", 7.130, 83.370],
  ["M9", 7.130, 85.370],
  ["M9", 7.130, 87.370],
  ["M9", 7.130, 89.370],
  ["M9", 7.130, 91.370],
  ["M9", 7.130, 93.370],
  ["M9", 7.130, 95.370],
  ["M9", 55.730, 83.370],
  ["M9", 55.730, 85.370],
  ["M9", 55.730, 87.370],
  ["M9", 55.730, 89.370],
  ["M9", 55.730, 91.370],
  ["M9", 55.730, 93.370],
  ["M9", 55.730, 95.370],
  ["M9", 50.330, 83.370],
  ["M9", 50.330, 85.370],
  ["M9", 50.330, 87.370],
  ["M9", 50.330, 89.370],
  ["M9", 50.330, 91.370],
  ["M9", 50.330, 93.370],
  ["M9", 50.330, 95.370],
  ["M9", 44.930, 83.370],
  ["M9", 44.930, 85.370],
  ["M9", 44.930, 87.370],
  ["M9", 44.930, 89.370],
  ["M9", 44.930, 91.370],
  ["M9", 44.930, 93.370],
  ["M9", 44.930, 95.370],
  ["M9", 93.530, 83.370],
  ["M9", 93.530, 85.370],
  ["M9", 93.530, 87.370],
  ["M9", 93.530, 89.370],
  ["M9", 93.530, 91.370],
  ["M9", 93.530, 93.370],
  ["M9", 93.530, 95.370],
  ["M9", 88.130, 83.370],
  ["M9", 88.130, 85.370],
  ["M9", 88.130, 87.370],
  ["M9", 88.130, 89.370],
  ["M9", 88.130, 91.370],
  ["M9", 88.130, 93.370],
  ["M9", 88.130, 95.370],
  ["M9", 82.730, 83.370],
  ["M9", 82.730, 85.370],
  ["M9", 82.730, 87.370],
  ["M9", 82.730, 89.370],
  ["M9", 82.730, 91.370],
  ["M9", 82.730, 93.370],
  ["M9", 82.730, 95.370],
  ["M9", 136.730, 83.370],
  ["M9", 136.730, 85.370],
  ["M9", 136.730, 87.370],
  ["M9", 136.730, 89.370],
  ["M9", 136.730, 91.370],
  ["M9", 136.730, 93.370],
  ["M9", 136.730, 95.370],
  ["M9", 131.330, 83.370],
  ["M9", 131.330, 85.370],
  ["M9", 131.330, 87.370],
  ["M9", 131.330, 89.370],
  ["M9", 131.330, 91.370],
  ["M9", 131.330, 93.370],
  ["M9", 131.330, 95.370],
  ["M9", 125.930, 83.370],
  ["M9", 125.930, 85.370],
  ["M9", 125.930, 87.370],
  ["M9", 125.930, 89.370],
  ["M9", 125.930, 91.370],
  ["M9", 125.930, 93.370],
  ["M9", 125.930, 95.370],
  ["M9", 174.530, 83.370],
  ["M9", 174.530, 85.370],
  ["M9", 174.530, 87.370],
  ["M9", 174.530, 89.370],
  ["M9", 174.530, 91.370],
  ["M9", 174.530, 93.370],
  ["M9", 174.530, 95.370],
  ["M9", 169.130, 83.370],
  ["M9", 169.130, 85.370],
  ["M9", 169.130, 87.370],
  ["M9", 169.130, 89.370],
  ["M9", 169.130, 91.370],
  ["M9", 169.130, 93.370],
  ["M9", 169.130, 95.370],
  ["M9", 163.730, 83.370],
  ["M9", 163.730, 85.370],
  ["M9", 163.730, 87.370],
  ["M9", 163.730, 89.370],
  ["M9", 163.730, 91.370],
  ["M9", 163.730, 93.370],
  ["M9", 163.730, 95.370],
  ["M9", 212.330, 83.370],
  ["M9", 212.330, 85.370],
  ["M9", 212.330, 87.370],
  ["M9", 212.330, 89.370],
  ["M9", 212.330, 91.370],
  ["M9", 212.330, 93.370],
  ["M9", 212.330, 95.370],
  ["M9", 206.930, 83.370],
  ["M9", 206.930, 85.370],
  ["M9", 206.930, 87.370],
  ["M9", 206.930, 89.370],
  ["M9", 206.930, 91.370],
  ["M9", 206.930, 93.370],
  ["M9", 206.930, 95.370],
  ["M9", 201.530, 83.370],
  ["M9", 201.530, 85.370],
  ["M9", 201.530, 87.370],
  ["M9", 201.530, 89.370],
  ["M9", 201.530, 91.370],
  ["M9", 201.530, 93.370],
  ["M9", 201.530, 95.370],
  ["M9", 255.530, 83.370],
  ["M9", 255.530, 85.370],
  ["M9", 255.530, 87.370],
  ["M9", 255.530, 89.370],
  ["M9", 255.530, 91.370],
  ["M9", 255.530, 93.370],
  ["M9", 255.530, 95.370],
  ["M9", 250.130, 83.370],
  ["M9", 250.130, 85.370],
  ["M9", 250.130, 87.370],
  ["M9", 250.130, 89.370],
  ["M9", 250.130, 91.370],
  ["M9", 250.130, 93.370],
  ["M9", 250.130, 95.370],
  ["M9", 244.730, 83.370],
  ["M9", 244.730, 85.370],
  ["M9", 244.730, 87.370],
  ["M9", 244.730, 89.370],
  ["M9", 244.730, 91.370],
  ["M9", 244.730, 93.370],
  ["M9", 244.730, 95.370],
  ["M9", 293.330, 83.370],
  ["M9", 293.330, 85.370],
  ["M9", 293.330, 87.370],
  ["M9", 293.330, 89.370],
  ["M9", 293.330, 91.370],
  ["M9", 293.330, 93.370],
  ["M9", 293.330, 95.370],
  ["M9", 287.930, 83.370],
  ["M9", 287.930, 85.370],
  ["M9", 287.930, 87.370],
  ["M9", 287.930, 89.370],
  ["M9", 287.930, 91.370],
  ["M9", 287.930, 93.370],
  ["M9", 287.930, 95.370],
  ["M9", 282.530, 83.370],
  ["M9", 282.530, 85.370],
  ["M9", 282.530, 87.370],
  ["M9", 282.530, 89.370],
  ["M9", 282.530, 91.370],
  ["M9", 282.530, 93.370],
  ["M9", 282.530, 95.370],
  ["M9", 12.530, 123.370],
  ["M9", 12.530, 125.370],
  ["M9", 12.530, 127.370],
  ["M9", 12.530, 129.370],
  ["M9", 12.530, 131.370],
  ["M9", 12.530, 133.370],
  ["M9", 12.530, 135.370],
  ["M9", 7.130, 123.370],
  ["M9", 7.130, 125.370],
  ["M9", 7.130, 127.370],
  ["M9", 7.130, 129.370],
  ["M9", 7.130, 131.370],
  ["M9", 7.130, 133.370],
  ["M9", 7.130, 135.370],
  ["M9", 55.730, 123.370],
  ["M9", 55.730, 125.370],
  ["M9", 55.730, 127.370],
  ["M9", 55.730, 129.370],
  ["M9", 55.730, 131.370],
  ["M9", 55.730, 133.370],
  ["M9", 55.730, 135.370],
  ["M9", 50.330, 123.370],
  ["M9", 50.330, 125.370],
  ["M9", 50.330, 127.370],
  ["M9", 50.330, 129.370],
  ["M9", 50.330, 131.370],
  ["M9", 50.330, 133.370],
  ["M9", 50.330, 135.370],
  ["M9", 44.930, 123.370],
  ["M9", 44.930, 125.370],
  ["M9", 44.930, 127.370],
  ["M9", 44.930, 129.370],
  ["M9", 44.930, 131.370],
  ["M9", 44.930, 133.370],
  ["M9", 44.930, 135.370],
  ["M9", 93.530, 123.370],
  ["M9", 93.530, 125.370],
  ["M9", 93.530, 127.370],
  ["M9", 93.530, 129.370],
  ["M9", 93.530, 131.370],
  ["M9", 93.530, 133.370],
  ["M9", 93.530, 135.370],
  ["M9", 88.130, 123.370],
  ["M9", 88.130, 125.370],
  ["M9", 88.130, 127.370],
  ["M9", 88.130, 129.370],
  ["M9", 88.130, 131.370],
  ["M9", 88.130, 133.370],
  ["M9", 88.130, 135.370],
  ["M9", 82.730, 123.370],
  ["M9", 82.730, 125.370],
  ["M9", 82.730, 127.370],
  ["M9", 82.730, 129.370],
  ["M9", 82.730, 131.370],
  ["M9", 82.730, 133.370],
  ["M9", 82.730, 135.370],
  ["M9", 136.730, 123.370],
  ["M9", 136.730, 125.370],
  ["M9", 136.730, 127.370],
  ["M9", 136.730, 129.370],
  ["M9", 136.730, 131.370],
  ["M9", 136.730, 133.370],
  ["M9", 136.730, 135.370],
  ["M9", 131.330, 123.370],
  ["M9", 131.330, 125.370],
  ["M9", 131.330, 127.370],
  ["M9", 131.330, 129.370],
  ["M9", 131.330, 131.370],
  ["M9", 131.330, 133.370],
  ["M9", 131.330, 135.370],
  ["M9", 125.930, 123.370],
  ["M9", 125.930, 125.370],
  ["M9", 125.930, 127.370],
  ["M9", 125.930, 129.370],
  ["M9", 125.930, 131.370],
  ["M9", 125.930, 133.370],
  ["M9", 125.930, 135.370],
  ["M9", 174.530, 123.370],
  ["M9", 174.530, 125.370],
  ["M9", 174.530, 127.370],
  ["M9", 174.530, 129.370],
  ["M9", 174.530, 131.370],
  ["M9", 174.530, 133.370],
  ["M9", 174.530, 135.370],
  ["M9", 169.130, 123.370],
  ["M9", 169.130, 125.370],
  ["M9", 169.130, 127.370],
  ["M9", 169.130, 129.370],
  ["M9", 169.130, 131.370],
  ["M9", 169.130, 133.370],
  ["M9", 169.130, 135.370],
  ["M9", 163.730, 123.370],
  ["M9", 163.730, 125.370],
  ["M9", 163.730, 127.370],
  ["M9", 163.730, 129.370],
  ["M9", 163.730, 131.370],
  ["M9", 163.730, 133.370],
  ["M9", 163.730, 135.370],
  ["M9", 212.330, 123.370],
  ["M9", 212.330, 125.370],
  ["M9", 212.330, 127.370],
  ["M9", 212.330, 129.370],
  ["M9", 212.330, 131.370],
  ["M9", 212.330, 133.370],
  ["M9", 212.330, 135.370],
  ["M9", 206.930, 123.370],
  ["M9", 206.930, 125.370],
  ["M9", 206.930, 127.370],
  ["M9", 206.930, 129.370],
  ["M9", 206.930, 131.370],
  ["M9", 206.930, 133.370],
  ["M9", 206.930, 135.370],
  ["M9", 201.530, 123.370],
  ["M9", 201.530, 125.370],
  ["M9", 201.530, 127.370],
  ["M9", 201.530, 129.370],
  ["M9", 201.530, 131.370],
  ["M9", 201.530, 133.370],
  ["M9", 201.530, 135.370],
  ["M9", 255.530, 123.370],
  ["M9", 255.530, 125.370],
  ["M9", 255.530, 127.370],
  ["M9", 255.530, 129.370],
  ["M9", 255.530, 131.370],
  ["M9", 255.530, 133.370],
  ["M9", 255.530, 135.370],
  ["M9", 250.130, 123.370],
  ["M9", 250.130, 125.370],
  ["M9", 250.130, 127.370],
  ["M9", 250.130, 129.370],
  ["M9", 250.130, 131.370],
  ["M9", 250.130, 133.370],
  ["M9", 250.130, 135.370],
  ["M9", 244.730, 123.370],
  ["M9", 244.730, 125.370],
  ["M9", 244.730, 127.370],
  ["M9", 244.730, 129.370],
  ["M9", 244.730, 131.370],
  ["M9", 244.730, 133.370],
  ["M9", 244.730, 135.370],
  ["M9", 293.330, 123.370],
  ["M9", 293.330, 125.370],
  ["M9", 293.330, 127.370],
  ["M9", 293.330, 129.370],
  ["M9", 293.330, 131.370],
  ["M9", 293.330, 133.370],
  ["M9", 293.330, 135.370],
  ["M9", 287.930, 123.370],
  ["M9", 287.930, 125.370],
  ["M9", 287.930, 127.370],
  ["M9", 287.930, 129.370],
  ["M9", 287.930, 131.370],
  ["M9", 287.930, 133.370],
  ["M9", 287.930, 135.370],
  ["M9", 282.530, 123.370],
  ["M9", 282.530, 125.370],
  ["M9", 282.530, 127.370],
  ["M9", 282.530, 129.370],
  ["M9", 282.530, 131.370],
  ["M9", 282.530, 133.370],
  ["M9", 282.530, 135.370],
  ["M9", 12.530, 163.370],
  ["M9", 12.530, 165.370],
  ["M9", 12.530, 167.370],
  ["M9", 12.530, 169.370],
  ["M9", 12.530, 171.370],
  ["M9", 7.130, 163.370],
  ["M9", 7.130, 165.370],
  ["M9", 7.130, 167.370],
  ["M9", 7.130, 169.370],
  ["M9", 7.130, 171.370],
  ["M9", 55.730, 163.370],
  ["M9", 55.730, 165.370],
  ["M9", 55.730, 167.370],
  ["M9", 55.730, 169.370],
  ["M9", 55.730, 171.370],
  ["M9", 50.330, 163.370],
  ["M9", 50.330, 165.370],
  ["M9", 50.330, 167.370],
  ["M9", 50.330, 169.370],
  ["M9", 50.330, 171.370],
  ["M9", 44.930, 163.370],
  ["M9", 44.930, 165.370],
  ["M9", 44.930, 167.370],
  ["M9", 44.930, 169.370],
  ["M9", 44.930, 171.370],
  ["M9", 93.530, 163.370],
  ["M9", 93.530, 165.370],
  ["M9", 93.530, 167.370],
  ["M9", 93.530, 169.370],
  ["M9", 93.530, 171.370],
  ["M9", 88.130, 163.370],
  ["M9", 88.130, 165.370],
  ["M9", 88.130, 167.370],
  ["M9", 88.130, 169.370],
  ["M9", 88.130, 171.370],
  ["M9", 82.730, 163.370],
  ["M9", 82.730, 165.370],
  ["M9", 82.730, 167.370],
  ["M9", 82.730, 169.370],
  ["M9", 82.730, 171.370],
  ["M9", 136.730, 163.370],
  ["M9", 136.730, 165.370],
  ["M9", 136.730, 167.370],
  ["M9", 136.730, 169.370],
  ["M9", 136.730, 171.370],
  ["M9", 131.330, 163.370],
  ["M9", 131.330, 165.370],
  ["M9", 131.330, 167.370],
  ["M9", 131.330, 169.370],
  ["M9", 131.330, 171.370],
  ["M9", 125.930, 163.370],
  ["M9", 125.930, 165.370],
  ["M9", 125.930, 167.370],
  ["M9", 125.930, 169.370],
  ["M9", 125.930, 171.370],
  ["M9", 174.530, 163.370],
  ["M9", 174.530, 165.370],
  ["M9", 174.530, 167.370],
  ["M9", 174.530, 169.370],
  ["M9", 174.530, 171.370],
  ["M9", 169.130, 163.370],
  ["M9", 169.130, 165.370],
  ["M9", 169.130, 167.370],
  ["M9", 169.130, 169.370],
  ["M9", 169.130, 171.370],
  ["M9", 163.730, 163.370],
  ["M9", 163.730, 165.370],
  ["M9", 163.730, 167.370],
  ["M9", 163.730, 169.370],
  ["M9", 163.730, 171.370],
  ["M9", 212.330, 163.370],
  ["M9", 212.330, 165.370],
  ["M9", 212.330, 167.370],
  ["M9", 212.330, 169.370],
  ["M9", 212.330, 171.370],
  ["M9", 206.930, 163.370],
  ["M9", 206.930, 165.370],
  ["M9", 206.930, 167.370],
  ["M9", 206.930, 169.370],
  ["M9", 206.930, 171.370],
  ["M9", 201.530, 163.370],
  ["M9", 201.530, 165.370],
  ["M9", 201.530, 167.370],
  ["M9", 201.530, 169.370],
  ["M9", 201.530, 171.370],
  ["M9", 255.530, 163.370],
  ["M9", 255.530, 165.370],
  ["M9", 255.530, 167.370],
  ["M9", 255.530, 169.370],
  ["M9", 255.530, 171.370],
  ["M9", 250.130, 163.370],
  ["M9", 250.130, 165.370],
  ["M9", 250.130, 167.370],
  ["M9", 250.130, 169.370],
  ["M9", 250.130, 171.370],
  ["M9", 244.730, 163.370],
  ["M9", 244.730, 165.370],
  ["M9", 244.730, 167.370],
  ["M9", 244.730, 169.370],
  ["M9", 244.730, 171.370],
  ["M9", 293.330, 163.370],
  ["M9", 293.330, 165.370],
  ["M9", 293.330, 167.370],
  ["M9", 293.330, 169.370],
  ["M9", 293.330, 171.370],
  ["M9", 287.930, 163.370],
  ["M9", 287.930, 165.370],
  ["M9", 287.930, 167.370],
  ["M9", 287.930, 169.370],
  ["M9", 287.930, 171.370],
  ["M9", 282.530, 163.370],
  ["M9", 282.530, 165.370],
  ["M9", 282.530, 167.370],
  ["M9", 282.530, 169.370],
  ["M9", 282.530, 171.370]
]
