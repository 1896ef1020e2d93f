# ============================================================================
# eco.mk : ECO revision of the bank, RTL copy and layout
# ============================================================================
