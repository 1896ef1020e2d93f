# ============================================================================
# targets.mk : own target checks and the clock tree report
# ============================================================================

TARGETS_SAVED_GOAL := $(.DEFAULT_GOAL)

TARGETS_ROOT  := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
include $(TARGETS_ROOT)/scripts/final_variant.mk
TARGETS_DIR   := $(TARGETS_ROOT)/build/targets
TARGETS_CORES ?= 2
FLOW_HOME     ?= /opt/orfs/flow

targets_results = $(TARGETS_ROOT)/build/flow/tcf_$(1)/results/asap7/tcf_$(1)/$(call final_variant,$(1))

# Newest stage first, so a stage left over from an earlier run never wins
targets_latest = $(firstword $(shell cd $(call targets_results,$(1)) 2>/dev/null && \
                   ls -t $(2) 2>/dev/null | sed 's|^|$(call targets_results,$(1))/|'))

TARGETS_STAGES := 6_final.odb 5_route.odb 4_cts.odb 3_place.odb 3_3_place_gp.odb

TARGETS_BANK_ODB ?= $(call targets_latest,bank,$(TARGETS_STAGES))
TARGETS_WARP_ODB ?= $(call targets_latest,warp,$(TARGETS_STAGES))
TARGETS_TOP_ODB  ?= $(call targets_latest,top,$(TARGETS_STAGES))

TARGETS_BANK_SIGNOFF ?= build/signoff/tcf_bank
TARGETS_WARP_SIGNOFF ?= build/signoff/tcf_warp
TARGETS_TOP_SIGNOFF  ?= build/signoff/tcf_top

check_targets = cd $(TARGETS_ROOT) && openroad -python -exit scripts/check_targets.py

.PHONY: targets targets-bad clock-report

# ============================================================================
# Checks on the latest databases and sign-off runs
# ============================================================================

# Exit status 3 is a cell count away from the plan with every other target
# met. It passes only while the miss stands on the pending list.
targets:
	mkdir -p $(TARGETS_DIR)
	$(check_targets) \
	    $(if $(TARGETS_BANK_ODB),--bank $(TARGETS_BANK_ODB)) \
	    $(if $(TARGETS_WARP_ODB),--warp $(TARGETS_WARP_ODB)) \
	    $(if $(TARGETS_TOP_ODB),--top $(TARGETS_TOP_ODB)) \
	    --bank-signoff $(TARGETS_BANK_SIGNOFF) --warp-signoff $(TARGETS_WARP_SIGNOFF) \
	    --top-signoff $(TARGETS_TOP_SIGNOFF) \
	    > $(TARGETS_DIR)/targets.log 2>&1; \
	  status=$$?; cat $(TARGETS_DIR)/targets.log; \
	  if grep -q '^placed_cells ' $(TARGETS_ROOT)/signoff/pending; then \
	    if [ $$status -eq 3 ]; then echo "targets: the placed cell count is an open item"; status=0; \
	    elif [ $$status -eq 0 ]; then echo "targets: the placed cell count is met, so its open item can go"; fi; \
	  fi; \
	  exit $$status

# ============================================================================
# Planted faults
# ============================================================================

TARGETS_BAD_DIR    := $(TARGETS_DIR)/bad
# Placement lies in the base flow variant of every level
TARGETS_PLACED_ODB ?= $(TARGETS_ROOT)/build/flow/tcf_bank/results/asap7/tcf_bank/base/3_3_place_gp.odb

# Each planted fault must give its own message, or this target fails
targets-bad:
	rm -rf $(TARGETS_BAD_DIR)
	mkdir -p $(TARGETS_BAD_DIR)
	test -f "$(TARGETS_BANK_ODB)" && test -f "$(TARGETS_WARP_ODB)" && test -f "$(TARGETS_TOP_ODB)" \
	  || { echo "TARGETS-BAD FAIL  a database of some level is missing"; exit 1; }
	cd $(TARGETS_ROOT) && openroad -python -exit tests/cases/targets_bad_inputs.py \
	    --bank $(TARGETS_BANK_ODB) --warp $(TARGETS_WARP_ODB) --out $(TARGETS_BAD_DIR)
	$(check_targets) --bank $(TARGETS_BAD_DIR)/tcf_bank_slvt.odb \
	    --warp $(TARGETS_BAD_DIR)/tcf_warp_macro.odb --top $(TARGETS_TOP_ODB) \
	    --bank-signoff $(TARGETS_BAD_DIR)/signoff/tcf_bank --warp-signoff $(TARGETS_BAD_DIR)/signoff/tcf_warp \
	    --top-signoff $(TARGETS_BAD_DIR)/signoff/tcf_top \
	    > $(TARGETS_BAD_DIR)/faults.log 2>&1; test $$? -eq 1
	cat $(TARGETS_BAD_DIR)/faults.log
	grep -q "FAIL: SLVT share of tcf_bank" $(TARGETS_BAD_DIR)/faults.log
	grep -q "FAIL: tcf_warp holds 2 macros, 3 planned" $(TARGETS_BAD_DIR)/faults.log
	grep -q "FAIL: macros: 34 in total, 35 planned" $(TARGETS_BAD_DIR)/faults.log
	grep -q "FAIL: IR drop of tcf_bank is 0.90%" $(TARGETS_BAD_DIR)/faults.log
	grep -q "FAIL: IR drop of tcf_bank and tcf_top together is 3.20%" $(TARGETS_BAD_DIR)/faults.log
	grep -q "FAIL: no IR drop figure for tcf_warp" $(TARGETS_BAD_DIR)/faults.log
	grep -q "FAIL: IR drop at the top's own cells is 2.60%" $(TARGETS_BAD_DIR)/faults.log
	grep -q "FAIL: IR drop of tcf_bank and the top's cells together is 3.50%" $(TARGETS_BAD_DIR)/faults.log
	@# With the bank given for the warp, the cell count cannot be made
	$(check_targets) --only cells --bank $(TARGETS_BANK_ODB) --warp $(TARGETS_BANK_ODB) --top $(TARGETS_TOP_ODB) \
	    > $(TARGETS_BAD_DIR)/hierarchy.log 2>&1; test $$? -eq 1
	cat $(TARGETS_BAD_DIR)/hierarchy.log
	grep -q "FAIL: cannot read tcf_warp" $(TARGETS_BAD_DIR)/hierarchy.log
	grep -q "FAIL: cannot count through the hierarchy" $(TARGETS_BAD_DIR)/hierarchy.log
	@# A placed database has no tree to report on
	test -f "$(TARGETS_PLACED_ODB)" || { echo "TARGETS-BAD FAIL  no placed bank database"; exit 1; }
	$(MAKE) --no-print-directory -f $(TARGETS_ROOT)/scripts/targets.mk clock-report LEVEL=bank \
	    CLOCK_ODB=$(TARGETS_PLACED_ODB) TARGETS_DIR=$(TARGETS_BAD_DIR) \
	    > $(TARGETS_BAD_DIR)/clock.log 2>&1; test $$? -ne 0
	grep "^CLOCK REPORT" $(TARGETS_BAD_DIR)/clock.log
	grep -q "CLOCK REPORT FAIL .* holds no clock tree" $(TARGETS_BAD_DIR)/clock.log
	@echo "targets-bad: every planted fault was caught"

# ============================================================================
# Clock tree report
# ============================================================================

LEVEL ?= bank

CLOCK_ODB ?= $(call targets_latest,$(LEVEL),6_final.odb 5_route.odb 4_cts.odb)

# Logs and results go to a work folder of their own, away from the flow's
clock-report:
	mkdir -p $(TARGETS_DIR)
	test -f "$(CLOCK_ODB)" \
	  || { echo "CLOCK REPORT FAIL  tcf_$(LEVEL) has no database past the clock tree"; exit 1; }
	$(MAKE) --no-print-directory -C $(TARGETS_ROOT) -f $(FLOW_HOME)/Makefile \
	    DESIGN_CONFIG=$(TARGETS_ROOT)/flow/tcf_$(LEVEL)/config.mk \
	    WORK_HOME=$(TARGETS_DIR)/clock_tcf_$(LEVEL) FLOW_HOME=$(FLOW_HOME) NUM_CORES=$(TARGETS_CORES) \
	    run RUN_SCRIPT=$(TARGETS_ROOT)/flow/scripts/clock_report.tcl RUN_LOG_NAME_STEM=clock_report \
	    TCF_CLOCK_ODB=$(abspath $(CLOCK_ODB)) TCF_CLOCK_SDC=constraints/tcf_$(LEVEL).func.sdc \
	    TCF_CLOCK_REPORT=$(TARGETS_DIR)/clock_tcf_$(LEVEL).rpt

# Leave the including makefile's default goal alone
.DEFAULT_GOAL := $(TARGETS_SAVED_GOAL)
