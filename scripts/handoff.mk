# ============================================================================
# handoff.mk : hand-off views of the base and ECO revisions
# ============================================================================

HANDOFF_SAVED_GOAL := $(.DEFAULT_GOAL)

HANDOFF_ROOT    := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
include $(HANDOFF_ROOT)/scripts/final_variant.mk
FLOW_HOME       ?= /opt/orfs/flow
HANDOFF_PYTHON  ?= python3
HANDOFF_THREADS ?= 2

# Built levels are read from HANDOFF_BUILD, the sets written to HANDOFF_OUT
HANDOFF_BUILD ?= $(HANDOFF_ROOT)/build
HANDOFF_OUT   ?= $(HANDOFF_ROOT)/build/handoff

handoff_results = $(HANDOFF_BUILD)/flow/tcf_$(1)/results/asap7/tcf_$(1)/$(2)

# ============================================================================
# Inputs of each revision, with the spares of release 1.1
# ============================================================================

BASE_BANK_RESULTS ?= $(call handoff_results,bank,$(call final_variant,bank))
BASE_BANK_VIEWS   ?= $(HANDOFF_BUILD)/tcf_bank/spare/views
BASE_WARP_RESULTS ?= $(call handoff_results,warp,$(call final_variant,warp))
BASE_WARP_VIEWS   ?= $(HANDOFF_BUILD)/tcf_warp/spare/views
BASE_TOP_RESULTS  ?= $(call handoff_results,top,$(call final_variant,top))

# The ECO changes the bank alone. Its top is the base top on the ECO bank's
# views and GDS, and its warp files link to the base set.
ECO_BANK_RESULTS ?= $(call handoff_results,bank,eco)
ECO_BANK_VIEWS   ?= $(HANDOFF_BUILD)/tcf_bank_eco/views
ECO_TOP_RESULTS  ?= $(call handoff_results,top,eco)

# Release 1.2 changes the top in metal alone. The metal set has the base
# partitions, the ECO metal set the ECO bank and the metal set's warp.
METAL_TOP_RESULTS     ?= $(call handoff_results,top,metal)
ECO_METAL_TOP_RESULTS ?= $(call handoff_results,top,eco_metal)

# A shorter list writes a trial set of those levels alone, in <revision>-trial
HANDOFF_LEVELS ?= tcf_bank tcf_warp tcf_top

# ============================================================================
# Cell libraries
# ============================================================================

handoff_platform_list = $(shell $(MAKE) --no-print-directory -s -C $(HANDOFF_ROOT) -f $(FLOW_HOME)/Makefile \
                          DESIGN_CONFIG=$(HANDOFF_ROOT)/flow/tcf_top/config.mk FLOW_HOME=$(FLOW_HOME) \
                          print-$(1) | sed 's/^[A-Z_]*: *//')

HANDOFF_MEMORY_LIBERTY = $(foreach memory,fakeregfile_128x64 fakeram_256x64 fakeram7_128x64, \
                           $(FLOW_HOME)/platforms/asap7/lib/NLDM/$(memory).lib)

# Exported to the recipes of the two revisions alone, because each list
# costs a run of the flow's makefile
handoff-base handoff-eco handoff-metal handoff-eco-metal: export PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
handoff-base handoff-eco handoff-metal handoff-eco-metal: \
  export HANDOFF_SLOW_LIBERTY = $(call handoff_platform_list,WC_NLDM_LIB_FILES) $(HANDOFF_MEMORY_LIBERTY)
handoff-base handoff-eco handoff-metal handoff-eco-metal: \
  export HANDOFF_TYPICAL_LIBERTY = $(call handoff_platform_list,TC_NLDM_LIB_FILES) $(HANDOFF_MEMORY_LIBERTY)
handoff-base handoff-eco handoff-metal handoff-eco-metal: \
  export HANDOFF_FAST_LIBERTY = $(call handoff_platform_list,BC_NLDM_LIB_FILES) $(HANDOFF_MEMORY_LIBERTY)

handoff_run = cd $(HANDOFF_ROOT) && $(HANDOFF_PYTHON) scripts/handoff.py --out $(abspath $(HANDOFF_OUT)) \
                --threads $(HANDOFF_THREADS) --levels $(HANDOFF_LEVELS)

.PHONY: handoff handoff-base handoff-eco handoff-bad handoff-metal handoff-eco-metal handoff-metal-bad

# ============================================================================
# Revisions
# ============================================================================

# The ECO sets link to the warp of their base set, so each base set is
# written first
handoff:
	$(MAKE) --no-print-directory -C $(HANDOFF_ROOT) -f scripts/handoff.mk handoff-base
	$(MAKE) --no-print-directory -C $(HANDOFF_ROOT) -f scripts/handoff.mk handoff-eco
	$(MAKE) --no-print-directory -C $(HANDOFF_ROOT) -f scripts/handoff.mk handoff-metal
	$(MAKE) --no-print-directory -C $(HANDOFF_ROOT) -f scripts/handoff.mk handoff-eco-metal

handoff-base:
	$(handoff_run) --revision base \
	  --bank-results $(BASE_BANK_RESULTS) --bank-views $(BASE_BANK_VIEWS) \
	  --warp-results $(BASE_WARP_RESULTS) --warp-views $(BASE_WARP_VIEWS) \
	  --top-results $(BASE_TOP_RESULTS)

handoff-eco:
	$(handoff_run) --revision eco \
	  --bank-results $(ECO_BANK_RESULTS) --bank-views $(ECO_BANK_VIEWS) \
	  --warp-from base --top-results $(ECO_TOP_RESULTS)

# ============================================================================
# Release 1.2 revisions
# ============================================================================

# The session logs of both sets go to a folder of their own
HANDOFF_METAL_LOGS ?= $(abspath $(HANDOFF_OUT))/metal_logs

handoff-metal:
	$(handoff_run) --revision metal --logs $(HANDOFF_METAL_LOGS) \
	  --bank-results $(BASE_BANK_RESULTS) --bank-views $(BASE_BANK_VIEWS) \
	  --warp-results $(BASE_WARP_RESULTS) --warp-views $(BASE_WARP_VIEWS) \
	  --top-results $(METAL_TOP_RESULTS)

handoff-eco-metal:
	$(handoff_run) --revision eco_metal --logs $(HANDOFF_METAL_LOGS) \
	  --bank-results $(ECO_BANK_RESULTS) --bank-views $(ECO_BANK_VIEWS) \
	  --warp-from metal --top-results $(ECO_METAL_TOP_RESULTS)

# ============================================================================
# Planted faults
# ============================================================================

# Stand-in files for every base input, less the bank's SPEF and with an
# empty warp LEF, and an ECO set with no base set to link to. Each run must
# stop before it writes anything and name its faulty paths. With every
# stand-in in place the run gets past the input check, and the first
# OpenROAD session must then stop it with nothing moved into place.
HANDOFF_BAD = $(abspath $(HANDOFF_OUT))/bad

handoff_bad_settings = HANDOFF_BUILD=$(HANDOFF_BAD)/build HANDOFF_OUT=$(HANDOFF_BAD)/out \
                       HANDOFF_LEVELS="tcf_bank tcf_warp tcf_top"

handoff-bad:
	rm -rf $(HANDOFF_BAD)
	for level in bank warp top; do \
	  variant=$(FINAL_VARIANT_bank); \
	  if [ $$level = warp ]; then variant=$(FINAL_VARIANT_warp); fi; \
	  if [ $$level = top ]; then variant=$(FINAL_VARIANT_top); fi; \
	  results=$(HANDOFF_BAD)/build/flow/tcf_$$level/results/asap7/tcf_$$level/$$variant; \
	  mkdir -p $$results $(HANDOFF_BAD)/build/tcf_$$level/spare/views; \
	  for kind in odb gds spef; do echo planted > $$results/6_final.$$kind; done; \
	  echo planted > $(HANDOFF_BAD)/build/tcf_$$level/spare/views/tcf_$$level.lef; \
	  for corner in slow typical fast; do \
	    echo planted > $(HANDOFF_BAD)/build/tcf_$$level/spare/views/tcf_$${level}_$$corner.lib; \
	  done; \
	done
	rm $(HANDOFF_BAD)/build/flow/tcf_bank/results/asap7/tcf_bank/$(FINAL_VARIANT_bank)/6_final.spef
	: > $(HANDOFF_BAD)/build/tcf_warp/spare/views/tcf_warp.lef
	$(MAKE) --no-print-directory -C $(HANDOFF_ROOT) -f scripts/handoff.mk handoff-base $(handoff_bad_settings) \
	  > $(HANDOFF_BAD)/base.log 2>&1; test $$? -ne 0
	cat $(HANDOFF_BAD)/base.log
	grep -qx "handoff base: missing input $(HANDOFF_BAD)/build/flow/tcf_bank/results/asap7/tcf_bank/$(FINAL_VARIANT_bank)/6_final.spef" \
	  $(HANDOFF_BAD)/base.log
	grep -qx "handoff base: empty input $(HANDOFF_BAD)/build/tcf_warp/spare/views/tcf_warp.lef" $(HANDOFF_BAD)/base.log
	test ! -e $(HANDOFF_BAD)/out/base
	$(MAKE) --no-print-directory -C $(HANDOFF_ROOT) -f scripts/handoff.mk handoff-eco $(handoff_bad_settings) \
	  ECO_BANK_RESULTS=$(HANDOFF_BAD)/build/flow/tcf_bank/results/asap7/tcf_bank/$(FINAL_VARIANT_bank) \
	  ECO_BANK_VIEWS=$(HANDOFF_BAD)/build/tcf_bank/spare/views \
	  > $(HANDOFF_BAD)/eco.log 2>&1; test $$? -ne 0
	cat $(HANDOFF_BAD)/eco.log
	grep -qx "handoff eco: missing input $(HANDOFF_BAD)/out/base/tcf_warp/tcf_warp.gds" $(HANDOFF_BAD)/eco.log
	test ! -e $(HANDOFF_BAD)/out/eco
	echo planted > $(HANDOFF_BAD)/build/flow/tcf_bank/results/asap7/tcf_bank/$(FINAL_VARIANT_bank)/6_final.spef
	echo planted > $(HANDOFF_BAD)/build/tcf_warp/spare/views/tcf_warp.lef
	$(MAKE) --no-print-directory -C $(HANDOFF_ROOT) -f scripts/handoff.mk handoff-base $(handoff_bad_settings) \
	  > $(HANDOFF_BAD)/session.log 2>&1; test $$? -ne 0
	cat $(HANDOFF_BAD)/session.log
	grep -qx "handoff base: handoff_mode.tcl stopped with status 1, see $(HANDOFF_BAD)/out/logs/base/tcf_bank_func.log" \
	  $(HANDOFF_BAD)/session.log
	test ! -e $(HANDOFF_BAD)/out/base
	test ! -e $(HANDOFF_BAD)/out/.base.partial
	@echo "handoff-bad: every planted fault was caught"

# An ECO metal set with no metal set to link to must stop before it writes
# anything. A metal set on the ECO metal top, whose layout holds the ECO
# bank, must then fail the layout check against its own bank with nothing
# moved into place.
HANDOFF_METAL_BAD = $(abspath $(HANDOFF_OUT))/metal_bad

handoff_metal_bad_settings = HANDOFF_OUT=$(HANDOFF_METAL_BAD)/out HANDOFF_LEVELS="tcf_bank tcf_warp tcf_top"

handoff-metal-bad:
	rm -rf $(HANDOFF_METAL_BAD)
	mkdir -p $(HANDOFF_METAL_BAD)
	$(MAKE) --no-print-directory -C $(HANDOFF_ROOT) -f scripts/handoff.mk handoff-eco-metal $(handoff_metal_bad_settings) \
	  > $(HANDOFF_METAL_BAD)/eco_metal.log 2>&1; test $$? -ne 0
	cat $(HANDOFF_METAL_BAD)/eco_metal.log
	grep -qx "handoff eco_metal: missing input $(HANDOFF_METAL_BAD)/out/metal/tcf_warp/tcf_warp.gds" \
	  $(HANDOFF_METAL_BAD)/eco_metal.log
	test ! -e $(HANDOFF_METAL_BAD)/out/eco_metal
	$(MAKE) --no-print-directory -C $(HANDOFF_ROOT) -f scripts/handoff.mk handoff-metal $(handoff_metal_bad_settings) \
	  METAL_TOP_RESULTS=$(ECO_METAL_TOP_RESULTS) > $(HANDOFF_METAL_BAD)/metal.log 2>&1; test $$? -ne 0
	cat $(HANDOFF_METAL_BAD)/metal.log
	grep -qx "handoff metal: $(HANDOFF_METAL_BAD)/out/.metal.partial/tcf_top/tcf_top.gds: tcf_bank is not the layout in $(HANDOFF_METAL_BAD)/out/.metal.partial/tcf_bank/tcf_bank.gds" \
	  $(HANDOFF_METAL_BAD)/metal.log
	test ! -e $(HANDOFF_METAL_BAD)/out/metal
	test ! -e $(HANDOFF_METAL_BAD)/out/.metal.partial
	@echo "handoff-metal-bad: the missing metal set and the top with another bank were caught"

# Leave the including makefile's default goal alone
.DEFAULT_GOAL := $(HANDOFF_SAVED_GOAL)
