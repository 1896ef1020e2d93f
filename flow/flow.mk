# ==============================================================================
# flow.mk : physical flow targets
# ==============================================================================

FLOW_DIR   := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
TCF_ROOT   := $(abspath $(FLOW_DIR)/..)
FLOW_HOME  ?= /opt/orfs/flow
FLOW_BUILD := $(TCF_ROOT)/build/flow
NUM_CORES  ?= 8

FLOW_LEVELS := bank warp top

# The platform config sets DONT_USE_CELLS itself, so only the command line wins.
# DFFHQx4 has no scan twin.
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* DFFLQx4_ASAP7*

orfs = $(MAKE) --no-print-directory -C $(TCF_ROOT) -f $(FLOW_HOME)/Makefile \
         DESIGN_CONFIG=$(FLOW_DIR)/tcf_$(1)/config.mk \
         WORK_HOME=$(FLOW_BUILD)/tcf_$(1) \
         FLOW_HOME=$(FLOW_HOME) \
         NUM_CORES=$(NUM_CORES) \
         DONT_USE_CELLS='$(FLOW_DONT_USE)'

results = $(FLOW_BUILD)/tcf_$(1)/results/asap7/tcf_$(1)/base
reports = $(FLOW_BUILD)/tcf_$(1)/reports/asap7/tcf_$(1)/base

floorplan_check = cd $(TCF_ROOT) && openroad -python -exit scripts/check_floorplan.py \
                    --config flow/common.mk --config flow/tcf_$(1)/config.mk

.PHONY: $(foreach level,$(FLOW_LEVELS),$(addprefix $(level)-,synth floorplan place place-check \
          floorplan-check cts route final clean)) \
        floorplan-check floorplan-check-bad

# ==============================================================================
# Stages of every level
# ==============================================================================

$(FLOW_LEVELS:%=%-synth): %-synth:
	$(call orfs,$*) synth

$(FLOW_LEVELS:%=%-floorplan): %-floorplan: %-synth
	$(call orfs,$*) floorplan

$(FLOW_LEVELS:%=%-place): %-place: %-floorplan
	$(call orfs,$*) $(call results,$*)/3_3_place_gp.odb
	$(MAKE) --no-print-directory -f $(FLOW_DIR)/flow.mk $*-place-check

$(FLOW_LEVELS:%=%-cts): %-cts: %-place
	$(call orfs,$*) cts

$(FLOW_LEVELS:%=%-route): %-route: %-cts
	$(call orfs,$*) route

$(FLOW_LEVELS:%=%-final): %-final: %-route
	$(call orfs,$*) finish

$(FLOW_LEVELS:%=%-clean): %-clean:
	rm -rf $(FLOW_BUILD)/tcf_$*

# ==============================================================================
# Checks after global placement
# ==============================================================================

# Each mode file is read alone on the placed database
$(FLOW_LEVELS:%=%-place-check): %-place-check:
	for mode in func shift; do \
	  $(call orfs,$*) run RUN_SCRIPT=$(FLOW_DIR)/scripts/check_place.tcl RUN_LOG_NAME_STEM=place_check_$$mode \
	    RESULTS_ODB=3_3_place_gp.odb TCF_CHECK_MODE=$$mode TCF_CHECK_SDC=constraints/tcf_$*.$$mode.sdc \
	    TCF_REPORT=$(call reports,$*)/place_check_$$mode.rpt || exit 1; \
	done
	$(MAKE) --no-print-directory -f $(FLOW_DIR)/flow.mk $*-floorplan-check

$(FLOW_LEVELS:%=%-floorplan-check): %-floorplan-check:
	$(call floorplan_check,$*) --odb $(call results,$*)/3_3_place_gp.odb

floorplan-check: bank-floorplan-check

# ==============================================================================
# Planted faults
# ==============================================================================

# The faulty copy must fail on each of its four faults, or this target fails.
floorplan-check-bad:
	cd $(TCF_ROOT) && BAD_INPUT=$(call results,bank)/3_3_place_gp.odb BAD_OUTPUT=$(FLOW_BUILD)/floorplan_bad_bank.odb \
	  openroad -exit -no_init tests/cases/floorplan_bad_bank.tcl
	$(call floorplan_check,bank) --config tests/cases/floorplan_bad_bank.mk --odb $(FLOW_BUILD)/floorplan_bad_bank.odb \
	  > $(FLOW_BUILD)/floorplan_bad_bank.log 2>&1; test $$? -eq 1
	cat $(FLOW_BUILD)/floorplan_bad_bank.log
	grep -q "is turned to R90" $(FLOW_BUILD)/floorplan_bad_bank.log
	grep -q "pin op_valid is on the west edge" $(FLOW_BUILD)/floorplan_bad_bank.log
	grep -q "flops on no chain" $(FLOW_BUILD)/floorplan_bad_bank.log
	grep -q "MAX_ROUTING_LAYER is M7" $(FLOW_BUILD)/floorplan_bad_bank.log
	@echo "floorplan-check-bad: every planted fault was caught"
