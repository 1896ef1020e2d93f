# ==============================================================================
# flow.mk : physical flow targets
# ==============================================================================

FLOW_DIR   := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
TCF_ROOT   := $(abspath $(FLOW_DIR)/..)
FLOW_HOME  ?= /opt/orfs/flow
FLOW_BUILD := $(TCF_ROOT)/build/flow
NUM_CORES  ?= 8

# The platform config sets DONT_USE_CELLS itself, so only the command line wins.
# DFFHQx4 has no scan twin.
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* DFFLQx4_ASAP7*

orfs = $(MAKE) --no-print-directory -C $(TCF_ROOT) -f $(FLOW_HOME)/Makefile \
         DESIGN_CONFIG=$(FLOW_DIR)/$(1)/config.mk \
         WORK_HOME=$(FLOW_BUILD)/$(1) \
         FLOW_HOME=$(FLOW_HOME) \
         NUM_CORES=$(NUM_CORES) \
         DONT_USE_CELLS='$(FLOW_DONT_USE)'

bank_results = $(FLOW_BUILD)/tcf_bank/results/asap7/tcf_bank/base
bank_reports = $(FLOW_BUILD)/tcf_bank/reports/asap7/tcf_bank/base

.PHONY: bank-synth bank-floorplan bank-place bank-place-check bank-cts bank-route bank-final \
        bank-clean floorplan-check floorplan-check-bad

# ==============================================================================
# tcf_bank
# ==============================================================================

bank-synth:
	$(call orfs,tcf_bank) synth

bank-floorplan: bank-synth
	$(call orfs,tcf_bank) floorplan

bank-place: bank-floorplan
	$(call orfs,tcf_bank) $(bank_results)/3_3_place_gp.odb
	$(MAKE) --no-print-directory -f $(FLOW_DIR)/flow.mk bank-place-check

bank-place-check:
	for mode in func shift; do \
	  $(call orfs,tcf_bank) run RUN_SCRIPT=$(FLOW_DIR)/scripts/check_place.tcl RUN_LOG_NAME_STEM=place_check_$$mode \
	    RESULTS_ODB=3_3_place_gp.odb TCF_CHECK_MODE=$$mode TCF_CHECK_SDC=constraints/tcf_bank.$$mode.sdc \
	    TCF_REPORT=$(bank_reports)/place_check_$$mode.rpt || exit 1; \
	done
	$(MAKE) --no-print-directory -f $(FLOW_DIR)/flow.mk floorplan-check

# ==============================================================================
# Floorplan and scan targets
# ==============================================================================

bank_check = cd $(TCF_ROOT) && openroad -python -exit scripts/check_floorplan.py \
               --config flow/common.mk --config flow/tcf_bank/config.mk

floorplan-check:
	$(bank_check) --odb $(bank_results)/3_3_place_gp.odb

# The faulty copy must fail on each of its four faults, or this target fails.
floorplan-check-bad:
	cd $(TCF_ROOT) && BAD_INPUT=$(bank_results)/3_3_place_gp.odb BAD_OUTPUT=$(FLOW_BUILD)/floorplan_bad_bank.odb \
	  openroad -exit -no_init tests/cases/floorplan_bad_bank.tcl
	$(bank_check) --config tests/cases/floorplan_bad_bank.mk --odb $(FLOW_BUILD)/floorplan_bad_bank.odb \
	  > $(FLOW_BUILD)/floorplan_bad_bank.log 2>&1; test $$? -eq 1
	cat $(FLOW_BUILD)/floorplan_bad_bank.log
	grep -q "is turned to R90" $(FLOW_BUILD)/floorplan_bad_bank.log
	grep -q "pin op_valid is on the west edge" $(FLOW_BUILD)/floorplan_bad_bank.log
	grep -q "flops on no chain" $(FLOW_BUILD)/floorplan_bad_bank.log
	grep -q "MAX_ROUTING_LAYER is M7" $(FLOW_BUILD)/floorplan_bad_bank.log
	@echo "floorplan-check-bad: every planted fault was caught"

bank-cts: bank-place
	$(call orfs,tcf_bank) cts

bank-route: bank-cts
	$(call orfs,tcf_bank) route

bank-final: bank-route
	$(call orfs,tcf_bank) finish

bank-clean:
	rm -rf $(FLOW_BUILD)/tcf_bank
