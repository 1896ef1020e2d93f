# ==============================================================================
# tcf_bank.func.sdc : bank constraints in function mode
# ==============================================================================

set core_period  1250
set scan_mode    0
set memory_cells {fakeregfile_128x64}

source constraints/tcf_partition.sdc
