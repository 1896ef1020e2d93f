# ============================================================================
# eco.mk : ECO revision of the bank, RTL copy and layout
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

.PHONY: eco-rtl eco-synth bank-eco eco-signoff-files eco-checks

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

# The base database and its constraints are copied to fixed paths first:
# start.odb is the frozen reference of sign-off, and 6_1_fill.sdc is the
# constraint file that the flow's report step reads in the variant.
bank-eco: eco-synth
	test -f $(ECO_BASE)/6_final.odb || { echo "bank-eco: no routed base bank in $(ECO_BASE)"; exit 1; }
	rm -f $(ECO_RESULTS)/6_*
	mkdir -p $(ECO_SIGNOFF) $(ECO_RESULTS)
	cp $(ECO_BASE)/6_final.odb $(ECO_SIGNOFF)/start.odb
	cp $(ECO_BASE)/6_final.sdc $(ECO_RESULTS)/6_1_fill.sdc
	$(eco_orfs) run RUN_SCRIPT=$(ECO_ROOT)/flow/scripts/eco_bank.tcl RUN_LOG_NAME_STEM=6_0_eco \
	  TCF_ECO_START=$(ECO_SIGNOFF)/start.odb \
	  TCF_ECO_SDC=$(ECO_RESULTS)/6_1_fill.sdc \
	  TCF_ECO_BASE_NETLIST=$(ECO_BASE)/1_2_yosys.v
	test -f $(ECO_RESULTS)/6_1_fill.odb
	$(eco_orfs) do-6_report do-gds
	$(MAKE) --no-print-directory -C $(ECO_ROOT) -f $(ECO_ROOT)/Makefile eco-signoff-files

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

# Leave the including makefile's default goal alone
.DEFAULT_GOAL := $(ECO_SAVED_GOAL)
