# ============================================================================
# final_variant.mk : flow variant holding each level's final layout
# ============================================================================

# The warp's wire repair (scripts/warp_route.mk) and the top's last repair
# on its routed database (scripts/top_timing.mk) are flow variants of their
# own. Included by the makefiles that read final layouts, also when they run
# on their own.
FINAL_VARIANT_bank := base
FINAL_VARIANT_warp := route
FINAL_VARIANT_top  := timing
final_variant       = $(FINAL_VARIANT_$(1))
