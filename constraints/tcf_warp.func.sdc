# ==============================================================================
# tcf_warp.func.sdc : warp constraints in function mode
# ==============================================================================

set core_period  1250
set scan_mode    0
set memory_cells {fakeram_256x64 fakeram7_128x64}

source constraints/tcf_partition.sdc
