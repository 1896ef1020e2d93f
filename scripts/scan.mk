# ============================================================================
# scan.mk : scan shift simulation of the placed or routed netlists
# ============================================================================

SCAN_SAVED_GOAL := $(.DEFAULT_GOAL)

PYTHON      ?= python3
LEVEL       ?= bank
SCAN_DIR    ?= build/scan
SCAN_STAGES := 6_final.odb 5_route.odb 4_cts.odb 3_place.odb 3_3_place_gp.odb

# Flow variant of each level in the revision traced. The ECO revision has a
# bank and a top of its own and keeps the base warp.
SCAN_REVISION ?= base

SCAN_ECO_VARIANT_bank = eco
SCAN_ECO_VARIANT_warp = $(call final_variant,warp)
SCAN_ECO_VARIANT_top  = $(TOP_ECO_VARIANT)

# Release 1.2 adds the late-drop flag to the top in metal alone, so each
# metal revision keeps the partitions of its release 1.1 revision.
SCAN_METAL_VARIANT_bank     = $(call final_variant,bank)
SCAN_METAL_VARIANT_warp     = $(call final_variant,warp)
SCAN_METAL_VARIANT_top      = metal
SCAN_ECO_METAL_VARIANT_bank = eco
SCAN_ECO_METAL_VARIANT_warp = $(call final_variant,warp)
SCAN_ECO_METAL_VARIANT_top  = eco_metal

scan_variant_base      = $(call final_variant,$(1))
scan_variant_eco       = $(SCAN_ECO_VARIANT_$(1))
scan_variant_metal     = $(SCAN_METAL_VARIANT_$(1))
scan_variant_eco_metal = $(SCAN_ECO_METAL_VARIANT_$(1))

SCAN_RESULT = build/flow/tcf_$(1)/results/asap7/tcf_$(1)/$(call scan_variant_$(SCAN_REVISION),$(1))

# Newest stage first, so a database left over from an earlier run never wins
scan_newest = $(shell cd $(call SCAN_RESULT,$(1)) 2>/dev/null && ls -t $(SCAN_STAGES) 2>/dev/null | head -1)
scan_odb    = $(if $(call scan_newest,$(1)),$(call SCAN_RESULT,$(1))/$(call scan_newest,$(1)))

ODB      ?= $(call scan_odb,$(LEVEL))
BANK_ODB ?= $(call scan_odb,bank)
WARP_ODB ?= $(call scan_odb,warp)
BAD_ODB  ?= $(call scan_odb,bank)

SCAN_BAD_LOG := $(SCAN_DIR)/bad/scan_shift.log

.PHONY: scan-shift scan-shift-top-eco scan-shift-bad scan-shift-spare-bad \
        scan-shift-top-metal scan-shift-top-eco-metal scan-chains-metal-bad

# ============================================================================
# Shift through every chain of one level
# ============================================================================

scan-shift-top-eco: override LEVEL = top
scan-shift-top-eco: override SCAN_REVISION = eco
scan-shift-top-eco: SCAN_DIR = build/scan_eco

# The top needs the partition databases, so its chains run through them.
scan-shift scan-shift-top-eco:
	test -n "$(ODB)" || { echo "SCAN-SHIFT FAIL  no database for tcf_$(LEVEL)"; exit 1; }
	mkdir -p $(SCAN_DIR)
	$(PYTHON) scripts/scan_shift.py --level $(LEVEL) --odb $(ODB) --work $(SCAN_DIR)/$(LEVEL) \
	    $(if $(filter top,$(LEVEL)),--bank-odb $(BANK_ODB) --warp-odb $(WARP_ODB)) \
	  > $(SCAN_DIR)/$(LEVEL).log 2>&1; \
	  status=$$?; cat $(SCAN_DIR)/$(LEVEL).log; \
	  test $$status -eq 0 && grep -q '^SCAN-SHIFT PASS' $(SCAN_DIR)/$(LEVEL).log

# ============================================================================
# Metal revisions against their release 1.1 tops
# ============================================================================

# The flag is a scan flop on a real clock, so exactly one chain of each
# metal top must be one flop longer than in the release 1.1 top that it
# came from, with the same partition segments.
SCAN_METAL_ADDED := 1

scan-shift-top-metal: SCAN_REVISION = metal
scan-shift-top-metal: SCAN_DIR = build/scan_metal
scan-shift-top-metal: SCAN_BEFORE = build/scan/top.log

scan-shift-top-eco-metal: SCAN_REVISION = eco_metal
scan-shift-top-eco-metal: SCAN_DIR = build/scan_eco_metal
scan-shift-top-eco-metal: SCAN_BEFORE = build/scan_eco/top.log

scan-shift-top-metal scan-shift-top-eco-metal:
	$(MAKE) --no-print-directory scan-shift LEVEL=top SCAN_REVISION=$(SCAN_REVISION) SCAN_DIR=$(SCAN_DIR)
	$(PYTHON) scripts/scan_chain_diff.py --before $(SCAN_BEFORE) --after $(SCAN_DIR)/top.log \
	    --added $(SCAN_METAL_ADDED) > $(SCAN_DIR)/chains.log 2>&1; \
	  status=$$?; cat $(SCAN_DIR)/chains.log; \
	  test $$status -eq 0 && grep -q '^SCAN CHAINS PASS' $(SCAN_DIR)/chains.log

# A release 1.1 log given as its own release 1.2 log, and the two logs
# swapped, must both fail
SCAN_METAL_BAD_DIR    := build/scan_metal/bad
SCAN_METAL_BAD_BEFORE ?= build/scan/top.log
SCAN_METAL_BAD_AFTER  ?= build/scan_metal/top.log

scan-chains-metal-bad:
	test -f $(SCAN_METAL_BAD_BEFORE) && test -f $(SCAN_METAL_BAD_AFTER) \
	  || { echo "SCAN-CHAINS-METAL-BAD FAIL  no shift log to compare"; exit 1; }
	rm -rf $(SCAN_METAL_BAD_DIR)
	mkdir -p $(SCAN_METAL_BAD_DIR)
	$(PYTHON) scripts/scan_chain_diff.py --before $(SCAN_METAL_BAD_BEFORE) --after $(SCAN_METAL_BAD_BEFORE) \
	    --added $(SCAN_METAL_ADDED) > $(SCAN_METAL_BAD_DIR)/same.log 2>&1; \
	  status=$$?; cat $(SCAN_METAL_BAD_DIR)/same.log; test $$status -eq 1
	grep -q '^error .* exactly one chain must grow by 1: no chain changed$$' $(SCAN_METAL_BAD_DIR)/same.log \
	  || { echo "SCAN-CHAINS-METAL-BAD FAIL  the unchanged chains were not caught"; exit 1; }
	$(PYTHON) scripts/scan_chain_diff.py --before $(SCAN_METAL_BAD_AFTER) --after $(SCAN_METAL_BAD_BEFORE) \
	    --added $(SCAN_METAL_ADDED) > $(SCAN_METAL_BAD_DIR)/swapped.log 2>&1; \
	  status=$$?; cat $(SCAN_METAL_BAD_DIR)/swapped.log; test $$status -eq 1
	grep -q '^error .* exactly one chain must grow by 1: scan_in\[[0-9]*\] -1$$' $(SCAN_METAL_BAD_DIR)/swapped.log \
	  || { echo "SCAN-CHAINS-METAL-BAD FAIL  the shorter chain was not caught"; exit 1; }
	@echo "SCAN-CHAINS-METAL-BAD PASS  the unchanged and the shortened chains were caught"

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

# ============================================================================
# Bank with a spare flop and a misclocked one
# ============================================================================

SPARE_BAD_DIR := build/scan_spare_bad
SPARE_BAD_LOG := $(SPARE_BAD_DIR)/scan_shift.log

# spare_90_1 must be listed as a spare. spare_90_0 is clocked by the bank's
# clock, so it is a functional flop on no chain and must fail the check.
scan-shift-spare-bad:
	test -n "$(BAD_ODB)" || { echo "SCAN-SHIFT-SPARE-BAD FAIL  no bank database"; exit 1; }
	rm -rf $(SPARE_BAD_DIR)
	mkdir -p $(SPARE_BAD_DIR)
	cp $(BAD_ODB) $(SPARE_BAD_DIR)/tcf_bank.odb
	BAD_INPUT=$(SPARE_BAD_DIR)/tcf_bank.odb BAD_OUTPUT=$(SPARE_BAD_DIR)/tcf_bank_spare.odb \
	  openroad -exit -no_init -no_splash -threads 1 tests/cases/scan_spare_bank.tcl \
	  > $(SPARE_BAD_DIR)/plant.log 2>&1 || { cat $(SPARE_BAD_DIR)/plant.log; exit 1; }
	$(PYTHON) scripts/scan_shift.py --level bank --odb $(SPARE_BAD_DIR)/tcf_bank_spare.odb \
	    --work $(SPARE_BAD_DIR)/run > $(SPARE_BAD_LOG) 2>&1; \
	  status=$$?; cat $(SPARE_BAD_LOG); test $$status -eq 1
	grep -qx 'spare  *spare_90_1' $(SPARE_BAD_LOG) \
	  || { echo "SCAN-SHIFT-SPARE-BAD FAIL  spare_90_1 not listed as a spare"; exit 1; }
	$(PYTHON) -c 'import json, sys; sys.exit("spare_90_1" not in json.load(open(sys.argv[1]))["spares"])' \
	    $(SPARE_BAD_DIR)/run/tcf_bank.json \
	  || { echo "SCAN-SHIFT-SPARE-BAD FAIL  spare_90_1 not in the chain record"; exit 1; }
	! grep -q '^spare  *spare_90_0$$' $(SPARE_BAD_LOG) \
	  || { echo "SCAN-SHIFT-SPARE-BAD FAIL  spare_90_0 taken for a spare"; exit 1; }
	grep -q '^error .* spare_90_0 is named as a spare flop but is clocked by ' $(SPARE_BAD_LOG) \
	  || { echo "SCAN-SHIFT-SPARE-BAD FAIL  spare_90_0 not caught"; exit 1; }
	grep -q '^SCAN-SHIFT FAIL  tcf_bank: 0 of 4 chains failed, ' $(SPARE_BAD_LOG) \
	  || { echo "SCAN-SHIFT-SPARE-BAD FAIL  verdict line missing"; exit 1; }
	@echo "SCAN-SHIFT-SPARE-BAD PASS  the spare was listed and the misclocked flop was caught"

# Leave the including makefile's default goal alone
.DEFAULT_GOAL := $(SCAN_SAVED_GOAL)
