# ============================================================================
# tcf_top_eco.toml : sign-off configuration of the top ECO revision
# ============================================================================

include  = "signoff/tcf_top.limits.toml"
design   = "designs/tcf_top_eco.json"
patience = 4

# The top's own logic is that of the base, so its netlist is the base's
[files]
synth = "build/tcf_top/synth.v"
odb   = "build/tcf_top_eco/final.odb"
gds   = "build/tcf_top_eco/final.gds"

# The routed base top, kept whole. The start is the DEF that the base top's
# final step wrote with its database, because final.odb is a copy of that
# database and sign-off refuses a start that is the final layout itself.
[frozen]
start  = "build/flow/tcf_top/results/asap7/tcf_top/base/6_final.def"
keep   = ["ports", "netlist", "logic", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]
layers = ["M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9"]

[[goal]]
figure = "eco_cells_added_and_moved"
value  = "cells_added + cells_moved"
max    = 300

# The base stepping's other runs, on the ECO RTL with bit 28 at 0. The
# design file holds twelve runs at most, and the ECO cases take seven.
# The base case ring is left out, because it reads BANK_CTRL bit 28 back as
# 0 after writing 1. The bench is the copy with eco/tb.patch (make eco-tb),
# in which eco_ring runs the same register accesses with the bit stored and
# then the directed ring accesses of ring: back-to-back requests, forwarded
# packets and a response behind forwarded traffic.
[[extra_bench]]
top       = "tcf_tb"
files     = ["build/eco/src/tb/tcf_tb.sv"]
timescale = "1ns/1ps"
plusargs  = ["+test=frames", "+test=skips", "+test=reset_core", "+test=reset_ring",
             "+test=reset_xfer", "+test=warpstress"]

# Hardened partitions, the bank in its ECO revision. Its pins equal the
# base bank's (make eco-lef-check).
[[macro]]
name   = "tcf_bank"
lef    = "build/tcf_bank_eco/views/tcf_bank.lef"
gds    = "build/tcf_bank_eco/final.gds"
lib    = { slow = "build/tcf_bank_eco/views/tcf_bank_slow.lib", typical = "build/tcf_bank_eco/views/tcf_bank_typical.lib", fast = "build/tcf_bank_eco/views/tcf_bank_fast.lib" }
report = "build/signoff/tcf_bank_eco/report.json"

[[macro]]
name = "tcf_warp"
lef  = "build/tcf_warp/views/tcf_warp.lef"
gds  = "build/tcf_warp/final.gds"
lib  = { slow = "build/tcf_warp/views/tcf_warp_slow.lib", typical = "build/tcf_warp/views/tcf_warp_typical.lib", fast = "build/tcf_warp/views/tcf_warp_fast.lib" }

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
sdc  = ["constraints/tcf_top.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/tcf_top.shift.sdc"]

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

# Resets
[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "ring_rst_n"]
reason = "asynchronous reset pins, each into two-stage synchronizers of both clocks (specification, resets)"

# Supply feed points under the bump sites, as in signoff/tcf_top.toml: written
# by scripts/bump_sources.py from the top's floorplan (make bump-sources),
# which the ECO leaves unchanged; not edited by hand
[power]
# VDD: 32 bumps, 92 feed points
sources.VDD = [
  ["M9", 36.530, 29.370],
  ["M9", 31.130, 29.370],
  ["M9", 25.730, 29.370],
  ["M9", 74.330, 29.370],
  ["M9", 68.930, 29.370],
  ["M9", 63.530, 29.370],
  ["M9", 112.130, 29.370],
  ["M9", 106.730, 29.370],
  ["M9", 155.330, 29.370],
  ["M9", 149.930, 29.370],
  ["M9", 144.530, 29.370],
  ["M9", 193.130, 29.370],
  ["M9", 187.730, 29.370],
  ["M9", 182.330, 29.370],
  ["M9", 236.330, 29.370],
  ["M9", 230.930, 29.370],
  ["M9", 225.530, 29.370],
  ["M9", 274.130, 29.370],
  ["M9", 268.730, 29.370],
  ["M9", 263.330, 29.370],
  ["M9", 317.330, 29.370],
  ["M9", 311.930, 29.370],
  ["M9", 306.530, 29.370],
  ["M9", 36.530, 69.370],
  ["M9", 31.130, 69.370],
  ["M9", 25.730, 69.370],
  ["M9", 74.330, 69.370],
  ["M9", 68.930, 69.370],
  ["M9", 63.530, 69.370],
  ["M9", 112.130, 69.370],
  ["M9", 106.730, 69.370],
  ["M9", 155.330, 69.370],
  ["M9", 149.930, 69.370],
  ["M9", 144.530, 69.370],
  ["M9", 193.130, 69.370],
  ["M9", 187.730, 69.370],
  ["M9", 182.330, 69.370],
  ["M9", 236.330, 69.370],
  ["M9", 230.930, 69.370],
  ["M9", 225.530, 69.370],
  ["M9", 274.130, 69.370],
  ["M9", 268.730, 69.370],
  ["M9", 263.330, 69.370],
  ["M9", 317.330, 69.370],
  ["M9", 311.930, 69.370],
  ["M9", 306.530, 69.370],
  ["M9", 36.530, 109.370],
  ["M9", 31.130, 109.370],
  ["M9", 25.730, 109.370],
  ["M9", 74.330, 109.370],
  ["M9", 68.930, 109.370],
  ["M9", 63.530, 109.370],
  ["M9", 112.130, 109.370],
  ["M9", 106.730, 109.370],
  ["M9", 155.330, 109.370],
  ["M9", 149.930, 109.370],
  ["M9", 144.530, 109.370],
  ["M9", 193.130, 109.370],
  ["M9", 187.730, 109.370],
  ["M9", 182.330, 109.370],
  ["M9", 236.330, 109.370],
  ["M9", 230.930, 109.370],
  ["M9", 225.530, 109.370],
  ["M9", 274.130, 109.370],
  ["M9", 268.730, 109.370],
  ["M9", 263.330, 109.370],
  ["M9", 317.330, 109.370],
  ["M9", 311.930, 109.370],
  ["M9", 306.530, 109.370],
  ["M9", 36.530, 149.370],
  ["M9", 31.130, 149.370],
  ["M9", 25.730, 149.370],
  ["M9", 74.330, 149.370],
  ["M9", 68.930, 149.370],
  ["M9", 63.530, 149.370],
  ["M9", 112.130, 149.370],
  ["M9", 106.730, 149.370],
  ["M9", 155.330, 149.370],
  ["M9", 149.930, 149.370],
  ["M9", 144.530, 149.370],
  ["M9", 193.130, 149.370],
  ["M9", 187.730, 149.370],
  ["M9", 182.330, 149.370],
  ["M9", 236.330, 149.370],
  ["M9", 230.930, 149.370],
  ["M9", 225.530, 149.370],
  ["M9", 274.130, 149.370],
  ["M9", 268.730, 149.370],
  ["M9", 263.330, 149.370],
  ["M9", 317.330, 149.370],
  ["M9", 311.930, 149.370],
  ["M9", 306.530, 149.370]
]
# VSS: 32 bumps, 92 feed points
sources.VSS = [
  ["M9", 12.530, 49.370],
  ["M9", 7.130, 49.370],
  ["M9", 55.730, 49.370],
  ["M9", 50.330, 49.370],
  ["M9", 44.930, 49.370],
  ["M9", 93.530, 49.370],
  ["M9", 88.130, 49.370],
  ["M9", 82.730, 49.370],
  ["M9", 136.730, 49.370],
  ["M9", 131.330, 49.370],
  ["M9", 125.930, 49.370],
  ["M9", 174.530, 49.370],
  ["M9", 169.130, 49.370],
  ["M9", 163.730, 49.370],
  ["M9", 212.330, 49.370],
  ["M9", 206.930, 49.370],
  ["M9", 201.530, 49.370],
  ["M9", 255.530, 49.370],
  ["M9", 250.130, 49.370],
  ["M9", 244.730, 49.370],
  ["M9", 293.330, 49.370],
  ["M9", 287.930, 49.370],
  ["M9", 282.530, 49.370],
  ["M9", 12.530, 89.370],
  ["M9", 7.130, 89.370],
  ["M9", 55.730, 89.370],
  ["M9", 50.330, 89.370],
  ["M9", 44.930, 89.370],
  ["M9", 93.530, 89.370],
  ["M9", 88.130, 89.370],
  ["M9", 82.730, 89.370],
  ["M9", 136.730, 89.370],
  ["M9", 131.330, 89.370],
  ["M9", 125.930, 89.370],
  ["M9", 174.530, 89.370],
  ["M9", 169.130, 89.370],
  ["M9", 163.730, 89.370],
  ["M9", 212.330, 89.370],
  ["M9", 206.930, 89.370],
  ["M9", 201.530, 89.370],
  ["M9", 255.530, 89.370],
  ["M9", 250.130, 89.370],
  ["M9", 244.730, 89.370],
  ["M9", 293.330, 89.370],
  ["M9", 287.930, 89.370],
  ["M9", 282.530, 89.370],
  ["M9", 12.530, 129.370],
  ["M9", 7.130, 129.370],
  ["M9", 55.730, 129.370],
  ["M9", 50.330, 129.370],
  ["M9", 44.930, 129.370],
  ["M9", 93.530, 129.370],
  ["M9", 88.130, 129.370],
  ["M9", 82.730, 129.370],
  ["M9", 136.730, 129.370],
  ["M9", 131.330, 129.370],
  ["M9", 125.930, 129.370],
  ["M9", 174.530, 129.370],
  ["M9", 169.130, 129.370],
  ["M9", 163.730, 129.370],
  ["M9", 212.330, 129.370],
  ["M9", 206.930, 129.370],
  ["M9", 201.530, 129.370],
  ["M9", 255.530, 129.370],
  ["M9", 250.130, 129.370],
  ["M9", 244.730, 129.370],
  ["M9", 293.330, 129.370],
  ["M9", 287.930, 129.370],
  ["M9", 282.530, 129.370],
  ["M9", 12.530, 169.370],
  ["M9", 7.130, 169.370],
  ["M9", 55.730, 169.370],
  ["M9", 50.330, 169.370],
  ["M9", 44.930, 169.370],
  ["M9", 93.530, 169.370],
  ["M9", 88.130, 169.370],
  ["M9", 82.730, 169.370],
  ["M9", 136.730, 169.370],
  ["M9", 131.330, 169.370],
  ["M9", 125.930, 169.370],
  ["M9", 174.530, 169.370],
  ["M9", 169.130, 169.370],
  ["M9", 163.730, 169.370],
  ["M9", 212.330, 169.370],
  ["M9", 206.930, 169.370],
  ["M9", 201.530, 169.370],
  ["M9", 255.530, 169.370],
  ["M9", 250.130, 169.370],
  ["M9", 244.730, 169.370],
  ["M9", 293.330, 169.370],
  ["M9", 287.930, 169.370],
  ["M9", 282.530, 169.370]
]
