# ============================================================================
# bench.mk : top-level testbench targets
# ============================================================================

BENCH_SAVED_GOAL := $(.DEFAULT_GOAL)

BENCH_BIN     := build/bench/obj/tcf_tb
BENCH_SOURCES := $(wildcard rtl/*.sv) $(wildcard tb/models/*.sv) tb/tcf_tb.sv tb/run_bench.sh
BENCH_INIT    ?= base ones
FRAME_DIR     ?= build/model/frame

BENCH_BAD_DIR     := build/bench_bad
BENCH_BAD_PATCHES ?= tests/cases
BENCH_BAD_FAULTS  ?= slot_order vote_twice
BENCH_BAD_TEST    ?= window

# Runner on the patched RTL copy of fault $(1)
bench_bad = OBJ_DIR=$(BENCH_BAD_DIR)/$(1)/obj LOG_DIR=$(BENCH_BAD_DIR)/$(1)/logs \
            DESIGN_FILES='$(BENCH_BAD_DIR)/$(1)/rtl/*.sv tb/models/*.sv' tb/run_bench.sh

.PHONY: bench bench-one bench-frame bench-build bench-assert-bad

# ============================================================================
# Build
# ============================================================================

bench-build: $(BENCH_BIN)

$(BENCH_BIN): $(BENCH_SOURCES)
	BUILD_ONLY=1 tb/run_bench.sh

# ============================================================================
# Runs
# ============================================================================

bench: $(BENCH_BIN)
	NO_BUILD=1 INIT='$(BENCH_INIT)' tb/run_bench.sh

bench-one: $(BENCH_BIN)
	@test -n '$(TEST)' || { echo "usage: make bench-one TEST=name"; exit 1; }
	NO_BUILD=1 INIT='$(BENCH_INIT)' tb/run_bench.sh $(TEST)

# ============================================================================
# Full frame
# ============================================================================

$(FRAME_DIR)/meta.hex:
	python3 model/gen_cases.py --frame $(FRAME_DIR)

bench-frame: $(BENCH_BIN) $(FRAME_DIR)/meta.hex
	NO_BUILD=1 INIT=base FRAME_DIR=$(FRAME_DIR) tb/run_bench.sh frame

# ============================================================================
# Planted faults
# ============================================================================

# Each fault is a patch of rtl/ named after the assertion that must stop its
# run. The run must fail, and its first error or mismatch must be that
# assertion's line.
bench-assert-bad: $(BENCH_BAD_FAULTS:%=bench-assert-bad-%)
	@echo "BENCH ASSERT BAD PASS: $(words $(BENCH_BAD_FAULTS)) planted faults, each stopped by its own assertion"

bench-assert-bad-%: $(BENCH_BAD_PATCHES)/assert_%_bad.patch $(BENCH_SOURCES)
	rm -rf $(BENCH_BAD_DIR)/$*
	mkdir -p $(BENCH_BAD_DIR)/$*
	cp -r rtl $(BENCH_BAD_DIR)/$*/rtl
	patch --batch --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- -p1 -d $(BENCH_BAD_DIR)/$* < $< || { \
	  echo "BENCH ASSERT BAD FAIL: $< does not apply to rtl/"; exit 1; }
	BUILD_ONLY=1 $(call bench_bad,$*)
	@log=$(BENCH_BAD_DIR)/$*/logs/$(BENCH_BAD_TEST).log; \
	if NO_BUILD=1 INIT=base $(call bench_bad,$*) $(BENCH_BAD_TEST); then \
	  echo "BENCH ASSERT BAD FAIL: $(BENCH_BAD_TEST) passes with $<"; exit 1; \
	fi; \
	first=$$(grep -m1 -E '^(MISMATCH|ERROR)' $$log); \
	if grep -q '^BENCH FAIL' $$log && ! grep -q '^BENCH PASS' $$log && test "$${first#ERROR assertion $* }" != "$$first"; then \
	  echo "$*: $$first"; \
	else \
	  echo "BENCH ASSERT BAD FAIL: $(BENCH_BAD_TEST) with $< is not stopped by assertion $*, first line: $${first:-none}, see $$log"; \
	  exit 1; \
	fi

# Leave the including makefile's default goal alone
.DEFAULT_GOAL := $(BENCH_SAVED_GOAL)
