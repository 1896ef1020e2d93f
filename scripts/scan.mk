# ============================================================================
# scan.mk : scan shift simulation of the placed or routed netlists
# ============================================================================

SCAN_SAVED_GOAL := $(.DEFAULT_GOAL)

PYTHON      ?= python3
LEVEL       ?= bank
SCAN_DIR    ?= build/scan
SCAN_RESULT  = build/flow/tcf_$(1)/results/asap7/tcf_$(1)/$(call final_variant,$(1))
SCAN_STAGES := 6_final.odb 5_route.odb 4_cts.odb 3_place.odb 3_3_place_gp.odb

# Newest stage first, so a database left over from an earlier run never wins
scan_newest = $(shell cd $(call SCAN_RESULT,$(1)) 2>/dev/null && ls -t $(SCAN_STAGES) 2>/dev/null | head -1)
scan_odb    = $(if $(call scan_newest,$(1)),$(call SCAN_RESULT,$(1))/$(call scan_newest,$(1)))

ODB      ?= $(call scan_odb,$(LEVEL))
BANK_ODB ?= $(call scan_odb,bank)
WARP_ODB ?= $(call scan_odb,warp)
BAD_ODB  ?= $(call scan_odb,bank)

SCAN_BAD_LOG := $(SCAN_DIR)/bad/scan_shift.log

.PHONY: scan-shift scan-shift-bad

# ============================================================================
# Shift through every chain of one level
# ============================================================================

# The top needs the partition databases, so its chains run through them.
scan-shift:
	test -n "$(ODB)" || { echo "SCAN-SHIFT FAIL  no database for tcf_$(LEVEL)"; exit 1; }
	mkdir -p $(SCAN_DIR)
	$(PYTHON) scripts/scan_shift.py --level $(LEVEL) --odb $(ODB) --work $(SCAN_DIR)/$(LEVEL) \
	    $(if $(filter top,$(LEVEL)),--bank-odb $(BANK_ODB) --warp-odb $(WARP_ODB)) \
	  > $(SCAN_DIR)/$(LEVEL).log 2>&1; \
	  status=$$?; cat $(SCAN_DIR)/$(LEVEL).log; \
	  test $$status -eq 0 && grep -q '^SCAN-SHIFT PASS' $(SCAN_DIR)/$(LEVEL).log

# ============================================================================
# Bank netlist with planted chain faults
# ============================================================================

# Chains 0 to 2 must fail and chain 3, left whole, must pass.
scan-shift-bad:
	test -n "$(BAD_ODB)" || { echo "SCAN-SHIFT-BAD FAIL  no bank database"; exit 1; }
	mkdir -p $(SCAN_DIR)/bad
	$(PYTHON) scripts/scan_shift.py --level bank --odb $(BAD_ODB) --work $(SCAN_DIR)/bad/run \
	    --fault tests/cases/scan_bad_bank.tcl > $(SCAN_BAD_LOG) 2>&1; \
	  status=$$?; cat $(SCAN_BAD_LOG); test $$status -eq 1
	for chain in 0 1 2; do \
	  grep -q "^scan_in\[$$chain\] .* FAIL " $(SCAN_BAD_LOG) \
	    || { echo "SCAN-SHIFT-BAD FAIL  chain $$chain not caught"; exit 1; }; \
	done
	grep -q '^scan_in\[3\] .* PASS ' $(SCAN_BAD_LOG) \
	  || { echo "SCAN-SHIFT-BAD FAIL  the whole chain 3 did not pass"; exit 1; }
	grep -q '^SCAN-SHIFT FAIL  tcf_bank: 3 of 4 chains failed' $(SCAN_BAD_LOG) \
	  || { echo "SCAN-SHIFT-BAD FAIL  verdict line missing"; exit 1; }
	@echo "SCAN-SHIFT-BAD PASS  the cut and the crossed link were caught"

# Leave the including makefile's default goal alone
.DEFAULT_GOAL := $(SCAN_SAVED_GOAL)
