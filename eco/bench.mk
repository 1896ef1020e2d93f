# ============================================================================
# bench.mk : ECO revision testbench runs
# ============================================================================

ECO_BENCH_SAVED_GOAL := $(.DEFAULT_GOAL)

ECO_BENCH_DIR    := build/eco_bench
ECO_BENCH_RTL    := build/eco/src/rtl
ECO_BENCH_RUNNER := $(ECO_BENCH_DIR)/run_bench.sh
ECO_TB           := build/eco/src/tb/tcf_tb.sv
ECO_TB_PATCH     ?= eco/tb.patch
ECO_BENCH_TB     := $(wildcard tb/models/*.sv) $(ECO_TB)
ECO_BENCH_INIT   ?= base ones
ECO_CASES        ?= $(sort $(notdir $(wildcard tests/cases/eco_*)))

# Runner in $(1) with logs in $(2) on the RTL files $(3)
eco_bench = BENCH_ROOT=$(CURDIR) OBJ_DIR=$(ECO_BENCH_DIR)/$(1)/obj \
            LOG_DIR=$(ECO_BENCH_DIR)/$(1)/$(2) DESIGN_FILES='$(3) tb/models/*.sv' \
            BENCH_TB=$(ECO_TB) $(ECO_BENCH_RUNNER)

# Copy $(2) of the file $(1) with its own part of the patch. The part is cut
# out first, because patch applies every part to the one file it is given
# and copies that file unchanged from an input without a hunk. The copy is
# written through stdout, because patch will not create a file below a link,
# and build/ may be one.
eco_tb_copy = mkdir -p $(dir $(2)) && \
              awk -v file=a/$(1) '/^--- / { keep = ($$2 == file) } keep { print; found = 1 } END { exit !found }' \
                $(ECO_TB_PATCH) > $(2).patch || { echo "ECO TB FAIL: no part for $(1) in $(ECO_TB_PATCH)"; exit 1; }; \
              patch --batch --fuzz=0 --silent --reject-file=- -o - $(1) $(2).patch > $(2).new || { \
                echo "ECO TB FAIL: $(ECO_TB_PATCH) does not apply to $(1)"; exit 1; }; \
              chmod --reference=$(1) $(2).new && rm $(2).patch && mv $(2).new $(2)

# First mismatch or error of each case whose log in $(1) does not pass
eco_bench_failures = for name in $(ECO_CASES); do \
                       log=$(1)/$$name.log; \
                       grep -q '^BENCH PASS' $$log 2>/dev/null && continue; \
                       echo "$$name: $$(grep -m1 -E '^(MISMATCH|ERROR)' $$log 2>/dev/null || echo "no verdict in $$log")"; \
                     done

.PHONY: eco-cases eco-tb eco-bench eco-bench-run eco-bench-base

# ============================================================================
# Cases
# ============================================================================

eco-cases:
	$(PYTHON) model/gen_cases.py --eco

# ============================================================================
# Runner, testbench and builds
# ============================================================================

# tb/run_bench.sh with its root, folders and testbench taken from the
# environment, so that the base bench in build/bench is left alone
$(ECO_BENCH_RUNNER): tb/run_bench.sh $(ECO_TB_PATCH)
	$(call eco_tb_copy,tb/run_bench.sh,$@)

# tb/tcf_tb.sv with eco_ring followed by the directed ring accesses, as ring
# is in the base. make eco-rtl empties build/eco/src, so this runs after it.
eco-tb: $(ECO_TB)

$(ECO_TB): tb/tcf_tb.sv $(ECO_TB_PATCH)
	$(call eco_tb_copy,tb/tcf_tb.sv,$@)

$(ECO_BENCH_DIR)/base/obj/tcf_tb: $(ECO_BENCH_RUNNER) $(wildcard rtl/*.sv) $(ECO_BENCH_TB)
	BUILD_ONLY=1 $(call eco_bench,base,logs,rtl/*.sv)

$(ECO_BENCH_DIR)/eco/obj/tcf_tb: $(ECO_BENCH_RUNNER) $(wildcard $(ECO_BENCH_RTL)/*.sv) $(ECO_BENCH_TB)
	BUILD_ONLY=1 $(call eco_bench,eco,logs,$(ECO_BENCH_RTL)/*.sv)

# ============================================================================
# ECO revision
# ============================================================================

# The RTL copy is rebuilt first. A second make reads its file list afresh.
eco-bench:
	@$(MAKE) --no-print-directory eco-rtl || { \
	  echo "ECO BENCH FAIL: no ECO RTL, make eco-rtl failed or is not defined"; exit 1; }
	@ls $(ECO_BENCH_RTL)/*.sv > /dev/null 2>&1 || { \
	  echo "ECO BENCH FAIL: $(ECO_BENCH_RTL) holds no RTL"; exit 1; }
	@$(MAKE) --no-print-directory eco-bench-run

eco-bench-run: $(ECO_BENCH_DIR)/eco/obj/tcf_tb
	@test -n '$(ECO_CASES)' || { echo "ECO BENCH FAIL: no eco_* case in tests/cases"; exit 1; }
	rm -rf $(ECO_BENCH_DIR)/eco/logs
	NO_BUILD=1 INIT='$(ECO_BENCH_INIT)' $(call eco_bench,eco,logs,$(ECO_BENCH_RTL)/*.sv) $(ECO_CASES) || { \
	  $(call eco_bench_failures,$(ECO_BENCH_DIR)/eco/logs); \
	  echo "ECO BENCH FAIL: logs in $(ECO_BENCH_DIR)/eco/logs"; exit 1; }
	@echo "ECO BENCH PASS: $(words $(ECO_CASES)) cases on $(ECO_BENCH_RTL)"

# ============================================================================
# Base stepping
# ============================================================================

# Every ECO case must fail on the base RTL through a mismatch. The same
# cases modelled on the base stepping must then pass, so that each failure
# comes from the replace rule or bit 28 alone.
eco-bench-base: $(ECO_BENCH_DIR)/base/obj/tcf_tb
	@test -n '$(ECO_CASES)' || { echo "ECO BENCH BASE FAIL: no eco_* case in tests/cases"; exit 1; }
	rm -rf $(ECO_BENCH_DIR)/base/logs $(ECO_BENCH_DIR)/base/control_logs $(ECO_BENCH_DIR)/control
	NO_BUILD=1 INIT=base $(call eco_bench,base,logs,rtl/*.sv) $(ECO_CASES) || true
	$(PYTHON) model/gen_cases.py --eco --base-rule --out $(ECO_BENCH_DIR)/control $(ECO_CASES) > /dev/null
	NO_BUILD=1 INIT=base CASES=$(ECO_BENCH_DIR)/control \
	  $(call eco_bench,base,control_logs,rtl/*.sv) $(ECO_CASES) || { \
	  $(call eco_bench_failures,$(ECO_BENCH_DIR)/base/control_logs); \
	  echo "ECO BENCH BASE FAIL: the control cases fail on the base RTL"; exit 1; }
	@status=0; \
	for name in $(ECO_CASES); do \
	  log=$(ECO_BENCH_DIR)/base/logs/$$name.log; \
	  line=$$(grep -m1 '^MISMATCH' $$log 2>/dev/null); \
	  if grep -q '^BENCH FAIL' $$log 2>/dev/null && test -n "$$line" && ! grep -q '^ERROR' $$log; then \
	    echo "$$name fails on the base: $$line"; \
	  else \
	    echo "$$name does not fail on the base through a mismatch, see $$log"; status=1; \
	  fi; \
	done; \
	if test $$status = 0; then \
	  echo "ECO BENCH BASE PASS: $(words $(ECO_CASES)) ECO cases fail on the base RTL, their controls pass"; \
	else \
	  echo "ECO BENCH BASE FAIL"; exit 1; \
	fi

# Leave the including makefile's default goal alone
.DEFAULT_GOAL := $(ECO_BENCH_SAVED_GOAL)
