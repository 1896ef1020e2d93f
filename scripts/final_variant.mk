# ============================================================================
# final_variant.mk : flow variant holding each level's final layout
# ============================================================================

# The top's last repair on its routed database is a flow variant of its own
# (scripts/top_timing.mk). Included by the makefiles that read final layouts,
# also when they run on their own.
FINAL_VARIANT_bank := base
FINAL_VARIANT_warp := base
FINAL_VARIANT_top  := timing
final_variant       = $(FINAL_VARIANT_$(1))
