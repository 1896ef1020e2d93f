# ============================================================================
# final_variant.mk : flow variant holding each level's final layout
# ============================================================================

# The spare islands (scripts/spare.mk) are the last flow variant of every
# level. They go onto the bank as built, the warp after its wire repair
# (scripts/warp_route.mk) and the top after its last repair on its routed
# database (scripts/top_timing.mk). Included by the makefiles that read
# final layouts, also when they run on their own.
FINAL_VARIANT_bank := spare
FINAL_VARIANT_warp := spare
FINAL_VARIANT_top  := spare
final_variant       = $(FINAL_VARIANT_$(1))
