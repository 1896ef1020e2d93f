# ==============================================================================
# flow.mk : physical flow targets
# ==============================================================================

FLOW_DIR   := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
TCF_ROOT   := $(abspath $(FLOW_DIR)/..)
FLOW_HOME  ?= /opt/orfs/flow
FLOW_BUILD := $(TCF_ROOT)/build/flow
NUM_CORES  ?= 8

FLOW_LEVELS := bank warp top
PARTITIONS  := bank warp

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
          floorplan-check cts route final clean signoff-files netlist)) \
        $(PARTITIONS:%=%-views) $(FLOW_LEVELS:%=%-built) partition-views floorplan-check floorplan-check-bad early-inputs bump-sources

# ==============================================================================
# Stages of every level
# ==============================================================================

# The yosys netlist alone needs no views of the blocks below
$(FLOW_LEVELS:%=%-netlist): %-netlist:
	$(call orfs,$*) $(call results,$*)/1_2_yosys.v
	python3 $(FLOW_DIR)/scripts/strip_parameters.py $(call results,$*)/1_2_yosys.v

# The netlist is made and stripped again here, because the top's yosys step
# depends on the partitions' views, and new views would otherwise make the
# synth step rerun yosys without the stripping.
$(FLOW_LEVELS:%=%-synth): %-synth:
	$(call orfs,$*) $(call results,$*)/1_2_yosys.v $(call results,$*)/1_2_yosys.sdc
	python3 $(FLOW_DIR)/scripts/strip_parameters.py $(call results,$*)/1_2_yosys.v
	$(call orfs,$*) synth

# The top reads the partitions as abstracts of their routed databases,
# built once and never merged again behind their own sign-off
top-synth: $(PARTITIONS:%=%-built)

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
# Partition views for the top
# ==============================================================================

VIEW_CORNERS := slow typical fast

partition-views: $(PARTITIONS:%=%-views)

# Views come from the routed database and its extracted parasitics
$(PARTITIONS:%=%-views): %-views: %-final
	mkdir -p $(TCF_ROOT)/build/tcf_$*/views
	for corner in $(VIEW_CORNERS); do \
	  $(call orfs,$*) run RUN_SCRIPT=$(FLOW_DIR)/scripts/write_views.tcl RUN_LOG_NAME_STEM=views_$$corner \
	    TCF_VIEW_CORNER=$$corner TCF_VIEW_SOURCE=6_final.odb TCF_VIEW_SDC=constraints/tcf_$*.func.sdc \
	    TCF_VIEW_DIR=$(TCF_ROOT)/build/tcf_$*/views || exit 1; \
	done

# ==============================================================================
# Files for sign-off
# ==============================================================================

SIGNOFF_BUILD := $(TCF_ROOT)/build

# Newest first, so a stage left over from an earlier run never wins
STAGE_ODBS := 6_final.odb 5_route.odb 4_cts.odb 3_place.odb 3_3_place_gp.odb 2_floorplan.odb 1_synth.odb

# synth.v is the yosys netlist, before the flow swaps in scan flops
$(FLOW_LEVELS:%=%-signoff-files): %-signoff-files:
	mkdir -p $(SIGNOFF_BUILD)/tcf_$*
	cp $(call results,$*)/1_2_yosys.v $(SIGNOFF_BUILD)/tcf_$*/synth.v
	cd $(call results,$*) && latest=$$(ls -t $(STAGE_ODBS) 2>/dev/null | head -1); \
	  if [ -n "$$latest" ]; then cp $$latest $(SIGNOFF_BUILD)/tcf_$*/final.odb; fi
	if [ -f $(call results,$*)/3_3_place_gp.odb ]; then \
	  cp $(call results,$*)/3_3_place_gp.odb $(SIGNOFF_BUILD)/tcf_$*/placed.odb; fi
	if [ -f $(call results,$*)/6_final.gds ]; then \
	  cp $(call results,$*)/6_final.gds $(SIGNOFF_BUILD)/tcf_$*/final.gds; fi

# ==============================================================================
# Whole levels, keyed by content
# ==============================================================================

# Thread count of each level, part of its key, because the placer and the
# router give other results at another count
BUILT_CORES_bank ?= 4
BUILT_CORES_warp ?= 8
BUILT_CORES_top  ?= 8

# A level is rebuilt from an empty folder when the key of its inputs differs
# from the one stored at its last complete build, and kept otherwise, so an
# interrupted make signoff resumes at the first level not yet built.
$(FLOW_LEVELS:%=%-built): %-built:
	cd $(TCF_ROOT) && key=$$(python3 scripts/stage_key.py $* --cores $(BUILT_CORES_$*)) || exit 1; \
	if [ "$$(cat $(SIGNOFF_BUILD)/tcf_$*/built.key 2>/dev/null)" = "$$key" ]; then \
	  echo "tcf_$*: kept, inputs unchanged ($$key)"; exit 0; \
	fi; \
	rm -rf $(FLOW_BUILD)/tcf_$* $(SIGNOFF_BUILD)/tcf_$*; \
	$(MAKE) --no-print-directory -f $(FLOW_DIR)/flow.mk NUM_CORES=$(BUILT_CORES_$*) \
	  $(if $(filter $*,$(PARTITIONS)),$*-views,$*-final) && \
	$(MAKE) --no-print-directory -f $(FLOW_DIR)/flow.mk $*-signoff-files && \
	echo $$key > $(SIGNOFF_BUILD)/tcf_$*/built.key

# CI places only the bank. The warp and the top then go to sign-off as
# netlists, because a warp placement takes about 8 minutes and its synthesis 3.
early-inputs:
	test -f $(call results,bank)/3_3_place_gp.odb
	$(MAKE) --no-print-directory -f $(FLOW_DIR)/flow.mk bank-signoff-files
	echo build/tcf_bank/placed.odb > $(SIGNOFF_BUILD)/tcf_bank/early_input
	for level in warp top; do \
	  placed=$(FLOW_BUILD)/tcf_$$level/results/asap7/tcf_$$level/base/3_3_place_gp.odb; \
	  if [ ! -f $$placed ]; then \
	    $(MAKE) --no-print-directory -f $(FLOW_DIR)/flow.mk $$level-netlist || exit 1; \
	  fi; \
	  $(MAKE) --no-print-directory -f $(FLOW_DIR)/flow.mk $$level-signoff-files || exit 1; \
	  if [ -f $$placed ]; then input=placed.odb; else input=synth.v; fi; \
	  echo build/tcf_$$level/$$input > $(SIGNOFF_BUILD)/tcf_$$level/early_input; \
	done
	head $(SIGNOFF_BUILD)/tcf_*/early_input

# ==============================================================================
# Planted faults
# ==============================================================================

# The faulty copy must fail on each of its six faults, or this target fails.
floorplan-check-bad:
	cd $(TCF_ROOT) && BAD_INPUT=$(call results,bank)/3_3_place_gp.odb BAD_OUTPUT=$(FLOW_BUILD)/floorplan_bad_bank.odb \
	  openroad -exit -no_init tests/cases/floorplan_bad_bank.tcl
	$(call floorplan_check,bank) --config tests/cases/floorplan_bad_bank.mk --odb $(FLOW_BUILD)/floorplan_bad_bank.odb \
	  > $(FLOW_BUILD)/floorplan_bad_bank.log 2>&1; test $$? -eq 1
	cat $(FLOW_BUILD)/floorplan_bad_bank.log
	grep -q "is turned to R90" $(FLOW_BUILD)/floorplan_bad_bank.log
	grep -q "pin op_valid is on the west edge" $(FLOW_BUILD)/floorplan_bad_bank.log
	grep -q "flops on no chain" $(FLOW_BUILD)/floorplan_bad_bank.log
	grep -q "chain scan_in\[3\] mixes clocks" $(FLOW_BUILD)/floorplan_bad_bank.log
	grep -q "MAX_ROUTING_LAYER is M7" $(FLOW_BUILD)/floorplan_bad_bank.log
	grep -q "is not the frozen outline" $(FLOW_BUILD)/floorplan_bad_bank.log
	@echo "floorplan-check-bad: every planted fault was caught"

# ==============================================================================
# Supply feed points of the top
# ==============================================================================

# Prints the [power] sources for signoff/tcf_top.toml from the top's grid
bump-sources:
	cd $(TCF_ROOT) && openroad -python -exit scripts/bump_sources.py \
	  --odb $(call results,top)/2_floorplan.odb 2>/dev/null | sed -n '/^# VDD/,$$p'
