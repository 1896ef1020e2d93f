# ==============================================================================
# tcf_top.func.sdc : top constraints in function mode
# ==============================================================================

set core_period 1250
set ring_period 10000
set scan_mode   0

source constraints/tcf_top.sdc
