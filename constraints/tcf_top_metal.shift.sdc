# ==============================================================================
# tcf_top_metal.shift.sdc : metal top constraints in scan shift mode
# ==============================================================================

source constraints/tcf_top.shift.sdc
source constraints/tcf_top_metal.sdc
