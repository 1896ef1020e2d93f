# ============================================================================
# bench.mk : top-level testbench targets
# ============================================================================

BENCH_SAVED_GOAL := $(.DEFAULT_GOAL)

BENCH_BIN     := build/bench/obj/tcf_tb
BENCH_SOURCES := $(wildcard rtl/*.sv) $(wildcard tb/models/*.sv) tb/tcf_tb.sv tb/run_bench.sh
BENCH_INIT    ?= base ones
FRAME_DIR     ?= build/model/frame

.PHONY: bench bench-one bench-frame bench-build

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

# Leave the including makefile's default goal alone
.DEFAULT_GOAL := $(BENCH_SAVED_GOAL)
