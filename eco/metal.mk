# ============================================================================
# metal.mk : release 1.2 late-drop flag, RTL copies and metal top
# ============================================================================

METAL_SAVED_GOAL := $(.DEFAULT_GOAL)

METAL_ROOT  := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
FLOW_HOME   ?= /opt/orfs/flow
METAL_PATCH ?= $(METAL_ROOT)/eco/late_drop.patch
RESET_PATCH ?= $(METAL_ROOT)/eco/ring_reset.patch

# Release 1.2 RTL: the base stepping with the flag alone, the ECO revision
# with the bank's replace rule as well
METAL_RTL_BASE := $(METAL_ROOT)/build/metal/src/rtl
METAL_RTL_ECO  := $(METAL_ROOT)/build/metal_eco/src/rtl

.PHONY: metal-rtl metal-synth metal-measure top-metal-eco top-metal-built top-eco-metal metal-table metal-table-bad \
        targets-metal

METAL_WORK    := $(METAL_ROOT)/build/flow/tcf_top
METAL_RESULTS := $(METAL_WORK)/results/asap7/tcf_top/metal
METAL_DIR     := $(METAL_ROOT)/build/tcf_top_metal
METAL_CORES   ?= 8

# The top's own settings in the variant metal, on the partitions with their
# spares, as the spare stage has them
metal_orfs = $(MAKE) --no-print-directory -C $(METAL_ROOT) -f $(FLOW_HOME)/Makefile \
               DESIGN_CONFIG=$(METAL_ROOT)/flow/tcf_top/config.mk \
               WORK_HOME=$(METAL_WORK) \
               FLOW_HOME=$(FLOW_HOME) \
               FLOW_VARIANT=$(or $(2),metal) \
               NUM_CORES=$(METAL_CORES) \
               DONT_USE_CELLS='$(FLOW_DONT_USE)' \
               TCF_VIEWS='$(SPARE_TOP_VIEWS)' ADDITIONAL_GDS='$(SPARE_TOP_GDS)' \
               $(1)

# ============================================================================
# Patched RTL
# ============================================================================

# rtl/ and the release 1.1 ECO copy are left as they are, so both releases
# are signed off from one checkout
metal-rtl:
	rm -rf $(dir $(METAL_RTL_BASE)) $(dir $(METAL_RTL_ECO))
	mkdir -p $(dir $(METAL_RTL_BASE)) $(dir $(METAL_RTL_ECO))
	cp -r $(METAL_ROOT)/rtl $(METAL_RTL_BASE)
	cp -r $(METAL_ROOT)/rtl $(METAL_RTL_ECO)
	patch --batch --forward --fuzz=0 --no-backup-if-mismatch -p1 -d $(dir $(METAL_RTL_BASE)) < $(METAL_PATCH)
	patch --batch --forward --fuzz=0 --no-backup-if-mismatch -p1 -d $(dir $(METAL_RTL_ECO)) < $(ECO_PATCH)
	patch --batch --forward --fuzz=0 --no-backup-if-mismatch -p1 -d $(dir $(METAL_RTL_ECO)) < $(METAL_PATCH)
	for copy in $(METAL_RTL_BASE) $(METAL_RTL_ECO); do \
	  patch --batch --forward --fuzz=0 --no-backup-if-mismatch -p1 -d $$(dirname $$copy) < $(RESET_PATCH) || exit 1; \
	done
	cd $(METAL_ROOT) && for copy in $(METAL_RTL_BASE) $(METAL_RTL_ECO); do \
	  verilator --lint-only -Wall $$copy/*.sv tb/models/*.sv --top-module tcf_top || exit 1; \
	done

# ============================================================================
# Synthesis
# ============================================================================

# The top's own yosys step and settings on the base stepping's copy. The
# ECO revision's top logic is the same, so both metal tops are compared
# with this netlist.
metal-synth: metal-rtl
	$(call metal_orfs,TCF_TOP_RTL='$(sort $(wildcard $(METAL_RTL_BASE)/tcf_*.sv))') \
	  $(METAL_RESULTS)/1_2_yosys.v $(METAL_RESULTS)/1_2_yosys.sdc
	python3 $(METAL_ROOT)/flow/scripts/strip_parameters.py $(METAL_RESULTS)/1_2_yosys.v
	mkdir -p $(METAL_DIR)
	cp $(METAL_RESULTS)/1_2_yosys.v $(METAL_DIR)/synth.v

# ============================================================================
# Metal stage on the top with spares
# ============================================================================

METAL_START   := $(call spare_results,top)
METAL_MEASURE := $(METAL_DIR)/measure
METAL_MODES   := func shift
METAL_CORNERS := slow fast

# Register timing of the database $(1) with parasitics $(2), into $(3), one
# corner a session
metal-measure:
	mkdir -p $(METAL_MEASURE)
	for mode in $(METAL_MODES); do \
	  for corner in $(METAL_CORNERS); do \
	    $(call metal_orfs,CORNERS=$$corner,measure) run RUN_SCRIPT=$(METAL_ROOT)/flow/scripts/eco_metal_measure.tcl \
	      RUN_LOG_NAME_STEM=measure_$(MEASURE_NAME)_$${corner}_$$mode \
	      TCF_MEASURE_ODB=$(MEASURE_ODB) TCF_MEASURE_SPEF=$(MEASURE_SPEF) \
	      TCF_MEASURE_SDC=$(METAL_ROOT)/constraints/tcf_top_metal.$$mode.sdc TCF_MEASURE_MODE=$$mode \
	      TCF_MEASURE_OUT=$(METAL_MEASURE)/$(MEASURE_NAME)_$${corner}_$$mode.tsv \
	      TCF_MEASURE_ENDPOINTS='u_regs.cfg_rdata\[4\]*/D' || exit 1; \
	  done; \
	done

# The flag's nets are routed on M2 to M7, the top's signal layers. On M2 to
# M5 alone the detour of the read term round the held wires did not close
# (shorts on M2 and M3 after the router's last pass), so V7 and up keep
# their masks.
METAL_LAYERS ?= M2-M7

# Run r34's route of the flag's nets ended with no router violation, but
# sign-off found an M2 corner of net _08166_ 19.7 nm from two held line ends
# at (184.127, 56.592) and (184.127, 56.646) um, beside the inverter that
# drives the behind counter's gate enable: the router keeps only its minimum
# spacing from special wiring. The net's access to that inverter's pin A
# moves to where its release 1.1 route had it: the M3 jog and its vias one
# M3 track east (x = 184.149 to 184.185 um), the M2 stub one track up
# (y = 56.619 to 56.655 um), and its via on the pin to x = 184.176 um, so
# that the stub keeps 35 nm from the line ends on its track. Moving the jog
# alone left one corner 19.7 nm from net4315. Rerouting with wider held
# wires or keep-outs left router violations there (run r34 record). The
# points hold for this route alone, and the move refuses any other.
METAL_WIRE_MOVES ?= _08166_ x 184149 184185 10; _08166_ y 56619 56655 6; _08166_ x 184167 184176 3

# The start's timing is measured first, because the clock leaf and the
# read path's entry point are chosen from it
top-metal-eco:
	for kind in odb spef sdc def; do \
	  test -f $(METAL_START)/6_final.$$kind || { echo "$@: no 6_final.$$kind of the top with spares in $(METAL_START)"; exit 1; }; \
	done
	test -f $(METAL_DIR)/synth.v || { echo "$@: no release 1.2 synthesis, make metal-synth first"; exit 1; }
	rm -rf $(METAL_RESULTS)/6_* $(METAL_MEASURE) $(METAL_DIR)/final.odb $(METAL_DIR)/final.gds
	$(MAKE) --no-print-directory -C $(METAL_ROOT) metal-measure MEASURE_NAME=before \
	  MEASURE_ODB=$(METAL_START)/6_final.odb MEASURE_SPEF=$(METAL_START)/6_final.spef
	cp $(METAL_START)/6_final.sdc $(METAL_RESULTS)/6_1_fill.sdc
	$(metal_orfs) run RUN_SCRIPT=$(METAL_ROOT)/flow/scripts/eco_metal.py RUN_LOG_NAME_STEM=6_0_eco_metal \
	  TCF_METAL_START=$(METAL_START)/6_final.odb TCF_METAL_LAYERS=$(METAL_LAYERS) \
	  TCF_METAL_BEFORE_SLOW=$(METAL_MEASURE)/before_slow_func.tsv \
	  TCF_METAL_BEFORE_FAST=$(METAL_MEASURE)/before_fast_func.tsv
	test -f $(METAL_RESULTS)/6_0_metal_routed.odb || { echo "$@: the metal stage wrote no database"; exit 1; }
	$(metal_orfs) run RUN_SCRIPT=$(METAL_ROOT)/flow/scripts/eco_wire_move.py RUN_LOG_NAME_STEM=6_0_eco_wire \
	  TCF_ECO_START=$(METAL_RESULTS)/6_0_metal_routed.odb TCF_ECO_MOVES='$(METAL_WIRE_MOVES)'
	test -f $(METAL_RESULTS)/6_1_fill.odb || { echo "$@: the wire move wrote no database"; exit 1; }
	mv $(METAL_RESULTS)/6_1_fill.odb $(METAL_RESULTS)/6_0_metal_moved.odb
	$(metal_orfs) run RUN_SCRIPT=$(METAL_ROOT)/flow/scripts/eco_metal_reset.py RUN_LOG_NAME_STEM=6_0_eco_reset \
	  TCF_RESET_START=$(METAL_RESULTS)/6_0_metal_moved.odb TCF_RESET_OUT=$(METAL_RESULTS)/6_1_fill.odb \
	  TCF_RESET_MAP=$(METAL_RESULTS)/6_0_metal_map.txt TCF_METAL_LAYERS=$(METAL_LAYERS)
	test -f $(METAL_RESULTS)/6_1_fill.odb || { echo "$@: the ring reset change wrote no database"; exit 1; }
	$(metal_orfs) do-6_report do-gds
	cp $(METAL_START)/6_final.sdc $(METAL_RESULTS)/6_final.sdc
	cp $(METAL_RESULTS)/6_final.odb $(METAL_DIR)/final.odb
	cp $(METAL_RESULTS)/6_final.gds $(METAL_DIR)/final.gds
	cp $(METAL_RESULTS)/6_0_metal_map.txt $(METAL_DIR)/map.txt
	$(MAKE) --no-print-directory -C $(METAL_ROOT) metal-measure MEASURE_NAME=after \
	  MEASURE_ODB=$(METAL_RESULTS)/6_final.odb MEASURE_SPEF=$(METAL_RESULTS)/6_final.spef

# Kept while the top's spare stage and the stage's own files are unchanged
METAL_KEY_FILES := eco/late_drop.patch eco/ring_reset.patch eco/metal.mk \
                   flow/scripts/eco_metal.py flow/scripts/eco_metal_measure.tcl flow/scripts/eco_metal_reset.py \
                   flow/scripts/eco_spares.py flow/scripts/eco_wire_move.py \
                   constraints/tcf_top_metal.sdc constraints/tcf_top_metal.func.sdc constraints/tcf_top_metal.shift.sdc

top-metal-built: metal-synth
	test -f $(METAL_ROOT)/build/tcf_top/spare.key || { echo "$@: the top has no spares yet"; exit 1; }
	key=$$( { cat $(METAL_ROOT)/build/tcf_top/spare.key; cd $(METAL_ROOT) && sha256sum $(METAL_KEY_FILES); \
	          echo "cores $(METAL_CORES)"; } | sha256sum | cut -d' ' -f1 ); \
	if [ "$$(cat $(METAL_DIR)/metal.key 2>/dev/null)" = "$$key" ]; then \
	  echo "tcf_top metal stage: kept, inputs unchanged ($$key)"; exit 0; \
	fi; \
	rm -f $(METAL_DIR)/metal.key; \
	$(MAKE) --no-print-directory -C $(METAL_ROOT) top-metal-eco && \
	echo $$key > $(METAL_DIR)/metal.key

# The metal top with the ECO banks, merged as the release 1.1 ECO top is
top-eco-metal:
	$(MAKE) --no-print-directory -C $(METAL_ROOT) top-eco TOP_ECO_BASE=$(METAL_RESULTS) TOP_ECO_VARIANT=eco_metal \
	  TOP_ECO_DIR=$(METAL_ROOT)/build/tcf_top_eco_metal

# ============================================================================
# Touched registers
# ============================================================================

# Every register that the change touches meets at SS and FF in both modes,
# and every other register whose slack moved by more than 1 ps has a path
# through a net coupled to a changed one, before or after the change
METAL_TABLE_ARGS = --map $(METAL_DIR)/map.txt --spef $(METAL_START)/6_final.spef --spef $(METAL_RESULTS)/6_final.spef

metal-table:
	python3 $(METAL_ROOT)/scripts/metal_table.py $(METAL_TABLE_ARGS) --measure $(METAL_MEASURE) \
	  --untouched $(METAL_DIR)/untouched.txt > $(METAL_DIR)/table.txt; status=$$?; cat $(METAL_DIR)/table.txt; exit $$status

# The flag 5 ps short of setup and a register far from the change 2 ps
# later must both be caught
METAL_BAD := $(METAL_DIR)/bad

metal-table-bad:
	test -s $(METAL_DIR)/untouched.txt || { echo "metal-table-bad: no untouched.txt, run make metal-table first"; exit 1; }
	rm -rf $(METAL_BAD)
	mkdir -p $(METAL_BAD)
	cp $(METAL_MEASURE)/*.tsv $(METAL_BAD)/
	awk -F'\t' -v OFS='\t' 'FILENAME == ARGV[1] { if ($$1 == "register") reason[$$2] = $$3; next } \
	  FILENAME == ARGV[2] { far[$$1] = 1; next } \
	  $$1 == "register" && reason[$$2] == "flag" { $$4 = "-5.0"; print $$2 > "$(METAL_BAD)/flag.txt" } \
	  $$1 == "register" && ($$2 in far) && $$3 != "-" && !done { \
	    for (i = 4; i <= 9; i++) if ($$i != "-") $$i = sprintf("%.1f", $$i - 2.0); done = 1; moved = $$2 } \
	  { print } END { if (!done) exit 1; print moved > "$(METAL_BAD)/moved.txt" }' \
	  $(METAL_DIR)/map.txt $(METAL_DIR)/untouched.txt $(METAL_MEASURE)/after_slow_func.tsv > $(METAL_BAD)/after_slow_func.tsv
	python3 $(METAL_ROOT)/scripts/metal_table.py $(METAL_TABLE_ARGS) --measure $(METAL_BAD) \
	  > $(METAL_BAD)/table.txt 2>&1; test $$? -eq 1
	grep -q "^error: $$(cat $(METAL_BAD)/flag.txt) misses setup by 5.0 ps at slow in func" $(METAL_BAD)/table.txt
	grep -qF "error: untouched $$(cat $(METAL_BAD)/moved.txt) setup in func from" $(METAL_BAD)/table.txt
	@echo "metal-table-bad: the flag's setup miss and the moved register far from the change were caught"

# ============================================================================
# Own targets
# ============================================================================

# The targets of the base stepping's partitions with the metal top and its
# sign-off run
targets-metal:
	$(MAKE) --no-print-directory -C $(METAL_ROOT) targets TARGETS_TOP_ODB=$(METAL_RESULTS)/6_final.odb \
	  TARGETS_TOP_SIGNOFF=build/signoff/tcf_top_metal TARGETS_DIR=$(METAL_ROOT)/build/targets_metal

# Leave the including makefile's default goal alone
.DEFAULT_GOAL := $(METAL_SAVED_GOAL)
