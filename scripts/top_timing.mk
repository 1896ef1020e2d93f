# ============================================================================
# top_timing.mk : last timing and slew repair of the routed top (exploration)
# ============================================================================

# Not part of make signoff: the stage was tried on run r26's routed top
# (explorations e1 and e2, runs/r26_clean_run.rst). Rerouting the touched
# nets stopped on DRT-1231; rerouting every wire routed clean, passed hold,
# and left setup -6.8 ps and 35 slew pins on the new routes. Its result lies
# in the flow's variant "timing" beside the base top and is not read by any
# later step.

TOP_TIMING_SAVED_GOAL := $(.DEFAULT_GOAL)

TOP_TIMING_ROOT  := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
FLOW_HOME        ?= /opt/orfs/flow
TOP_TIMING_CORES ?= 8

# Drivers of pins over the slew limit of the block's requirements are sized
# up, setup and hold are repaired with small margins, and the stage stops if
# more cells change than the block's ECO budget. REROUTE is touched (the
# changed cells' nets) or all (every signal and clock wire).
TOP_TIMING_SLEW_LIMIT_PS ?= 320
TOP_TIMING_SETUP_MARGIN  ?= 5
TOP_TIMING_HOLD_MARGIN   ?= 10
TOP_TIMING_MAX_CELLS     ?= 300
TOP_TIMING_REROUTE       ?= all

TOP_TIMING_BASE    := $(TOP_TIMING_ROOT)/build/flow/tcf_top/results/asap7/tcf_top/base
TOP_TIMING_RESULTS := $(TOP_TIMING_ROOT)/build/flow/tcf_top/results/asap7/tcf_top/timing

top_timing_orfs = $(MAKE) --no-print-directory -C $(TOP_TIMING_ROOT) -f $(FLOW_HOME)/Makefile \
                    DESIGN_CONFIG=$(TOP_TIMING_ROOT)/flow/tcf_top/config.mk \
                    WORK_HOME=$(TOP_TIMING_ROOT)/build/flow/tcf_top \
                    FLOW_HOME=$(FLOW_HOME) FLOW_VARIANT=timing NUM_CORES=$(TOP_TIMING_CORES) \
                    DONT_USE_CELLS='$(FLOW_DONT_USE)'

.PHONY: top-timing-eco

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
	  TCF_ECO_SLEW_LIMIT_PS=$(TOP_TIMING_SLEW_LIMIT_PS) TCF_ECO_SETUP_MARGIN=$(TOP_TIMING_SETUP_MARGIN) \
	  TCF_ECO_HOLD_MARGIN=$(TOP_TIMING_HOLD_MARGIN) TCF_ECO_MAX_CELLS=$(TOP_TIMING_MAX_CELLS) \
	  TCF_ECO_REROUTE=$(TOP_TIMING_REROUTE)
	$(top_timing_orfs) do-6_report do-gds

# Leave the including makefile's default goal alone
.DEFAULT_GOAL := $(TOP_TIMING_SAVED_GOAL)
