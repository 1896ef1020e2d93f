# ============================================================================
# top_timing.mk : threshold-voltage swaps on the routed top
# ============================================================================

TOP_TIMING_SAVED_GOAL := $(.DEFAULT_GOAL)

TOP_TIMING_ROOT  := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
FLOW_HOME        ?= /opt/orfs/flow
TOP_TIMING_CORES ?= 8

# Drivers of pins over the slew limit of the block's requirements take a
# faster flavour, and cells on paths short of the setup or hold margin take
# a faster or slower one, for a few rounds. The stage stops if more cells
# change than the block's ECO budget.
TOP_TIMING_SETUP_MARGIN ?= 5
TOP_TIMING_HOLD_MARGIN  ?= 5
TOP_TIMING_ROUNDS       ?= 4
TOP_TIMING_CLOCK_SINKS  ?= 200
TOP_TIMING_MAX_CELLS    ?= 300

TOP_TIMING_BASE    := $(TOP_TIMING_ROOT)/build/flow/tcf_top/results/asap7/tcf_top/base
TOP_TIMING_RESULTS := $(TOP_TIMING_ROOT)/build/flow/tcf_top/results/asap7/tcf_top/timing
TOP_TIMING_SIGNOFF := $(TOP_TIMING_ROOT)/build/tcf_top

top_timing_orfs = $(MAKE) --no-print-directory -C $(TOP_TIMING_ROOT) -f $(FLOW_HOME)/Makefile \
                    DESIGN_CONFIG=$(TOP_TIMING_ROOT)/flow/tcf_top/config.mk \
                    WORK_HOME=$(TOP_TIMING_ROOT)/build/flow/tcf_top \
                    FLOW_HOME=$(FLOW_HOME) FLOW_VARIANT=timing NUM_CORES=$(TOP_TIMING_CORES) \
                    DONT_USE_CELLS='$(FLOW_DONT_USE)'

.PHONY: top-timing-eco top-timing-built

# ============================================================================
# Repair stage
# ============================================================================

top-timing-eco:
	for kind in odb spef sdc; do \
	  test -f $(TOP_TIMING_BASE)/6_final.$$kind || { echo "top-timing-eco: no 6_final.$$kind of the routed top in $(TOP_TIMING_BASE)"; exit 1; }; \
	done
	rm -rf $(TOP_TIMING_RESULTS)
	mkdir -p $(TOP_TIMING_RESULTS)
	cp $(TOP_TIMING_BASE)/6_final.sdc $(TOP_TIMING_RESULTS)/6_1_fill.sdc
	$(top_timing_orfs) run RUN_SCRIPT=$(TOP_TIMING_ROOT)/flow/scripts/eco_top_timing.tcl \
	  RUN_LOG_NAME_STEM=6_0_eco_timing \
	  TCF_ECO_START=$(TOP_TIMING_BASE)/6_final.odb TCF_ECO_SPEF=$(TOP_TIMING_BASE)/6_final.spef \
	  TCF_ECO_SETUP_MARGIN=$(TOP_TIMING_SETUP_MARGIN) TCF_ECO_HOLD_MARGIN=$(TOP_TIMING_HOLD_MARGIN) \
	  TCF_ECO_ROUNDS=$(TOP_TIMING_ROUNDS) TCF_ECO_MAX_CLOCK_SINKS=$(TOP_TIMING_CLOCK_SINKS) TCF_ECO_MAX_CELLS=$(TOP_TIMING_MAX_CELLS)
	$(top_timing_orfs) do-6_report do-gds
	cp $(TOP_TIMING_BASE)/6_final.sdc $(TOP_TIMING_RESULTS)/6_final.sdc

# ============================================================================
# Stage of make signoff
# ============================================================================

# Run on the built top and kept while the top's key and the stage's own
# files are unchanged. Its layout then replaces the base top's among the
# files that sign-off reads.
TOP_TIMING_KEY_FILES := flow/scripts/eco_top_timing.tcl scripts/top_timing.mk

top-timing-built:
	test -f $(TOP_TIMING_SIGNOFF)/built.key || { echo "top-timing-built: the top is not built"; exit 1; }
	key=$$( { cat $(TOP_TIMING_SIGNOFF)/built.key; cd $(TOP_TIMING_ROOT) && sha256sum $(TOP_TIMING_KEY_FILES); \
	          echo "cores $(TOP_TIMING_CORES)"; } | sha256sum | cut -d' ' -f1 ); \
	if [ "$$(cat $(TOP_TIMING_SIGNOFF)/timing.key 2>/dev/null)" = "$$key" ]; then \
	  echo "tcf_top timing repair: kept, inputs unchanged ($$key)"; exit 0; \
	fi; \
	rm -f $(TOP_TIMING_SIGNOFF)/timing.key; \
	$(MAKE) --no-print-directory -C $(TOP_TIMING_ROOT) top-timing-eco && \
	cp $(TOP_TIMING_RESULTS)/6_final.odb $(TOP_TIMING_SIGNOFF)/final.odb && \
	cp $(TOP_TIMING_RESULTS)/6_final.gds $(TOP_TIMING_SIGNOFF)/final.gds && \
	echo $$key > $(TOP_TIMING_SIGNOFF)/timing.key

# Leave the including makefile's default goal alone
.DEFAULT_GOAL := $(TOP_TIMING_SAVED_GOAL)
