# ============================================================================
# bench.mk : ECO revision testbench runs
# ============================================================================
