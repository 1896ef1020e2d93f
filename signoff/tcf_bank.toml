# ============================================================================
# tcf_bank.toml : sign-off configuration of the bank partition
# ============================================================================

include = "signoff/tcf_bank.limits.toml"
design  = "designs/tcf_bank.json"

[files]
synth = "build/tcf_bank/synth.v"
odb   = "build/tcf_bank/spare/final.odb"
gds   = "build/tcf_bank/spare/final.gds"

# Spare islands on the routed release 1.0 bank: fill made way for them and
# only their tie nets were routed, on M2 to M4
[frozen]
start  = "build/flow/tcf_bank/results/asap7/tcf_bank/base/6_final.odb"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
layers = ["M3", "V3", "M4", "V4", "M5", "V5", "M6"]
except = ["spare_*"]
reason = "spare cells, the fill around them and their tie nets are new; every release 1.0 cell and wire from M3 up stays"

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

# Scan chains are stitched after placement
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched by the flow after synthesis"

# Reserved BANK_CTRL bit
[[allow]]
what   = "unread_input"
names  = ["cfg_wdata[28]"]
reason = "BANK_CTRL bit 28 is kept at the pins for the ECO revision, which reads it"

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
