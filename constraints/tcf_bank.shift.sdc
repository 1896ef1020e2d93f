# ==============================================================================
# tcf_bank.shift.sdc : bank constraints in scan shift mode
# ==============================================================================

set core_period  10000
set scan_mode    1
set memory_cells {fakeregfile_128x64}

source constraints/tcf_partition.sdc
