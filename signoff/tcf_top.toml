# ============================================================================
# tcf_top.toml : sign-off configuration of the top level
# ============================================================================

include  = "signoff/tcf_top.limits.toml"
design   = "designs/tcf_top.json"
patience = 4

[files]
synth = "build/tcf_top/synth.v"
odb   = "build/tcf_top/final.odb"
gds   = "build/tcf_top/final.gds"

# Hardened partitions
[[macro]]
name = "tcf_bank"
lef  = "build/tcf_bank/views/tcf_bank.lef"
gds  = "build/tcf_bank/final.gds"
lib  = { slow = "build/tcf_bank/views/tcf_bank_slow.lib", typical = "build/tcf_bank/views/tcf_bank_typical.lib", fast = "build/tcf_bank/views/tcf_bank_fast.lib" }

[[macro]]
name = "tcf_warp"
lef  = "build/tcf_warp/views/tcf_warp.lef"
gds  = "build/tcf_warp/final.gds"
lib  = { slow = "build/tcf_warp/views/tcf_warp_slow.lib", typical = "build/tcf_warp/views/tcf_warp_typical.lib", fast = "build/tcf_warp/views/tcf_warp_fast.lib" }

# Memories inside the partitions
[[macro]]
name  = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name  = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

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
