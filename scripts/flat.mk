# ============================================================================
# flat.mk : flat timing of the whole chip in OpenSTA
# ============================================================================

FLAT_SAVED_GOAL := $(.DEFAULT_GOAL)

FLAT_ROOT    := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
FLOW_HOME    ?= /opt/orfs/flow
FLAT_DIR     ?= build/flat
FLAT_THREADS ?= 4

flat_output = $(abspath $(FLAT_DIR))

# Flow variant of each level in the revision timed. The ECO revision has a
# bank and a top of its own and keeps the base warp.
FLAT_REVISION ?= base

FLAT_ECO_VARIANT_bank = eco
FLAT_ECO_VARIANT_warp = $(call final_variant,warp)
FLAT_ECO_VARIANT_top  = $(TOP_ECO_VARIANT)

# Release 1.2 changes the top in metal alone, so each metal revision keeps
# the partitions of its release 1.1 revision.
FLAT_METAL_VARIANT_bank     = $(call final_variant,bank)
FLAT_METAL_VARIANT_warp     = $(call final_variant,warp)
FLAT_METAL_VARIANT_top      = metal
FLAT_ECO_METAL_VARIANT_bank = eco
FLAT_ECO_METAL_VARIANT_warp = $(call final_variant,warp)
FLAT_ECO_METAL_VARIANT_top  = eco_metal

flat_variant_base      = $(call final_variant,$(1))
flat_variant_eco       = $(FLAT_ECO_VARIANT_$(1))
flat_variant_metal     = $(FLAT_METAL_VARIANT_$(1))
flat_variant_eco_metal = $(FLAT_ECO_METAL_VARIANT_$(1))

# The metal tops add the ring reset crossing to the top's constraints
FLAT_TOP_SDC = $(if $(filter metal eco_metal,$(FLAT_REVISION)),tcf_top_metal,tcf_top)

flat_results = $(FLAT_ROOT)/build/flow/tcf_$(1)/results/asap7/tcf_$(1)/$(call flat_variant_$(FLAT_REVISION),$(1))

# ============================================================================
# Inputs
# ============================================================================

# FLAT_INPUT=placed times the netlists that flat-placed-netlists writes from
# the placed databases, with ideal clocks. Without wires those runs need
# FLAT_PARASITICS=none, which their summaries print as "no parasitics".
FLAT_INPUT      ?= final
FLAT_PARASITICS ?= spef

ifeq ($(FLAT_INPUT),placed)
FLAT_TOP_NETLIST  ?= $(FLAT_DIR)/placed/tcf_top.v
FLAT_WARP_NETLIST ?= $(FLAT_DIR)/placed/tcf_warp.v
FLAT_BANK_NETLIST ?= $(FLAT_DIR)/placed/tcf_bank.v
FLAT_CLOCKS       ?= ideal
else
FLAT_TOP_NETLIST  ?= $(call flat_results,top)/6_final.v
FLAT_WARP_NETLIST ?= $(call flat_results,warp)/6_final.v
FLAT_BANK_NETLIST ?= $(call flat_results,bank)/6_final.v
FLAT_CLOCKS       ?= propagated
endif

FLAT_TOP_SPEF  ?= $(call flat_results,top)/6_final.spef
FLAT_WARP_SPEF ?= $(call flat_results,warp)/6_final.spef
FLAT_BANK_SPEF ?= $(call flat_results,bank)/6_final.spef

# Cell libraries as the platform lists them for the top's settings
flat_platform_list = $(shell $(MAKE) --no-print-directory -s -C $(FLAT_ROOT) -f $(FLOW_HOME)/Makefile \
                       DESIGN_CONFIG=$(FLAT_ROOT)/flow/tcf_top/config.mk FLOW_HOME=$(FLOW_HOME) \
                       print-$(1) | sed 's/^[A-Z_]*: *//')

FLAT_MEMORY_LIBERTY = $(foreach memory,fakeregfile_128x64 fakeram_256x64 fakeram7_128x64, \
                        $(FLOW_HOME)/platforms/asap7/lib/NLDM/$(memory).lib)
FLAT_SS_LIBERTY     = $(call flat_platform_list,WC_NLDM_LIB_FILES) $(FLAT_MEMORY_LIBERTY)
FLAT_FF_LIBERTY     = $(call flat_platform_list,BC_NLDM_LIB_FILES) $(FLAT_MEMORY_LIBERTY)

# One sta session: mode, corner (ss or ff), absolute run folder, then any
# settings that differ
flat_run = cd $(FLAT_ROOT) && rm -rf $(3) && mkdir -p $(3) && \
           env FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_OUT=$(3) \
             FLAT_LIBERTY="$(if $(filter ss,$(2)),$(FLAT_SS_LIBERTY),$(FLAT_FF_LIBERTY))" \
             FLAT_PARASITICS=$(FLAT_PARASITICS) FLAT_CLOCKS=$(FLAT_CLOCKS) FLAT_TOP_SDC=$(FLAT_TOP_SDC) \
             FLAT_TOP_NETLIST=$(abspath $(FLAT_TOP_NETLIST)) \
             FLAT_WARP_NETLIST=$(abspath $(FLAT_WARP_NETLIST)) \
             FLAT_BANK_NETLIST=$(abspath $(FLAT_BANK_NETLIST)) \
             FLAT_TOP_SPEF=$(abspath $(FLAT_TOP_SPEF)) \
             FLAT_WARP_SPEF=$(abspath $(FLAT_WARP_SPEF)) \
             FLAT_BANK_SPEF=$(abspath $(FLAT_BANK_SPEF)) $(4) \
           sta -no_init -no_splash -threads $(FLAT_THREADS) -exit scripts/flat_timing.tcl \
             > $(3)/sta.log 2>&1

.PHONY: flat-timing flat-timing-eco flat-timing-bad flat-placed-netlists \
        flat-timing-metal flat-timing-eco-metal flat-timing-metal-bad

# ============================================================================
# Whole chip, both modes at SS and FF
# ============================================================================

flat-timing-eco: override FLAT_REVISION = eco
flat-timing-eco: FLAT_DIR = build/flat_eco

flat-timing-metal: override FLAT_REVISION = metal
flat-timing-metal: FLAT_DIR = build/flat_metal

flat-timing-eco-metal: override FLAT_REVISION = eco_metal
flat-timing-eco-metal: FLAT_DIR = build/flat_eco_metal

# Every run is made, and the target fails afterwards if any of them failed.
# The placed netlists exist for the base revision alone.
flat-timing flat-timing-eco flat-timing-metal flat-timing-eco-metal:
	case "$(FLAT_REVISION):$(FLAT_INPUT)" in base:*|eco:final|metal:final|eco_metal:final) ;; \
	  *) echo "FLAT TIMING FAIL: revision $(FLAT_REVISION) with FLAT_INPUT=$(FLAT_INPUT)"; exit 1 ;; esac
	mkdir -p $(FLAT_DIR)
	rm -f $(FLAT_DIR)/summary.txt
	status=0; \
	for mode in func shift; do for corner in ss ff; do \
	  run=$(flat_output)/$${mode}_$${corner}; \
	  if [ $$corner = ss ]; then \
	    ( $(call flat_run,$$mode,ss,$$run) ) || status=1; \
	  else \
	    ( $(call flat_run,$$mode,ff,$$run) ) || status=1; \
	  fi; \
	  if [ -f $$run/summary.txt ]; then \
	    cat $$run/summary.txt >> $(FLAT_DIR)/summary.txt; \
	  else \
	    echo "$$mode $$corner: no summary, see $$run/sta.log" >> $(FLAT_DIR)/summary.txt; status=1; \
	  fi; \
	  echo >> $(FLAT_DIR)/summary.txt; \
	done; done; \
	cat $(FLAT_DIR)/summary.txt; \
	if [ $$status -ne 0 ]; then echo "FLAT TIMING FAIL: see $(FLAT_DIR)/*/sta.log"; exit 1; fi; \
	if grep -q "^Result .*violated" $(FLAT_DIR)/summary.txt; then \
	  echo "FLAT TIMING FAIL: negative slack, see $(FLAT_DIR)/summary.txt"; exit 1; \
	fi
	@echo "$@: four runs complete and met, summary in $(FLAT_DIR)/summary.txt"

# ============================================================================
# Planted faults
# ============================================================================

# A bank netlist without its first scan flop, and a bank SPEF that is not
# there. Each run must stop with its own message, or this target fails. The
# second run gets empty stand-ins for the other two SPEF files, so that the
# absent one is the only missing input whatever the flow has written.
flat-timing-bad:
	rm -rf $(FLAT_DIR)/bad
	mkdir -p $(FLAT_DIR)/bad
	awk '!done && /^ *SDFH[a-z0-9]*_ASAP7_75t_[A-Z]+ / { skip = 1 } \
	     skip { if (/\);/) { skip = 0; done = 1 }; next } { print }' \
	  $(FLAT_BANK_NETLIST) > $(FLAT_DIR)/bad/tcf_bank.v
	test $$(grep -c '^ *SDFH' $(FLAT_BANK_NETLIST)) -eq $$(( $$(grep -c '^ *SDFH' $(FLAT_DIR)/bad/tcf_bank.v) + 1 ))
	( $(call flat_run,func,ss,$(flat_output)/bad/cell,FLAT_BANK_NETLIST=$(flat_output)/bad/tcf_bank.v) ); \
	  test $$? -ne 0
	tail -3 $(FLAT_DIR)/bad/cell/summary.txt
	grep -Eq "^FAIL: (SPEF of u_bank0: .* not found|.* unconstrained endpoints)" $(FLAT_DIR)/bad/cell/summary.txt
	touch $(FLAT_DIR)/bad/top.spef $(FLAT_DIR)/bad/warp.spef
	( $(call flat_run,func,ss,$(flat_output)/bad/spef,FLAT_PARASITICS=spef FLAT_TOP_SPEF=$(flat_output)/bad/top.spef \
	    FLAT_WARP_SPEF=$(flat_output)/bad/warp.spef FLAT_BANK_SPEF=$(flat_output)/bad/absent.spef) ); \
	  test $$? -ne 0
	tail -1 $(FLAT_DIR)/bad/spef/summary.txt
	grep -qx "FAIL: missing input: $(flat_output)/bad/absent.spef" $(FLAT_DIR)/bad/spef/summary.txt
	@echo "flat-timing-bad: both planted faults were caught"

# The metal top with its flag clocked by the island's tie-low net, as an
# unused spare flop is. The flag must not pass as a spare. The run has no
# parasitics, because the top's SPEF has no pin of the moved clock.
FLAT_METAL_BAD = $(FLAT_DIR)/bad

flat-timing-metal-bad: override FLAT_REVISION = metal
flat-timing-metal-bad: FLAT_DIR = build/flat_metal

flat-timing-metal-bad:
	rm -rf $(FLAT_METAL_BAD)
	mkdir -p $(FLAT_METAL_BAD)
	python3 -c 'import re, sys; text = open(sys.argv[1]).read(); \
	  moved, count = re.subn(r"^(\s*SDFH\w* spare_(\d+)_\d+ \(\.CLK\()(?!spare_\d+_tie)[^)]+\)", \
	                         lambda m: m.group(1) + "spare_" + m.group(2) + "_tie0)", text, flags=re.M); \
	  sys.exit(f"{count} spare flops on a clock, one expected") if count != 1 else open(sys.argv[2], "w").write(moved)' \
	  $(FLAT_TOP_NETLIST) $(FLAT_METAL_BAD)/tcf_top.v
	( $(call flat_run,func,ss,$(abspath $(FLAT_METAL_BAD))/tied,FLAT_PARASITICS=none \
	    FLAT_TOP_NETLIST=$(abspath $(FLAT_METAL_BAD))/tcf_top.v) ); \
	  test $$? -ne 0
	tail -4 $(FLAT_METAL_BAD)/tied/summary.txt
	grep -Eq "^  spare_[0-9]+_[0-9]+/D$$" $(FLAT_METAL_BAD)/tied/summary.txt
	grep -Eq "^FAIL: [0-9]+ unconstrained endpoints, unclocked registers or loops that the constraints do not explain$$" \
	  $(FLAT_METAL_BAD)/tied/summary.txt
	@echo "flat-timing-metal-bad: the flag on a tied clock was caught"

# ============================================================================
# Netlists of the placed levels
# ============================================================================

# The databases are copied first, because the flow may rewrite them while
# they are read. Placement lies in the base flow variant of every level. Taps are left out, as the final netlists leave them out.
flat-placed-netlists:
	mkdir -p $(FLAT_DIR)/placed
	for level in bank warp top; do \
	  cp $(FLAT_ROOT)/build/flow/tcf_$$level/results/asap7/tcf_$$level/base/3_3_place_gp.odb $(FLAT_DIR)/placed/tcf_$$level.odb || exit 1; \
	  rm -f $(FLAT_DIR)/placed/tcf_$$level.v; \
	  printf 'read_db %s\nwrite_verilog -remove_cells {TAPCELL_ASAP7_75t_L} %s\n' \
	    $(FLAT_DIR)/placed/tcf_$$level.odb $(FLAT_DIR)/placed/tcf_$$level.v \
	    | openroad -no_init -no_splash -threads 1 -exit > $(FLAT_DIR)/placed/tcf_$$level.log 2>&1; \
	  test -s $(FLAT_DIR)/placed/tcf_$$level.v || { cat $(FLAT_DIR)/placed/tcf_$$level.log; exit 1; }; \
	done

# Leave the including makefile's default goal alone
.DEFAULT_GOAL := $(FLAT_SAVED_GOAL)
