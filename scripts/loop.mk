# ============================================================================
# loop.mk : setup slack of the bank's read-modify-write loop, for the ECO
# ============================================================================

LOOP_SAVED_GOAL := $(.DEFAULT_GOAL)

LOOP_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
FLOW_HOME ?= /opt/orfs/flow
PYTHON    ?= python3

# The routed bank and its sign-off extraction at SS. A netlist (.v) given as
# LOOP_SLACK_ODB is timed in sta, a database in openroad.
LOOP_SLACK_ODB       ?= $(LOOP_ROOT)/build/flow/tcf_bank/results/asap7/tcf_bank/$(call final_variant,bank)/6_final.odb
LOOP_SLACK_SPEF      ?= $(LOOP_ROOT)/build/signoff/tcf_bank/parasitics/SS.spef
LOOP_SLACK_SDC       ?= $(LOOP_ROOT)/constraints/tcf_bank.func.sdc
LOOP_SLACK_THRESHOLD ?= 0
LOOP_SLACK_MARGIN    ?= 60
LOOP_SLACK_DIR       ?= $(LOOP_ROOT)/build/loop_slack
LOOP_SLACK_THREADS   ?= 4

# The slow corner's libraries as the flow reads them: the platform's WC files
# and the register file's view (flow/common.mk, SLOW_LIB_FILES)
LOOP_SLACK_LIBERTY ?= $(shell MAKEFLAGS= $(MAKE) --no-print-directory -s -C $(LOOP_ROOT) -f $(FLOW_HOME)/Makefile \
                        DESIGN_CONFIG=$(LOOP_ROOT)/flow/tcf_bank/config.mk FLOW_HOME=$(FLOW_HOME) \
                        print-SLOW_LIB_FILES | sed 's/^[A-Z_]*: *//')

loop_dir  = $(abspath $(LOOP_SLACK_DIR))
loop_tool = $(if $(filter %.odb,$(LOOP_SLACK_ODB)),openroad,sta)

# One run: output folder, then any settings that differ. Its log ends with
# the LOOP SLACK line, and the run's status is the script's.
loop_slack_run = cd $(LOOP_ROOT) && mkdir -p $(1) && \
                 env LOOP_SLACK_DESIGN=$(abspath $(LOOP_SLACK_ODB)) \
                     LOOP_SLACK_SPEF=$(abspath $(LOOP_SLACK_SPEF)) \
                     LOOP_SLACK_SDC=$(abspath $(LOOP_SLACK_SDC)) \
                     LOOP_SLACK_LIBERTY="$(LOOP_SLACK_LIBERTY)" \
                     LOOP_SLACK_THRESHOLD=$(LOOP_SLACK_THRESHOLD) \
                     LOOP_SLACK_MARGIN=$(LOOP_SLACK_MARGIN) \
                     LOOP_SLACK_OUT=$(1) $(2) \
                 $(loop_tool) -no_init -no_splash -threads $(LOOP_SLACK_THREADS) -exit scripts/loop_slack.tcl \
                   > $(1)/loop_slack.log 2>&1

.PHONY: loop-slack loop-slack-bad

# ============================================================================
# Loop slack at SS in function mode
# ============================================================================

loop-slack:
	( $(call loop_slack_run,$(loop_dir)) ); status=$$?; \
	  cat $(loop_dir)/loop_slack.log; exit $$status

# ============================================================================
# Planted faults
# ============================================================================

# The write data nets of the loop at a thousand times their capacitance must
# fail on the slack itself, and an absent SPEF on the missing file. The
# script names that file with links resolved, since build/ may be a link.
loop-slack-bad:
	rm -rf $(loop_dir)/bad
	mkdir -p $(loop_dir)/bad
	$(PYTHON) $(LOOP_ROOT)/tests/cases/loop_slack_bad.py $(abspath $(LOOP_SLACK_SPEF)) $(loop_dir)/bad/heavy.spef
	( $(call loop_slack_run,$(loop_dir)/bad/heavy,LOOP_SLACK_SPEF=$(loop_dir)/bad/heavy.spef) ); \
	  status=$$?; tail -n 12 $(loop_dir)/bad/heavy/loop_slack.log; test $$status -ne 0
	tail -n 1 $(loop_dir)/bad/heavy/loop_slack.log | \
	  grep -Eq '^LOOP SLACK FAIL slack -[0-9.]+ ps at SS func is below the threshold'
	( $(call loop_slack_run,$(loop_dir)/bad/absent,LOOP_SLACK_SPEF=$(loop_dir)/bad/absent.spef) ); \
	  status=$$?; tail -n 1 $(loop_dir)/bad/absent/loop_slack.log; test $$status -ne 0
	tail -n 1 $(loop_dir)/bad/absent/loop_slack.log | \
	  grep -qxF "LOOP SLACK FAIL missing input: $$(cd $(loop_dir)/bad && pwd -P)/absent.spef"
	@echo "loop-slack-bad: both planted faults were caught"

# Leave the including makefile's default goal alone
.DEFAULT_GOAL := $(LOOP_SAVED_GOAL)
