# ============================================================================
# metal_bench.mk : release 1.2 model, cases and testbench runs
# ============================================================================

METAL_BENCH_SAVED_GOAL := $(.DEFAULT_GOAL)

METAL_MODEL_PATCH ?= eco/late_drop_model.patch
METAL_MODEL_ROOT  := build/metal_cases
METAL_GENERATOR   := $(METAL_MODEL_ROOT)/model/gen_cases.py
METAL_CASES       := tests/cases/late_drop
METAL_BENCH_DIR   := build/metal_bench
METAL_RUNNER      := $(METAL_BENCH_DIR)/run_bench.sh
METAL_ECO_TB      := $(METAL_BENCH_DIR)/tb/tcf_tb.sv
METAL_BAD_DIR     := $(METAL_BENCH_DIR)/first_read_bad
METAL_RING_DIR    := $(METAL_BENCH_DIR)/ring_reset_unmended
METAL_BENCH_INIT  ?= base ones
METAL_BENCH_JOBS  ?= 4

# Runs of designs/tcf_top_metal.json, and those of designs/tcf_top_eco_metal.json
# with the [[extra_bench]] runs of its sign-off configuration
METAL_RUNS     := workload stalls window sameword frames skips ring reset_core reset_ring \
                  reset_both reset_xfer warpstress
METAL_ECO_RUNS := eco_equal eco_idle eco_live eco_lower eco_replace eco_ring eco_sameword \
                  $(filter-out ring,$(METAL_RUNS))

# Runs that read the late-drop flag set, and the cases that they read
METAL_FLAG_RUNS  := frames reset_core reset_ring reset_both
METAL_FLAG_CASES := frames reset reset_core/workload reset_core/reset

# Run with the ring reset sweep (+min_ring_reset), and the first mismatch
# that the sweep gives where the core side repeats an access
METAL_RING_RUN      := sameword
METAL_RING_MISMATCH := ^MISMATCH 1 \[min_ring_reset\] .*: (TOP_CTRL|TABLE_ADDR) after release: response field expected/got: data

# Runner in bench folder $(1) with logs in $(2)
metal_runner = BENCH_ROOT=$(CURDIR) JOBS=$(METAL_BENCH_JOBS) OBJ_DIR=$(METAL_BENCH_DIR)/$(1)/obj \
               LOG_DIR=$(METAL_BENCH_DIR)/$(1)/$(2) $(METAL_RUNNER)

# Bench in folder $(1) on the RTL files $(2) with the testbench $(3)
metal_build = BUILD_ONLY=1 DESIGN_FILES='$(2) tb/models/*.sv' BENCH_TB=$(3) $(call metal_runner,$(1),logs)

# Runs $(3) of bench $(1) from start values $(4), logs in $(2), cases under
# $(5). reset_core loads its cases by fixed names, so it reads its own pair
# from the folder reset_core.
metal_runs = runs=0; \
             NO_BUILD=1 INIT='$(4)' CASES=$(5) $(call metal_runner,$(1),$(2)) \
               $(filter-out reset_core,$(3)) || runs=1; \
             $(if $(filter reset_core,$(3)),NO_BUILD=1 INIT='$(4)' CASES=$(5)/reset_core \
               $(call metal_runner,$(1),$(2)) reset_core || runs=1;) \
             test $$runs = 0

# The ring reset run of bench $(1) without the sweep, from the base start
# values, log in $(2). Its verdict is read from the log.
metal_ring_control = mkdir -p $(dir $(2)) && $(METAL_BENCH_DIR)/$(1)/obj/tcf_tb +test=$(METAL_RING_RUN) \
                     +cases=$(METAL_CASES) +verilator+rand+reset+0 +period_ns=1.25 > $(2) 2>&1 || true

# First mismatch or error of every log in $(1) that does not pass
metal_failures = for log in $(1)/*.log; do \
                   case $$log in */build.log) continue ;; esac; \
                   grep -q '^BENCH PASS' $$log && continue; \
                   echo "$$(basename $$log .log): $$(grep -m1 -E '^(MISMATCH|ERROR)' $$log || echo "no verdict in $$log")"; \
                 done

.PHONY: metal-model metal-cases metal-model-test metal-bench metal-bench-run metal-bench-base \
        metal-first-read-bad ring-reset-bench-unmended

# ============================================================================
# Model and cases
# ============================================================================

# Copy of model/ with the late-drop flag
$(METAL_GENERATOR): $(wildcard model/*.py) $(METAL_MODEL_PATCH)
	rm -rf $(METAL_MODEL_ROOT)/model
	mkdir -p $(METAL_MODEL_ROOT)
	cp -r model $(METAL_MODEL_ROOT)/model
	rm -rf $(METAL_MODEL_ROOT)/model/__pycache__
	patch --batch --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- -p1 -d $(METAL_MODEL_ROOT) \
	  < $(METAL_MODEL_PATCH) || { echo "METAL MODEL FAIL: $(METAL_MODEL_PATCH) does not apply to model/"; \
	  rm -rf $(METAL_MODEL_ROOT)/model; exit 1; }

metal-model: $(METAL_GENERATOR)

metal-model-test: $(METAL_GENERATOR)
	$(PYTHON) $(METAL_MODEL_ROOT)/model/test_model.py

# Every case of both release 1.2 design files, the ECO ones with the replace
# rule in the model
metal-cases: $(METAL_GENERATOR)
	$(PYTHON) $(METAL_GENERATOR) --out $(METAL_CASES)
	$(PYTHON) $(METAL_GENERATOR) --out $(METAL_CASES) --eco

# ============================================================================
# Runner, testbench and builds
# ============================================================================

# The ECO runner, whose three core reset runs read TOP_STATUS first after
# the release, and whose ring reset run adds the ring reset sweep. The copy
# is dropped unless exactly those runs change.
$(METAL_RUNNER): tb/run_bench.sh $(ECO_TB_PATCH) eco/metal_bench.mk
	$(call eco_tb_copy,tb/run_bench.sh,$@)
	sed -E -e 's/^( *\[reset_(core|both|xfer)\]="\+test=reset_[a-z]+)/\1 +first_read_status/' \
	  -e 's/^( *\[$(METAL_RING_RUN)\]="[^"]*)/\1 +min_ring_reset/' $@ > $@.new
	test "$$(grep -c -- '+first_read_status' $@.new)" = 3 || { rm -f $@ $@.new; \
	  echo "METAL BENCH FAIL: tb/run_bench.sh lacks the runs reset_core, reset_both or reset_xfer"; exit 1; }
	test "$$(grep -c -- '+min_ring_reset' $@.new)" = 1 || { rm -f $@ $@.new; \
	  echo "METAL BENCH FAIL: tb/run_bench.sh lacks the run $(METAL_RING_RUN)"; exit 1; }
	chmod --reference=$@ $@.new && mv $@.new $@

# The ECO testbench, as make eco-tb writes it, kept apart from the release
# 1.1 copy
$(METAL_ECO_TB): tb/tcf_tb.sv $(ECO_TB_PATCH)
	$(call eco_tb_copy,tb/tcf_tb.sv,$@)

$(METAL_BENCH_DIR)/base/obj/tcf_tb: $(METAL_RUNNER) $(wildcard $(METAL_RTL_BASE)/*.sv) tb/tcf_tb.sv \
                                    $(wildcard tb/models/*.sv)
	$(call metal_build,base,$(METAL_RTL_BASE)/*.sv,tb/tcf_tb.sv)

$(METAL_BENCH_DIR)/eco/obj/tcf_tb: $(METAL_RUNNER) $(METAL_ECO_TB) $(wildcard $(METAL_RTL_ECO)/*.sv) \
                                   $(wildcard tb/models/*.sv)
	$(call metal_build,eco,$(METAL_RTL_ECO)/*.sv,$(METAL_ECO_TB))

$(METAL_BENCH_DIR)/release_1_1/obj/tcf_tb: $(METAL_RUNNER) $(wildcard rtl/*.sv) tb/tcf_tb.sv \
                                           $(wildcard tb/models/*.sv)
	$(call metal_build,release_1_1,rtl/*.sv,tb/tcf_tb.sv)

# ============================================================================
# Release 1.2 RTL
# ============================================================================

# Both RTL copies are rebuilt first. A second make reads their file lists
# afresh.
metal-bench:
	@$(MAKE) --no-print-directory metal-rtl || { \
	  echo "METAL BENCH FAIL: no release 1.2 RTL, make metal-rtl failed"; exit 1; }
	@$(MAKE) --no-print-directory metal-bench-run

metal-bench-run: $(METAL_BENCH_DIR)/base/obj/tcf_tb $(METAL_BENCH_DIR)/eco/obj/tcf_tb
	@test -f $(METAL_CASES)/reset_core/workload/meta.hex || { \
	  echo "METAL BENCH FAIL: no release 1.2 cases in $(METAL_CASES), see make metal-cases"; exit 1; }
	rm -rf $(METAL_BENCH_DIR)/base/logs $(METAL_BENCH_DIR)/eco/logs
	@status=0; \
	$(call metal_runs,base,logs,$(METAL_RUNS),$(METAL_BENCH_INIT),$(METAL_CASES)) || { \
	  $(call metal_failures,$(METAL_BENCH_DIR)/base/logs); status=1; }; \
	$(call metal_runs,eco,logs,$(METAL_ECO_RUNS),$(METAL_BENCH_INIT),$(METAL_CASES)) || { \
	  $(call metal_failures,$(METAL_BENCH_DIR)/eco/logs); status=1; }; \
	if test $$status = 0; then \
	  echo "METAL BENCH PASS: $(words $(METAL_RUNS)) runs on $(METAL_RTL_BASE)," \
	       "$(words $(METAL_ECO_RUNS)) on $(METAL_RTL_ECO), each from start values $(METAL_BENCH_INIT)"; \
	else \
	  echo "METAL BENCH FAIL: logs in $(METAL_BENCH_DIR)/base/logs and $(METAL_BENCH_DIR)/eco/logs"; exit 1; \
	fi

# ============================================================================
# Release 1.1 RTL
# ============================================================================

# Every run that reads the flag set must fail on rtl/ through a mismatch,
# and every other run must pass. The flag runs' cases written without the
# flag must then pass too, so that each failure comes from bit 4 alone.
# rtl/ repeats an access after a ring reset of minimum length, so the ring
# reset run must fail on its sweep and pass without it.
metal-bench-base: $(METAL_BENCH_DIR)/release_1_1/obj/tcf_tb $(METAL_GENERATOR)
	@test -f $(METAL_CASES)/reset_core/workload/meta.hex || { \
	  echo "METAL BENCH BASE FAIL: no release 1.2 cases in $(METAL_CASES), see make metal-cases"; exit 1; }
	rm -rf $(METAL_BENCH_DIR)/release_1_1/logs $(METAL_BENCH_DIR)/release_1_1/control_logs \
	  $(METAL_BENCH_DIR)/control
	$(call metal_runs,release_1_1,logs,$(METAL_RUNS),base,$(METAL_CASES)) || true
	$(PYTHON) $(METAL_GENERATOR) --no-flag --out $(METAL_BENCH_DIR)/control $(METAL_FLAG_CASES) > /dev/null
	$(call metal_runs,release_1_1,control_logs,$(METAL_FLAG_RUNS),base,$(METAL_BENCH_DIR)/control) || { \
	  $(call metal_failures,$(METAL_BENCH_DIR)/release_1_1/control_logs); \
	  echo "METAL BENCH BASE FAIL: the control cases fail on rtl/"; exit 1; }
	$(call metal_ring_control,release_1_1,$(METAL_BENCH_DIR)/release_1_1/control_logs/$(METAL_RING_RUN).log)
	@status=0; \
	for name in $(METAL_RUNS); do \
	  log=$(METAL_BENCH_DIR)/release_1_1/logs/$$name.log; \
	  line=$$(grep -m1 '^MISMATCH' $$log 2>/dev/null); \
	  if test $$name = $(METAL_RING_RUN); then \
	    control=$(METAL_BENCH_DIR)/release_1_1/control_logs/$$name.log; \
	    if grep -q '^BENCH FAIL' $$log 2>/dev/null && echo "$$line" | grep -qE '$(METAL_RING_MISMATCH)' && \
	       ! grep -q '^ERROR' $$log && grep -q '^BENCH PASS' $$control; then \
	      echo "$$name fails on release 1.1 in the ring reset sweep and passes without it: $$line"; \
	    else \
	      echo "$$name does not fail on release 1.1 in the ring reset sweep alone, see $$log and $$control"; status=1; \
	    fi; \
	  elif echo " $(METAL_FLAG_RUNS) " | grep -q " $$name "; then \
	    if grep -q '^BENCH FAIL' $$log 2>/dev/null && test -n "$$line" && ! grep -q '^ERROR' $$log; then \
	      echo "$$name fails on release 1.1: $$line"; \
	    else \
	      echo "$$name does not fail on release 1.1 through a mismatch, see $$log"; status=1; \
	    fi; \
	  elif grep -q '^BENCH PASS' $$log 2>/dev/null; then \
	    echo "$$name passes on release 1.1"; \
	  else \
	    echo "$$name reads no flag but fails on release 1.1, see $$log"; status=1; \
	  fi; \
	done; \
	if test $$status = 0; then \
	  echo "METAL BENCH BASE PASS: $(words $(METAL_FLAG_RUNS)) flag runs fail on rtl/, their controls and" \
	       "the other $(words $(filter-out $(METAL_FLAG_RUNS) $(METAL_RING_RUN),$(METAL_RUNS))) runs pass," \
	       "$(METAL_RING_RUN) fails with +min_ring_reset and passes without it"; \
	else \
	  echo "METAL BENCH BASE FAIL"; exit 1; \
	fi

# ============================================================================
# Planted fault
# ============================================================================

# The flag's reset is taken out of a copy of the base stepping's RTL, so the
# flag set by the late drops of reset_core outlives its core reset. The first
# mismatch of reset_core must then be the first read of TOP_STATUS after the
# release.
metal-first-read-bad: $(METAL_RUNNER)
	@test -f $(METAL_RTL_BASE)/tcf_top_regs.sv || { \
	  echo "METAL FIRST READ BAD FAIL: no release 1.2 RTL, see make metal-rtl"; exit 1; }
	@test -f $(METAL_CASES)/reset_core/reset/meta.hex || { \
	  echo "METAL FIRST READ BAD FAIL: no release 1.2 cases in $(METAL_CASES), see make metal-cases"; exit 1; }
	rm -rf $(METAL_BAD_DIR)
	mkdir -p $(METAL_BAD_DIR)/rtl
	cp $(METAL_RTL_BASE)/*.sv $(METAL_BAD_DIR)/rtl
	perl -0pi -e 's/if \(reset\) begin\n\s*late_drop_seen <= 1.b0;\n\s*end else if/if/' \
	  $(METAL_BAD_DIR)/rtl/tcf_top_regs.sv
	@test "$$(grep -c "late_drop_seen <= 1'b0;" $(METAL_BAD_DIR)/rtl/tcf_top_regs.sv)" = 1 || { \
	  echo "METAL FIRST READ BAD FAIL: the flag's reset was not found in tcf_top_regs.sv"; exit 1; }
	$(call metal_build,first_read_bad,$(METAL_BAD_DIR)/rtl/*.sv,tb/tcf_tb.sv)
	NO_BUILD=1 INIT=base CASES=$(METAL_CASES)/reset_core $(call metal_runner,first_read_bad,logs) \
	  reset_core || true
	@log=$(METAL_BAD_DIR)/logs/reset_core.log; \
	line=$$(grep -m1 -E '^(MISMATCH|ERROR)' $$log); \
	if grep -q '^BENCH FAIL' $$log && echo "$$line" | grep -q '^MISMATCH .*first access after release, TOP_STATUS'; then \
	  echo "$$line"; \
	  echo "METAL FIRST READ BAD PASS: reset_core fails on the first read of TOP_STATUS after the core reset"; \
	else \
	  echo "METAL FIRST READ BAD FAIL: reset_core does not fail on that read, see $$log"; exit 1; \
	fi

# ============================================================================
# Unmended ring reset
# ============================================================================

# rtl/ with eco/late_drop.patch alone, without eco/ring_reset.patch. Its core
# side repeats the last access after a ring reset of minimum length, so the
# ring reset run must fail on a read of its sweep and pass without it.
ring-reset-bench-unmended: $(METAL_RUNNER)
	@test -f $(METAL_CASES)/$(METAL_RING_RUN)/meta.hex || { \
	  echo "RING RESET UNMENDED FAIL: no release 1.2 cases in $(METAL_CASES), see make metal-cases"; exit 1; }
	rm -rf $(METAL_RING_DIR)
	mkdir -p $(METAL_RING_DIR)
	cp -r rtl $(METAL_RING_DIR)/rtl
	patch --batch --forward --fuzz=0 --no-backup-if-mismatch -p1 -d $(METAL_RING_DIR) < $(METAL_PATCH) || { \
	  echo "RING RESET UNMENDED FAIL: $(METAL_PATCH) does not apply to rtl/"; exit 1; }
	$(call metal_build,ring_reset_unmended,$(METAL_RING_DIR)/rtl/*.sv,tb/tcf_tb.sv) || { \
	  echo "RING RESET UNMENDED FAIL: the bench does not build, see $(METAL_RING_DIR)/logs/build.log"; exit 1; }
	NO_BUILD=1 INIT=base CASES=$(METAL_CASES) $(call metal_runner,ring_reset_unmended,logs) \
	  $(METAL_RING_RUN) || true
	$(call metal_ring_control,ring_reset_unmended,$(METAL_RING_DIR)/logs/control.log)
	@log=$(METAL_RING_DIR)/logs/$(METAL_RING_RUN).log; \
	control=$(METAL_RING_DIR)/logs/control.log; \
	line=$$(grep -m1 -E '^(MISMATCH|ERROR)' $$log); \
	if ! grep -q '^BENCH FAIL' $$log || grep -q '^ERROR' $$log || ! echo "$$line" | grep -qE '$(METAL_RING_MISMATCH)'; then \
	  echo "RING RESET UNMENDED FAIL: $(METAL_RING_RUN) with +min_ring_reset does not fail on a read after" \
	       "the ring reset, see $$log"; exit 1; \
	elif ! grep -q '^BENCH PASS' $$control; then \
	  echo "RING RESET UNMENDED FAIL: $(METAL_RING_RUN) without +min_ring_reset fails too, see $$control"; exit 1; \
	else \
	  echo "$$line"; \
	  echo "RING RESET UNMENDED PASS: $(METAL_RING_RUN) fails on the unmended RTL through a read after a ring" \
	       "reset alone, and passes without +min_ring_reset"; \
	fi

# Leave the including makefile's default goal alone
.DEFAULT_GOAL := $(METAL_BENCH_SAVED_GOAL)
