# ============================================================================
# xcheck.mk : four-state reset check of tcf_top in Icarus
# ============================================================================

XCHECK_SAVED_GOAL := $(.DEFAULT_GOAL)

XCHECK_DIR   := build/xcheck
XCHECK_RTL   ?= rtl
XCHECK_BENCH := tb/tcf_xcheck_tb.sv
XCHECK_TOP   := tcf_xcheck_tb

# The bad copy keeps the sequencer's wipe state out of reset. The out_valid
# register alone will not do, because it reloads from reset registers on
# every cycle of a 40 ns reset and is never seen unknown.
XCHECK_BAD_LINE := wiping *<= *1'b1;

.PHONY: xcheck xcheck-bad

# ============================================================================
# Check on the RTL
# ============================================================================

xcheck:
	mkdir -p $(XCHECK_DIR)
	iverilog -g2012 -s $(XCHECK_TOP) -o $(XCHECK_DIR)/xcheck.vvp \
	    $(XCHECK_RTL)/*.sv tb/models/*.sv $(XCHECK_BENCH) \
	    2> $(XCHECK_DIR)/compile.log \
	  || { grep -v 'sorry: constant selects' $(XCHECK_DIR)/compile.log; \
	       echo "XCHECK FAIL  compile error, see $(XCHECK_DIR)/compile.log"; exit 1; }
	vvp -n $(XCHECK_DIR)/xcheck.vvp > $(XCHECK_DIR)/xcheck.log 2>&1; \
	  status=$$?; cat $(XCHECK_DIR)/xcheck.log; \
	  test $$status -eq 0 && grep -q '^XCHECK PASS' $(XCHECK_DIR)/xcheck.log

# ============================================================================
# Check on a copy with one reset removed
# ============================================================================

# Passes only if the copy compiles and the bench then reports a failure
xcheck-bad:
	rm -rf $(XCHECK_DIR)/bad
	mkdir -p $(XCHECK_DIR)/bad
	cp $(XCHECK_RTL)/*.sv $(XCHECK_DIR)/bad/
	file=$$(grep -l "$(XCHECK_BAD_LINE)" $(XCHECK_DIR)/bad/*.sv); \
	  test $$(echo "$$file" | wc -w) -eq 1 \
	    || { echo "XCHECK-BAD FAIL  wipe reset not found in one file"; exit 1; }; \
	  sed -i "/$(XCHECK_BAD_LINE)/d" $$file; \
	  ! grep -q "$(XCHECK_BAD_LINE)" $$file \
	    || { echo "XCHECK-BAD FAIL  $$file not changed"; exit 1; }; \
	  echo "removed the wipe reset from $$file"
	iverilog -g2012 -s $(XCHECK_TOP) -o $(XCHECK_DIR)/bad/xcheck.vvp \
	    $(XCHECK_DIR)/bad/*.sv tb/models/*.sv $(XCHECK_BENCH) \
	    2> $(XCHECK_DIR)/bad/compile.log \
	  || { grep -v 'sorry: constant selects' $(XCHECK_DIR)/bad/compile.log; \
	       echo "XCHECK-BAD FAIL  compile error, see $(XCHECK_DIR)/bad/compile.log"; exit 1; }
	vvp -n $(XCHECK_DIR)/bad/xcheck.vvp > $(XCHECK_DIR)/bad/xcheck.log 2>&1; \
	  status=$$?; cat $(XCHECK_DIR)/bad/xcheck.log; \
	  if test $$status -ne 0 && grep -q '^XCHECK FAIL' $(XCHECK_DIR)/bad/xcheck.log; then \
	    echo "XCHECK-BAD PASS  the bench caught the missing reset"; \
	  else \
	    echo "XCHECK-BAD FAIL  the bench missed the missing reset"; exit 1; \
	  fi

# Leave the including makefile's default goal alone
.DEFAULT_GOAL := $(XCHECK_SAVED_GOAL)
