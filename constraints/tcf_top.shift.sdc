# ==============================================================================
# tcf_top.shift.sdc : top constraints in scan shift mode
# ==============================================================================

set core_period 10000
set ring_period 10000
set scan_mode   1

source constraints/tcf_top.sdc
