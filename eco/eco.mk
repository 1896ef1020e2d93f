# ============================================================================
# eco.mk : ECO revision, RTL copy, bank layout, views and top GDS
# ============================================================================

ECO_SAVED_GOAL := $(.DEFAULT_GOAL)

ECO_ROOT    := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
ECO_BUILD   := $(ECO_ROOT)/build/eco
ECO_RTL_DIR := $(ECO_BUILD)/src/rtl
ECO_SIGNOFF := $(ECO_ROOT)/build/tcf_bank_eco
ECO_CORES   ?= 3
ECO_PATCH   ?= $(ECO_ROOT)/eco/rtl.patch
FLOW_HOME   ?= /opt/orfs/flow

# The patch adds no file, so the bank's sources keep their names in the copy
ECO_BANK_RTL := $(patsubst $(ECO_ROOT)/rtl/%,$(ECO_RTL_DIR)/%,$(sort $(wildcard $(ECO_ROOT)/rtl/tcf_bank*.sv)))

ECO_WORK    := $(ECO_ROOT)/build/flow/tcf_bank
ECO_BASE    := $(ECO_WORK)/results/asap7/tcf_bank/base
ECO_START   := $(ECO_WORK)/results/asap7/tcf_bank/$(call final_variant,bank)
ECO_RESULTS := $(ECO_WORK)/results/asap7/tcf_bank/eco

# The bank's own ORFS settings in the variant eco, on the patched sources
eco_orfs = $(MAKE) --no-print-directory -C $(ECO_ROOT) -f $(FLOW_HOME)/Makefile \
             DESIGN_CONFIG=$(ECO_ROOT)/flow/tcf_bank/config.mk \
             WORK_HOME=$(ECO_WORK) \
             FLOW_HOME=$(FLOW_HOME) \
             FLOW_VARIANT=eco \
             NUM_CORES=$(ECO_CORES) \
             DONT_USE_CELLS='$(FLOW_DONT_USE)' \
             TCF_BANK_RTL='$(ECO_BANK_RTL)'

.PHONY: eco-rtl eco-synth bank-eco eco-signoff-files eco-checks eco-views eco-lef-check eco-lef-check-bad \
        top-eco eco-top-gds-bad

# ============================================================================
# Patched RTL
# ============================================================================

eco-rtl:
	rm -rf $(ECO_BUILD)/src
	mkdir -p $(ECO_BUILD)/src
	cp -r $(ECO_ROOT)/rtl $(ECO_RTL_DIR)
	patch --batch --forward --fuzz=0 --no-backup-if-mismatch -p1 -d $(ECO_BUILD)/src < $(ECO_PATCH)
	cd $(ECO_ROOT) && verilator --lint-only -Wall $(ECO_RTL_DIR)/*.sv tb/models/*.sv --top-module tcf_top

# ============================================================================
# Synthesis
# ============================================================================

# The base's own yosys step and settings, on the patched sources. Its
# netlist is the one that equiv compares the ECO layout with.
eco-synth: eco-rtl
	$(eco_orfs) $(ECO_RESULTS)/1_2_yosys.v $(ECO_RESULTS)/1_2_yosys.sdc
	python3 $(ECO_ROOT)/flow/scripts/strip_parameters.py $(ECO_RESULTS)/1_2_yosys.v
	mkdir -p $(ECO_SIGNOFF)
	cp $(ECO_RESULTS)/1_2_yosys.v $(ECO_SIGNOFF)/synth.v

# ============================================================================
# Layout on the routed base
# ============================================================================

# The base bank with its spares and its constraints are copied to fixed
# paths first: start.odb is the frozen reference of sign-off, and
# 6_1_fill.sdc is the constraint file that the flow's report step reads in
# the variant. The base netlist is the synthesis of the base RTL.
bank-eco: eco-synth
	test -f $(ECO_START)/6_final.odb || { echo "bank-eco: no routed base bank in $(ECO_START)"; exit 1; }
	rm -f $(ECO_RESULTS)/6_*
	mkdir -p $(ECO_SIGNOFF) $(ECO_RESULTS)
	cp $(ECO_START)/6_final.odb $(ECO_SIGNOFF)/start.odb
	cp $(ECO_START)/6_final.sdc $(ECO_RESULTS)/6_1_fill.sdc
	$(eco_orfs) run RUN_SCRIPT=$(ECO_ROOT)/flow/scripts/eco_bank.tcl RUN_LOG_NAME_STEM=6_0_eco \
	  TCF_ECO_START=$(ECO_SIGNOFF)/start.odb \
	  TCF_ECO_SDC=$(ECO_RESULTS)/6_1_fill.sdc \
	  TCF_ECO_BASE_NETLIST=$(ECO_BASE)/1_2_yosys.v
	test -f $(ECO_RESULTS)/6_1_fill.odb
	$(eco_orfs) do-6_report do-gds
	$(MAKE) --no-print-directory -C $(ECO_ROOT) -f $(ECO_ROOT)/Makefile eco-signoff-files
	$(MAKE) --no-print-directory -C $(ECO_ROOT) -f $(ECO_ROOT)/Makefile eco-views

eco-signoff-files:
	mkdir -p $(ECO_SIGNOFF)
	cp $(ECO_RESULTS)/1_2_yosys.v $(ECO_SIGNOFF)/synth.v
	cp $(ECO_RESULTS)/6_final.odb $(ECO_SIGNOFF)/final.odb
	cp $(ECO_RESULTS)/6_final.gds $(ECO_SIGNOFF)/final.gds

# ============================================================================
# Own checks on the ECO database
# ============================================================================

# Loop slack reads the SS parasitics of the ECO's sign-off run, so that run
# comes first.
eco-checks:
	$(MAKE) --no-print-directory -C $(ECO_ROOT) -f $(ECO_ROOT)/Makefile loop-slack \
	  LOOP_SLACK_ODB=$(ECO_SIGNOFF)/final.odb \
	  LOOP_SLACK_SPEF=$(ECO_ROOT)/build/signoff/tcf_bank_eco/parasitics/SS.spef \
	  LOOP_SLACK_DIR=$(ECO_ROOT)/build/loop_slack/eco LOOP_SLACK_THREADS=$(ECO_CORES)
	$(MAKE) --no-print-directory -C $(ECO_ROOT) -f $(ECO_ROOT)/Makefile scan-shift LEVEL=bank \
	  ODB=$(ECO_SIGNOFF)/final.odb SCAN_DIR=$(ECO_BUILD)/scan
	$(MAKE) --no-print-directory -C $(ECO_ROOT) -f $(ECO_ROOT)/Makefile loop-density LOOP_ODB=$(ECO_SIGNOFF)/final.odb

# ============================================================================
# Views of the ECO bank
# ============================================================================

ECO_VIEWS    := $(ECO_SIGNOFF)/views
ECO_LEF_BASE ?= $(ECO_ROOT)/build/tcf_bank/views/tcf_bank.lef
ECO_LEF      ?= $(ECO_VIEWS)/tcf_bank.lef

# As the base views (flow.mk, %-views): one corner a session, on the routed
# database and its extracted parasitics
eco-views:
	test -f $(ECO_RESULTS)/6_final.odb || { echo "eco-views: no routed ECO bank in $(ECO_RESULTS)"; exit 1; }
	test -f $(ECO_RESULTS)/6_final.spef || { echo "eco-views: no parasitics in $(ECO_RESULTS)"; exit 1; }
	mkdir -p $(ECO_VIEWS)
	for corner in slow typical fast; do \
	  $(eco_orfs) run RUN_SCRIPT=$(ECO_ROOT)/flow/scripts/write_views.tcl RUN_LOG_NAME_STEM=views_$$corner \
	    TCF_VIEW_CORNER=$$corner TCF_VIEW_SOURCE=6_final.odb TCF_VIEW_SDC=constraints/tcf_bank.func.sdc \
	    TCF_VIEW_DIR=$(ECO_VIEWS) || exit 1; \
	done
	$(MAKE) --no-print-directory -C $(ECO_ROOT) -f $(ECO_ROOT)/Makefile eco-lef-check

# The top reads either revision through one abstract, so the pins must not move
eco-lef-check:
	test -s $(ECO_LEF_BASE) && test -s $(ECO_LEF)
	cmp $(ECO_LEF_BASE) $(ECO_LEF) || { echo "ECO LEF FAIL: $(ECO_LEF) differs from $(ECO_LEF_BASE)"; exit 1; }
	@echo "ECO LEF PASS: $(ECO_LEF) equals $(ECO_LEF_BASE)"

# A copy with one pin shape moved by one grid step must fail
eco-lef-check-bad:
	mkdir -p $(ECO_BUILD)/bad
	awk '!done && /^ *RECT/ { sub($$2, sprintf("%.3f", $$2 + 0.001)); done = 1 } { print }' $(ECO_LEF) \
	  > $(ECO_BUILD)/bad/tcf_bank.lef
	$(MAKE) --no-print-directory -C $(ECO_ROOT) -f $(ECO_ROOT)/Makefile eco-lef-check ECO_LEF=$(ECO_BUILD)/bad/tcf_bank.lef \
	  > $(ECO_BUILD)/bad/lef_check.log 2>&1; test $$? -ne 0
	grep "^ECO LEF FAIL" $(ECO_BUILD)/bad/lef_check.log

# ============================================================================
# Top on the ECO bank
# ============================================================================

ECO_TOP_WORK     ?= $(ECO_ROOT)/build/flow/tcf_top
TOP_ECO_BASE     ?= $(ECO_TOP_WORK)/results/asap7/tcf_top/$(call final_variant,top)
TOP_ECO_VARIANT  ?= eco
TOP_ECO_RESULTS   = $(ECO_TOP_WORK)/results/asap7/tcf_top/$(TOP_ECO_VARIANT)
TOP_ECO_BANK_GDS ?= $(ECO_SIGNOFF)/final.gds
TOP_ECO_DIR      ?= $(ECO_ROOT)/build/tcf_top_eco

# The top's own stream-out step, with the ECO bank's abstract and layout in
# place of the base bank's. The views go in through TCF_VIEWS and not as a
# new ADDITIONAL_LEFS, because the platform appends the R and SL cell LEFs
# to that list, and without them the DEF reader misplaces every flipped cell
# of those kinds.
top_eco_orfs = $(MAKE) --no-print-directory -C $(ECO_ROOT) -f $(FLOW_HOME)/Makefile \
                 DESIGN_CONFIG=$(ECO_ROOT)/flow/tcf_top/config.mk \
                 WORK_HOME=$(ECO_TOP_WORK) \
                 FLOW_HOME=$(FLOW_HOME) \
                 FLOW_VARIANT=$(TOP_ECO_VARIANT) \
                 NUM_CORES=$(ECO_CORES) \
                 TCF_VIEWS='$(ECO_VIEWS) $(ECO_ROOT)/build/tcf_warp/spare/views' \
                 ADDITIONAL_GDS='$(TOP_ECO_BANK_GDS) $(ECO_ROOT)/build/tcf_warp/spare/final.gds'

# The routed top is kept as it is, and only its GDS is merged again. The
# flow's merge step is rerun on the base top's DEF rather than swapping the
# bank cell in the base GDS with KLayout, because the merge adds each
# partition's copy of a library or via cell into the top's cell of that
# name, which a swap cannot take apart. The result is then what the top's
# own finish stage writes on the ECO bank, and eco_top_gds.py proves that
# it differs from the base GDS only under the bank cell.
top-eco:
	for kind in odb def spef sdc v gds; do \
	  test -f $(TOP_ECO_BASE)/6_final.$$kind || { echo "top-eco: no 6_final.$$kind of the routed base top in $(TOP_ECO_BASE)"; exit 1; }; \
	done
	test -f $(TOP_ECO_BANK_GDS) || { echo "top-eco: no ECO bank GDS $(TOP_ECO_BANK_GDS)"; exit 1; }
	test -f $(ECO_VIEWS)/tcf_bank.lef || { echo "top-eco: no ECO bank views in $(ECO_VIEWS)"; exit 1; }
	test "$(TOP_ECO_VARIANT)" != base
	rm -rf $(TOP_ECO_RESULTS)
	mkdir -p $(TOP_ECO_RESULTS) $(ECO_TOP_WORK)/logs/asap7/tcf_top/$(TOP_ECO_VARIANT) $(TOP_ECO_DIR)
	for kind in odb def spef sdc v; do cp $(TOP_ECO_BASE)/6_final.$$kind $(TOP_ECO_RESULTS)/; done
	$(top_eco_orfs) do-gds
	cp $(TOP_ECO_RESULTS)/6_final.odb $(TOP_ECO_DIR)/final.odb
	cp $(TOP_ECO_RESULTS)/6_final.gds $(TOP_ECO_DIR)/final.gds
	cd $(ECO_ROOT) && python3 scripts/eco_top_gds.py --gds $(TOP_ECO_DIR)/final.gds \
	  --base-gds $(TOP_ECO_BASE)/6_final.gds --bank-gds $(TOP_ECO_BANK_GDS)

# The base top's GDS in place of the ECO top's must fail
eco-top-gds-bad:
	mkdir -p $(ECO_BUILD)/bad
	cd $(ECO_ROOT) && python3 scripts/eco_top_gds.py --gds $(TOP_ECO_BASE)/6_final.gds \
	  --base-gds $(TOP_ECO_BASE)/6_final.gds --bank-gds $(TOP_ECO_BANK_GDS) \
	  > $(ECO_BUILD)/bad/top_gds.log 2>&1; test $$? -eq 1
	cat $(ECO_BUILD)/bad/top_gds.log
	grep "^ECO TOP GDS FAIL" $(ECO_BUILD)/bad/top_gds.log

# Leave the including makefile's default goal alone
.DEFAULT_GOAL := $(ECO_SAVED_GOAL)
