#!/usr/bin/env bash
# ============================================================================
# run_bench.sh : build the tcf_top testbench and run every test
# ============================================================================

set -u
cd "$(dirname "$0")/.."

OBJ_DIR=build/bench/obj
LOG_DIR=build/bench/logs
PERIOD_NS=${PERIOD_NS:-1.25}
JOBS=${JOBS:-2}
DESIGN_FILES=${DESIGN_FILES:-"rtl/*.sv tb/models/*.sv"}
mkdir -p "$OBJ_DIR" "$LOG_DIR"

# ============================================================================
# Runs
# ============================================================================

declare -A RUNS=(
    [workload]="+test=workload"
    [stalls]="+test=stalls"
    [window]="+test=window"
    [sameword]="+test=sameword"
    [frames]="+test=frames"
    [skips]="+test=skips"
    [ring]="+test=ring"
    [reset_core]="+test=reset_core"
    [reset_ring]="+test=reset_ring"
    [reset_both]="+test=reset_both +verilator+rand+reset+2 +seed=3"
    [reset_xfer]="+test=reset_xfer"
)
ORDER="workload stalls window sameword frames skips ring reset_core reset_ring reset_both reset_xfer"

if [ $# -gt 0 ]; then
    ORDER="$*"
fi

# ============================================================================
# Build
# ============================================================================

if [ -z "${NO_BUILD:-}" ]; then
    start=$(date +%s.%N)
    # shellcheck disable=SC2086
    verilator --binary --timing -j "$JOBS" --threads 1 -Wno-fatal -Wno-lint -Wno-style \
        --top-module tcf_tb --Mdir "$OBJ_DIR" -o tcf_tb \
        $DESIGN_FILES tb/tcf_tb.sv > "$LOG_DIR/build.log" 2>&1 || {
        tail -40 "$LOG_DIR/build.log"
        echo "build failed, see $LOG_DIR/build.log"
        exit 1
    }
    printf "%-12s %7.1f s\n" build "$(echo "$(date +%s.%N) - $start" | bc)"
fi

# ============================================================================
# Run
# ============================================================================

failed=0
total_start=$(date +%s.%N)
for name in $ORDER; do
    args=${RUNS[$name]:-"+test=$name"}
    [ -n "${CASES:-}" ] && args="$args +cases=$CASES"
    start=$(date +%s.%N)
    # shellcheck disable=SC2086
    "$OBJ_DIR/tcf_tb" $args "+period_ns=$PERIOD_NS" > "$LOG_DIR/$name.log" 2>&1
    elapsed=$(echo "$(date +%s.%N) - $start" | bc)
    if grep -q "^BENCH PASS" "$LOG_DIR/$name.log" && ! grep -q "BENCH FAIL" "$LOG_DIR/$name.log"; then
        result=PASS
    else
        result=FAIL
        failed=$((failed + 1))
    fi
    figures=$(grep "^FIGURE" "$LOG_DIR/$name.log" | awk '{printf "%s=%s ", $2, $3}')
    printf "%-12s %7.1f s  %s  %s\n" "$name" "$elapsed" "$result" "$figures"
done
printf "%-12s %7.1f s  %d failed\n" total "$(echo "$(date +%s.%N) - $total_start" | bc)" "$failed"
[ "$failed" -eq 0 ]
