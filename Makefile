# ============================================================================
# Makefile : build, test and sign-off targets of Lanarkite-TCF
# ============================================================================

PYTHON  ?= python3
LEVELS  := tcf_bank tcf_warp tcf_top
FRAME_DIR ?= build/frame

.PHONY: help ci ci-metal eco-built cases model-test lint bench frame sizes signoff-quick \
        signoff-early place check-floorplan signoff signoff-build signoff-run own-checks \
        scan-shift-bank scan-shift-warp scan-shift-top loop-density loop-density-bad \
        loop-slack loop-slack-bad macro-views top-key-gds

help:
	@echo "ci              what CI runs (.ci/run)"
	@echo "cases           regenerate tests/cases from the reference model"
	@echo "model-test      self-checks of the reference model"
	@echo "lint            verilator lint of the whole RTL"
	@echo "bench           every testbench run on the RTL"
	@echo "frame           one full frame on the RTL"
	@echo "sizes           bank synthesis at SLOTS = 1, 2 and 3"
	@echo "place           every level through global placement"
	@echo "signoff-quick   signoff lock, design, bench, mutants and coverage at every level"
	@echo "signoff-early   signoff --early at every level"
	@echo "signoff         every level to GDS, signoff run whole, own checks"
	@echo "handoff         hand-off views of every level, base and ECO revision"
	@echo "warp-route-eco  wire repair of the routed warp's routing marker (a stage of signoff)"
	@echo "top-timing-eco  last timing and slew repair of the routed top (a stage of signoff)"
	@echo "top-metal-built release 1.2 late-drop flag on the top's spares (a stage of signoff)"
	@echo "top-eco-metal   release 1.2 metal top with the ECO banks (a stage of signoff)"
	@echo "metal-bench     release 1.2 cases on both release 1.2 RTL copies"

# ============================================================================
# Model and cases
# ============================================================================

cases:
	$(PYTHON) model/gen_cases.py

model-test:
	$(PYTHON) model/test_model.py

# ============================================================================
# RTL checks and simulation
# ============================================================================

lint:
	verilator --lint-only -Wall rtl/*.sv tb/models/*.sv --top-module tcf_top

include tb/bench.mk

frame:
	$(PYTHON) model/gen_cases.py --frame $(FRAME_DIR)
	$(MAKE) bench-frame FRAME_DIR=$(FRAME_DIR)

sizes:
	scripts/slots_sizes.sh

# ============================================================================
# Physical flow
# ============================================================================

include scripts/final_variant.mk
include flow/flow.mk
include scripts/xcheck.mk
include scripts/targets.mk
include scripts/scan.mk
include scripts/flat.mk
include scripts/loop.mk
include scripts/pictures.mk
include scripts/handoff.mk
include scripts/warp_route.mk
include scripts/spare.mk
include scripts/top_timing.mk
include eco/eco.mk
include eco/bench.mk
include eco/metal.mk
include eco/metal_bench.mk
include tb/regs_bench.mk

place: bank-place warp-place top-place

check-floorplan: floorplan-check floorplan-check-bad

# ============================================================================
# Sign-off
# ============================================================================

# Memory views for sign-off, written from the kit's (scripts/macro_views.py)
MACROS        := fakeregfile_128x64 fakeram_256x64 fakeram7_128x64

macro-views:
	mkdir -p build/macros
	for macro in $(MACROS); do \
	  $(PYTHON) scripts/macro_views.py $(FLOW_HOME)/platforms/asap7/lib/NLDM/$$macro.lib build/macros/$$macro.lib || exit 1; \
	done

# The three levels run side by side, each in its own folder
signoff-quick: macro-views
	status=0; \
	for level in $(LEVELS); do \
	  mkdir -p build/signoff; \
	  ( signoff run signoff/$$level.toml --only lock,design,bench,mutants,coverage \
	      --out build/signoff/$$level > build/signoff/$$level.quick.log 2>&1; \
	    echo $$? > build/signoff/$$level.quick.status ) & \
	done; \
	wait; \
	for level in $(LEVELS); do \
	  cat build/signoff/$$level.quick.log; \
	  test "$$(cat build/signoff/$$level.quick.status)" = 0 || status=1; \
	done; \
	exit $$status

# The bank is judged placed. The warp and the top are judged as netlists
# where they have not been placed, as in CI.
signoff-early: early-inputs macro-views
	status=0; for level in $(LEVELS); do \
	  signoff run signoff/$$level.toml --early $$(cat build/$$level/early_input) || status=1; \
	done; exit $$status

# The bank's placement runs beside the quick sign-off, as a job of the
# shell, because the flow's own make breaks under a parallel parent make.
ci: model-test xcheck xcheck-bad
	mkdir -p build
	( $(MAKE) --no-print-directory bank-place > build/ci_bank_place.log 2>&1; \
	  echo $$? > build/ci_bank_place.status ) & \
	status=0; \
	$(MAKE) --no-print-directory signoff-quick || status=1; \
	wait; \
	tail -n 40 build/ci_bank_place.log; \
	test "$$(cat build/ci_bank_place.status)" = 0 || status=1; \
	exit $$status
	$(MAKE) --no-print-directory signoff-early check-floorplan
	$(MAKE) --no-print-directory ci-metal

# Release 1.2: its model, the register block's testbench with its planted
# fault, and the base metal top's bench on its own cases. Its mutants and
# coverage run in make signoff.
ci-metal: macro-views
	$(MAKE) --no-print-directory metal-model-test
	$(MAKE) --no-print-directory regs-bench
	$(MAKE) --no-print-directory regs-bench-bad
	mkdir -p build/signoff
	signoff run signoff/tcf_top_metal.toml --only lock,design,bench --out build/signoff/tcf_top_metal_ci

# ============================================================================
# Whole sign-off
# ============================================================================

SIGNOFF_OUT ?= build/signoff

# A whole sign-off run writes its figures into runs/signoff.csv, which is
# then committed with the run's record
SIGNOFF_RECORD ?= --record

# Every level to GDS and its sign-off files, each level once
signoff-build:
	$(MAKE) --no-print-directory bank-built
	$(MAKE) --no-print-directory bank-spare-built
	$(MAKE) --no-print-directory warp-built
	$(MAKE) --no-print-directory warp-route-built
	$(MAKE) --no-print-directory warp-spare-built
	$(MAKE) --no-print-directory top-built
	$(MAKE) --no-print-directory top-timing-built
	$(MAKE) --no-print-directory top-spare-built
	$(MAKE) --no-print-directory top-metal-built

# Every level runs whole, also after an earlier level failed
signoff-run: macro-views
	status=0; for level in $(LEVELS); do \
	  signoff run signoff/$$level.toml --out $(SIGNOFF_OUT)/$$level || status=1; \
	done; exit $$status

OWN_CHECKS := xcheck xcheck-bad targets targets-bad scan-shift-bad scan-shift-spare-bad loop-slack loop-slack-bad \
              scan-shift-bank scan-shift-warp scan-shift-top scan-shift-top-eco flat-timing flat-timing-eco \
              flat-timing-bad loop-density loop-density-bad eco-bench eco-bench-base eco-checks eco-lef-check \
              eco-lef-check-bad eco-top-gds-bad handoff-bad warp-route-bad spare-report spare-report-bad \
              spare-views-check spare-views-bad top-key-gds bench-assert-bad \
              regs-bench regs-bench-bad metal-model-test metal-bench metal-bench-base ring-reset-bench-unmended \
              metal-table metal-table-bad \
              targets-metal flat-timing-metal flat-timing-eco-metal flat-timing-metal-bad scan-shift-top-metal \
              scan-shift-top-eco-metal scan-chains-metal-bad spare-report-metal-bad handoff-metal-bad \
              layout-picture-metal-bad

scan-shift-bank scan-shift-warp scan-shift-top: scan-shift-%:
	$(MAKE) --no-print-directory scan-shift LEVEL=$*

own-checks:
	status=0; for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || { echo "own check $$check failed"; status=1; }; \
	done; exit $$status

# The partitions with their spares are signed off on exactly the files that
# the top then merges, while the top is built. The top is built on the
# partitions' release 1.0 views and layouts, so their spares never rebuild
# it. The top's ECO revision is the routed top with its spares and the ECO
# bank's views and layout, signed off beside the base top. The release 1.2
# metal tops follow the top's spares and are signed off as a second pair.
# Logs of the runs stay beside their folders, which each run empties.
signoff: macro-views
	mkdir -p build
	( $(MAKE) --no-print-directory bank-built && $(MAKE) --no-print-directory bank-spare-built && \
	  $(MAKE) --no-print-directory eco-built && $(MAKE) --no-print-directory eco-tb; \
	  echo $$? > build/bank_built.status ) > build/bank_built.log 2>&1 & \
	{ $(MAKE) --no-print-directory warp-built && $(MAKE) --no-print-directory warp-route-built && \
	  $(MAKE) --no-print-directory warp-spare-built; }; status=$$?; \
	wait; \
	tail -n 20 build/bank_built.log; \
	test $$status = 0 && test "$$(cat build/bank_built.status)" = 0
	mkdir -p $(SIGNOFF_OUT)
	status=0; \
	for level in tcf_bank tcf_warp tcf_bank_eco; do \
	  ( signoff run signoff/$$level.toml --out $(SIGNOFF_OUT)/$$level $(SIGNOFF_RECORD) > $(SIGNOFF_OUT)/$$level.log 2>&1; \
	    echo $$? > $(SIGNOFF_OUT)/$$level.status ) & \
	done; \
	{ $(MAKE) --no-print-directory top-built && $(MAKE) --no-print-directory top-timing-built && \
	  $(MAKE) --no-print-directory top-spare-built && $(MAKE) --no-print-directory top-metal-built; } || status=1; \
	wait; \
	for level in tcf_bank tcf_warp tcf_bank_eco; do \
	  tail -n 1 $(SIGNOFF_OUT)/$$level.log; \
	  test "$$(cat $(SIGNOFF_OUT)/$$level.status)" = 0 || status=1; \
	done; \
	$(MAKE) --no-print-directory top-eco || status=1; \
	$(MAKE) --no-print-directory top-eco-metal || status=1; \
	for pair in "tcf_top tcf_top_eco" "tcf_top_metal tcf_top_eco_metal"; do \
	  for level in $$pair; do \
	    ( signoff run signoff/$$level.toml --out $(SIGNOFF_OUT)/$$level $(SIGNOFF_RECORD) > $(SIGNOFF_OUT)/$$level.log 2>&1; \
	      echo $$? > $(SIGNOFF_OUT)/$$level.status ) & \
	  done; \
	  wait; \
	done; \
	for level in tcf_top tcf_top_eco tcf_top_metal tcf_top_eco_metal; do \
	  tail -n 1 $(SIGNOFF_OUT)/$$level.log; \
	  test "$$(cat $(SIGNOFF_OUT)/$$level.status)" = 0 || status=1; \
	done; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	exit $$status

# The bank's ECO is rebuilt on the built base when the base's key or the
# ECO's own files change
ECO_KEY_FILES := eco/rtl.patch eco/eco.mk flow/scripts/eco_bank.tcl

eco-built:
	key=$$( { cat build/tcf_bank/spare.key; sha256sum $(ECO_KEY_FILES); } | sha256sum | cut -d' ' -f1 ); \
	if [ "$$(cat build/tcf_bank_eco/built.key 2>/dev/null)" = "$$key" ]; then \
	  echo "tcf_bank_eco: kept, inputs unchanged ($$key)"; exit 0; \
	fi; \
	$(MAKE) --no-print-directory bank-eco && echo $$key > build/tcf_bank_eco/built.key

# ============================================================================
# Top key and partition layouts
# ============================================================================

# The top's key must stay the same for a partition GDS written again with
# other dates, and must change when the layout moves by one unit.
KEY_CHECK_DIR := build/key_check

top-key-gds:
	mkdir -p $(KEY_CHECK_DIR)
	$(PYTHON) scripts/gds_restamp.py build/tcf_warp/final.gds $(KEY_CHECK_DIR)/dates.gds --year 2001
	$(PYTHON) scripts/gds_restamp.py build/tcf_warp/final.gds $(KEY_CHECK_DIR)/moved.gds --year 2001 --move
	key=$$($(PYTHON) scripts/stage_key.py top --cores $(BUILT_CORES_top)) && \
	dates=$$($(PYTHON) scripts/stage_key.py top --cores $(BUILT_CORES_top) \
	         --instead build/tcf_warp/final.gds=$(KEY_CHECK_DIR)/dates.gds) && \
	moved=$$($(PYTHON) scripts/stage_key.py top --cores $(BUILT_CORES_top) \
	         --instead build/tcf_warp/final.gds=$(KEY_CHECK_DIR)/moved.gds) && \
	echo "top key $$key, warp GDS with other dates $$dates, warp GDS moved $$moved" && \
	test "$$key" = "$$dates" && test "$$key" != "$$moved"
	@echo "top-key-gds: other dates keep the top's key, a moved point changes it"

# ============================================================================
# Bank density for the ECO
# ============================================================================

LOOP_ODB ?= $(call targets_latest,bank,6_final.odb 5_route.odb 4_cts.odb 3_3_place_gp.odb)

loop-density:
	openroad -python -exit scripts/loop_density.py --odb $(LOOP_ODB)

# The crowded copy must fail
loop-density-bad:
	mkdir -p build/targets
	BAD_INPUT=$(LOOP_ODB) BAD_OUTPUT=build/targets/loop_density_bad.odb \
	  openroad -exit -no_init tests/cases/loop_density_bad.tcl
	openroad -python -exit scripts/loop_density.py --odb build/targets/loop_density_bad.odb \
	  > build/targets/loop_density_bad.log 2>&1; test $$? -eq 1
	grep "LOOP DENSITY FAIL" build/targets/loop_density_bad.log
