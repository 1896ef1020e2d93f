# ==============================================================================
# floorplan_bad_bank.mk : bank settings routed one layer too high
# ==============================================================================

export MAX_ROUTING_LAYER = M7
