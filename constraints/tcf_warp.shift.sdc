# ==============================================================================
# tcf_warp.shift.sdc : warp constraints in scan shift mode
# ==============================================================================

set core_period  10000
set scan_mode    1
set memory_cells {fakeram_256x64 fakeram7_128x64}

source constraints/tcf_partition.sdc
