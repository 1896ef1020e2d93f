# ============================================================================
# warp_route.mk : metal-only repair of the routed warp's one routing marker
# ============================================================================

WARP_ROUTE_SAVED_GOAL := $(.DEFAULT_GOAL)

WARP_ROUTE_ROOT  := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
FLOW_HOME        ?= /opt/orfs/flow
WARP_ROUTE_CORES ?= 8

# The warp built under this key has one M3 corner-spacing marker at sign-off
# between net5171 and net9993 at (68.355, 36.855) um, which the router's own
# last pass did not report. net5171 steps east from x = 68.121 um over M4 to
# a short M3 jog at x = 68.373 um and back, and that jog's lower corner
# stands 18 nm across and 21 nm above net9993's M3 end on the next track.
# The jog moves one track further east, to x = 68.409 um, where the M3 track
# is free from 36.653 to beyond 37.2 um: the six points of net5171 at
# x = 68.373 um move, and the two M4 stubs to them grow by 36 nm. Rerouting
# the nets with the router instead met DRT-1231 or left a new marker (run
# r27 record). Net names and coordinates hold for this build alone, so
# another key stops the stage until the new build's markers have been read.
WARP_ROUTE_FOR_KEY := 940b786c94319d4db34f69563990fcbeab92d9f246c34e8771ce48049847c996
WARP_ROUTE_MOVES   := net5171 x 68373 68409 6

WARP_ROUTE_BASE    := $(WARP_ROUTE_ROOT)/build/flow/tcf_warp/results/asap7/tcf_warp/base
WARP_ROUTE_RESULTS := $(WARP_ROUTE_ROOT)/build/flow/tcf_warp/results/asap7/tcf_warp/route
WARP_ROUTE_SIGNOFF := $(WARP_ROUTE_ROOT)/build/tcf_warp

warp_route_orfs = $(MAKE) --no-print-directory -C $(WARP_ROUTE_ROOT) -f $(FLOW_HOME)/Makefile \
                    DESIGN_CONFIG=$(WARP_ROUTE_ROOT)/flow/tcf_warp/config.mk \
                    WORK_HOME=$(WARP_ROUTE_ROOT)/build/flow/tcf_warp \
                    FLOW_HOME=$(FLOW_HOME) FLOW_VARIANT=route NUM_CORES=$(WARP_ROUTE_CORES) \
                    DONT_USE_CELLS='$(FLOW_DONT_USE)'

.PHONY: warp-route-eco warp-route-built warp-route-bad

# ============================================================================
# Repair, report, GDS and views
# ============================================================================

# The views are written again from the repaired database, one corner a
# session, as flow.mk writes the base warp's.
warp-route-eco:
	for kind in odb sdc; do \
	  test -f $(WARP_ROUTE_BASE)/6_final.$$kind || { echo "warp-route-eco: no 6_final.$$kind of the routed warp in $(WARP_ROUTE_BASE)"; exit 1; }; \
	done
	rm -rf $(WARP_ROUTE_RESULTS)
	mkdir -p $(WARP_ROUTE_RESULTS)
	cp $(WARP_ROUTE_BASE)/6_final.sdc $(WARP_ROUTE_RESULTS)/6_1_fill.sdc
	$(warp_route_orfs) run RUN_SCRIPT=$(WARP_ROUTE_ROOT)/flow/scripts/eco_wire_move.py \
	  RUN_LOG_NAME_STEM=6_0_eco_wire TCF_ECO_START=$(WARP_ROUTE_BASE)/6_final.odb \
	  TCF_ECO_MOVES='$(WARP_ROUTE_MOVES)'
	test -f $(WARP_ROUTE_RESULTS)/6_1_fill.odb || { echo "warp-route-eco: the wire move wrote no database"; exit 1; }
	$(warp_route_orfs) do-6_report do-gds
	cp $(WARP_ROUTE_BASE)/6_final.sdc $(WARP_ROUTE_RESULTS)/6_final.sdc
	mkdir -p $(WARP_ROUTE_SIGNOFF)/views
	for corner in $(VIEW_CORNERS); do \
	  $(warp_route_orfs) run RUN_SCRIPT=$(WARP_ROUTE_ROOT)/flow/scripts/write_views.tcl RUN_LOG_NAME_STEM=views_$$corner \
	    TCF_VIEW_CORNER=$$corner TCF_VIEW_SOURCE=6_final.odb TCF_VIEW_SDC=constraints/tcf_warp.func.sdc \
	    TCF_VIEW_DIR=$(WARP_ROUTE_SIGNOFF)/views || exit 1; \
	done

# ============================================================================
# Stage of make signoff
# ============================================================================

# Run on the built warp and kept while its key and the stage's own files are
# unchanged. Its layout and views then replace the base warp's among the
# files that sign-off and the top read, so the top is keyed on them.
WARP_ROUTE_KEY_FILES := flow/scripts/eco_wire_move.py flow/scripts/write_views.tcl scripts/warp_route.mk

warp-route-built:
	test -f $(WARP_ROUTE_SIGNOFF)/built.key || { echo "warp-route-built: the warp is not built"; exit 1; }
	test "$$(cat $(WARP_ROUTE_SIGNOFF)/built.key)" = $(WARP_ROUTE_FOR_KEY) || \
	  { echo "warp-route-built: the warp's key is not $(WARP_ROUTE_FOR_KEY), so the move '$(WARP_ROUTE_MOVES)' names no known wire: read the new build's routing markers and write its repair"; exit 1; }
	key=$$( { cat $(WARP_ROUTE_SIGNOFF)/built.key; cd $(WARP_ROUTE_ROOT) && sha256sum $(WARP_ROUTE_KEY_FILES); \
	          echo "cores $(WARP_ROUTE_CORES)"; } | sha256sum | cut -d' ' -f1 ); \
	if [ "$$(cat $(WARP_ROUTE_SIGNOFF)/route.key 2>/dev/null)" = "$$key" ]; then \
	  echo "tcf_warp wire repair: kept, inputs unchanged ($$key)"; exit 0; \
	fi; \
	rm -f $(WARP_ROUTE_SIGNOFF)/route.key; \
	$(MAKE) --no-print-directory -C $(WARP_ROUTE_ROOT) warp-route-eco && \
	cp $(WARP_ROUTE_RESULTS)/6_final.odb $(WARP_ROUTE_SIGNOFF)/final.odb && \
	cp $(WARP_ROUTE_RESULTS)/6_final.gds $(WARP_ROUTE_SIGNOFF)/final.gds && \
	echo $$key > $(WARP_ROUTE_SIGNOFF)/route.key

# ============================================================================
# Planted fault
# ============================================================================

# A move whose point count does not match the database must stop the script
# before it writes anything.
WARP_ROUTE_BAD := $(WARP_ROUTE_ROOT)/build/warp_route_bad

warp-route-bad:
	rm -rf $(WARP_ROUTE_BAD)
	mkdir -p $(WARP_ROUTE_BAD)
	test -f $(WARP_ROUTE_BASE)/6_final.odb || { echo "warp-route-bad: no routed warp in $(WARP_ROUTE_BASE)"; exit 1; }
	cd $(WARP_ROUTE_BAD) && TCF_ECO_START=$(WARP_ROUTE_BASE)/6_final.odb TCF_ECO_MOVES='net5171 x 68373 68409 5' \
	  RESULTS_DIR=$(WARP_ROUTE_BAD) openroad -exit -no_splash -no_init -python $(WARP_ROUTE_ROOT)/flow/scripts/eco_wire_move.py \
	  > $(WARP_ROUTE_BAD)/move.log 2>&1; test $$? -ne 0
	cat $(WARP_ROUTE_BAD)/move.log
	grep -q "FLW-0960.*net5171 has 6 points at x = 68373, not 5" $(WARP_ROUTE_BAD)/move.log
	test ! -e $(WARP_ROUTE_BAD)/6_1_fill.odb
	@echo "warp-route-bad: the move with a wrong point count was refused"

# Leave the including makefile's default goal alone
.DEFAULT_GOAL := $(WARP_ROUTE_SAVED_GOAL)
