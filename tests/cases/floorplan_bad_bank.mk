# ==============================================================================
# floorplan_bad_bank.mk : bank settings routed one layer too high
# ==============================================================================

export MAX_ROUTING_LAYER = M7

# Core drawn to another outline than the frozen one
export TCF_CORE_UM = 70.0 70.0
