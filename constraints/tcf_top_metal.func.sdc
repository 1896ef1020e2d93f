# ==============================================================================
# tcf_top_metal.func.sdc : metal top constraints in function mode
# ==============================================================================

source constraints/tcf_top.func.sdc
source constraints/tcf_top_metal.sdc
