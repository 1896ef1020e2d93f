# ============================================================================
# regs_bench.mk : late-drop flag testbench of tcf_top_regs
# ============================================================================

REGS_BENCH_SAVED_GOAL := $(.DEFAULT_GOAL)

REGS_BENCH_DIR   := build/regs_bench
REGS_BENCH_RTL   := build/metal/src/rtl
REGS_BENCH_TB    := tb/tcf_top_regs_tb.sv
REGS_BENCH_MODEL := tb/models/ICGx2_ASAP7_75t_R.sv
REGS_BENCH_UNITS := tcf_top_regs.sv tcf_top_counter.sv tcf_clock_gate.sv
REGS_BENCH_FAULT ?= tests/cases/late_drop_clear_wins.patch
REGS_BENCH_LIMIT ?= 60

.PHONY: regs-bench regs-bench-bad

# ============================================================================
# Build and run
# ============================================================================

# Bench in $(REGS_BENCH_DIR)/$(1) on the RTL in $(2), with the log of the
# run in $(REGS_BENCH_DIR)/$(1)/run.log and its exit status in run.status
define regs_bench_run
	@command -v verilator > /dev/null || { echo "REGS BENCH FAIL: verilator not found"; exit 1; }
	@for file in $(addprefix $(2)/,$(REGS_BENCH_UNITS)) $(REGS_BENCH_MODEL) $(REGS_BENCH_TB); do \
	  test -f $$file || { echo "REGS BENCH FAIL: $$file is missing"; exit 1; }; \
	done
	rm -rf $(REGS_BENCH_DIR)/$(1)/obj $(REGS_BENCH_DIR)/$(1)/run.log $(REGS_BENCH_DIR)/$(1)/run.status
	mkdir -p $(REGS_BENCH_DIR)/$(1)
	verilator --binary --timing -j 2 --threads 1 -Wno-fatal -Wno-lint -Wno-style \
	  --top-module tcf_top_regs_tb --Mdir $(REGS_BENCH_DIR)/$(1)/obj -o tcf_top_regs_tb \
	  $(addprefix $(2)/,$(REGS_BENCH_UNITS)) $(REGS_BENCH_MODEL) $(REGS_BENCH_TB) \
	  > $(REGS_BENCH_DIR)/$(1)/build.log 2>&1 || { \
	  tail -20 $(REGS_BENCH_DIR)/$(1)/build.log; \
	  echo "REGS BENCH FAIL: build failed, see $(REGS_BENCH_DIR)/$(1)/build.log"; exit 1; }
	timeout $(REGS_BENCH_LIMIT) $(REGS_BENCH_DIR)/$(1)/obj/tcf_top_regs_tb \
	  > $(REGS_BENCH_DIR)/$(1)/run.log 2>&1; echo $$? > $(REGS_BENCH_DIR)/$(1)/run.status
	@grep -E '^(INFO|ERROR|REGS BENCH)' $(REGS_BENCH_DIR)/$(1)/run.log || true
endef

# ============================================================================
# Release 1.2 RTL
# ============================================================================

regs-bench:
	@$(MAKE) --no-print-directory metal-rtl || { echo "REGS BENCH FAIL: make metal-rtl failed"; exit 1; }
	$(call regs_bench_run,good,$(REGS_BENCH_RTL))
	@log=$(REGS_BENCH_DIR)/good/run.log; status=$$(cat $(REGS_BENCH_DIR)/good/run.status); \
	if test "$$status" = 0 && grep -q '^REGS BENCH PASS' $$log && ! grep -q -E '^ERROR|REGS BENCH FAIL' $$log; then \
	  echo "REGS BENCH PASS: $(REGS_BENCH_RTL)"; \
	else \
	  echo "REGS BENCH FAIL: exit status $$status, see $$log"; exit 1; \
	fi

# ============================================================================
# Planted fault
# ============================================================================

# The fault lets a TOP_STATUS read clear the flag over a drop counted at the
# same edge. The bench must fail, and its first error must be that case.
regs-bench-bad:
	@test -f $(REGS_BENCH_FAULT) || { echo "REGS BENCH BAD FAIL: $(REGS_BENCH_FAULT) is missing"; exit 1; }
	@$(MAKE) --no-print-directory metal-rtl || { echo "REGS BENCH BAD FAIL: make metal-rtl failed"; exit 1; }
	rm -rf $(REGS_BENCH_DIR)/bad
	mkdir -p $(REGS_BENCH_DIR)/bad
	cp -r $(REGS_BENCH_RTL) $(REGS_BENCH_DIR)/bad/rtl
	patch --batch --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- -p1 -d $(REGS_BENCH_DIR)/bad \
	  < $(REGS_BENCH_FAULT) || { echo "REGS BENCH BAD FAIL: $(REGS_BENCH_FAULT) does not apply"; exit 1; }
	$(call regs_bench_run,bad,$(REGS_BENCH_DIR)/bad/rtl)
	@log=$(REGS_BENCH_DIR)/bad/run.log; status=$$(cat $(REGS_BENCH_DIR)/bad/run.status); \
	first=$$(grep -m1 '^ERROR' $$log); \
	if test "$$status" = 124; then \
	  echo "REGS BENCH BAD FAIL: the bench timed out, see $$log"; exit 1; \
	elif test "$$status" != 0 && grep -q '^REGS BENCH FAIL' $$log && ! grep -q '^REGS BENCH PASS' $$log \
	     && test "$${first#ERROR (a) same-edge }" != "$$first"; then \
	  echo "REGS BENCH BAD PASS: $(REGS_BENCH_FAULT) stopped by $$first"; \
	else \
	  echo "REGS BENCH BAD FAIL: exit status $$status, first error $${first:-none}, see $$log"; exit 1; \
	fi

# Leave the including makefile's default goal alone
.DEFAULT_GOAL := $(REGS_BENCH_SAVED_GOAL)
