# ============================================================================
# tcf_bank_eco.toml : sign-off configuration of the bank ECO revision
# ============================================================================

include = "signoff/tcf_bank.limits.toml"
design  = "designs/tcf_bank_eco.json"

[files]
synth = "build/tcf_bank_eco/synth.v"
odb   = "build/tcf_bank_eco/final.odb"
gds   = "build/tcf_bank_eco/final.gds"

# ECO on the routed base bank with its spares
[frozen]
start  = "build/tcf_bank_eco/start.odb"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_config.replace_enable$_SDFF_PP0_"]
reason = "the new BANK_CTRL bit 28 flop is a new sink on the leaf of the BANK_CTRL gated clock"

[[goal]]
figure = "eco_cells_added_and_moved"
value  = "cells_added + cells_moved"
max    = 300

# The base stepping's other runs, on the ECO RTL with bit 28 at 0. The
# design file holds twelve runs at most, and the ECO cases take seven.
# The base case ring is left out, because it reads BANK_CTRL bit 28 back as
# 0 after writing 1. eco_ring runs the same accesses with the bit stored.
[[extra_bench]]
top       = "tcf_tb"
files     = [
  "build/eco/src/rtl/tcf_sync.sv",
  "build/eco/src/rtl/tcf_sram_sp_128x64.sv",
  "build/eco/src/rtl/tcf_sram_sp_256x64.sv",
  "build/eco/src/rtl/tcf_warp_config.sv",
  "build/eco/src/rtl/tcf_warp_cordic.sv",
  "build/eco/src/rtl/tcf_warp.sv",
  "build/eco/src/rtl/tcf_reset.sv",
  "build/eco/src/rtl/tcf_ring_link.sv",
  "build/eco/src/rtl/tcf_ring_access.sv",
  "build/eco/src/rtl/tcf_ring_node.sv",
  "build/eco/src/rtl/tcf_top_check.sv",
  "build/eco/src/rtl/tcf_top_compare.sv",
  "build/eco/src/rtl/tcf_top_counter.sv",
  "build/eco/src/rtl/tcf_top_fanout.sv",
  "build/eco/src/rtl/tcf_top_gather.sv",
  "build/eco/src/rtl/tcf_top_queue.sv",
  "build/eco/src/rtl/tcf_top_regs.sv",
  "build/eco/src/rtl/tcf_top_select.sv",
  "build/eco/src/rtl/tcf_top_sequencer.sv",
  "build/eco/src/rtl/tcf_top.sv",
  "build/eco/src/tb/tcf_tb.sv"
]
timescale = "1ns/1ps"
plusargs  = ["+test=frames", "+test=skips", "+test=reset_core", "+test=reset_ring",
             "+test=reset_xfer", "+test=warpstress"]

# Memory timing views without power groups, so that each memory counts
# with the limits' figure alone (make macro-views)
[[macro]]
name  = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]
lib   = { typical = "build/macros/fakeregfile_128x64.lib" }

[[mode]]
name = "func"
sdc  = ["constraints/tcf_bank.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/tcf_bank.shift.sdc"]

# Scan chains are stitched after placement, the new flop by the ECO script
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched by the flow after synthesis"

# Unused register bits
[[allow]]
what   = "unread_input"
names  = ["cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]"]
reason = "no bank register has bits 31 to 29; the top drives the whole 32-bit write word to every target"

# Memories of the rest of the top, for the top's bench
[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]
lib   = { typical = "build/macros/fakeram_256x64.lib" }

[[macro]]
name  = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]
lib   = { typical = "build/macros/fakeram7_128x64.lib" }

# Partition ports, registered at both ends, 70% of the period outside
[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.0, 0.875]
output_ns = [0.0, 0.875]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5.0

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 7.0]
output_ns = [0.0, 7.0]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5.0
