#!/usr/bin/env bash
# ============================================================================
# run_bench.sh : build the tcf_top testbench and run every test
# ============================================================================

set -u
cd "$(dirname "$0")/.."

OBJ_DIR=${OBJ_DIR:-build/bench/obj}
LOG_DIR=${LOG_DIR:-build/bench/logs}
PERIOD_NS=${PERIOD_NS:-1.25}
JOBS=${JOBS:-2}
DESIGN_FILES=${DESIGN_FILES:-"rtl/*.sv tb/models/*.sv"}
INIT=${INIT:-"base ones"}
FRAME_DIR=${FRAME_DIR:-build/model/frame}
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
    [reset_both]="+test=reset_both +seed=3"
    [reset_xfer]="+test=reset_xfer"
    [warpstress]="+test=warpstress"
    [frame]="+test=frame +cases=$(dirname "$FRAME_DIR") +case=$(basename "$FRAME_DIR") +watchdog_cycles=2500000"
)
ORDER="workload stalls window sameword frames skips ring reset_core reset_ring reset_both reset_xfer warpstress"

if [ $# -gt 0 ]; then
    ORDER="$*"
fi

# Start values of every variable without a reset value
declare -A START_VALUES=(
    [zeros]="+verilator+rand+reset+0"
    [ones]="+verilator+rand+reset+1"
    [random]="+verilator+rand+reset+2"
)

start_values() {
    local name=$1 init=$2
    if [ "$init" = base ]; then
        [ "$name" = reset_both ] && echo "${START_VALUES[random]}" || echo "${START_VALUES[zeros]}"
    else
        echo "${START_VALUES[$init]}"
    fi
}

for init in $INIT; do
    if [ "$init" != base ] && [ -z "${START_VALUES[$init]:-}" ]; then
        echo "unknown INIT value $init (base, zeros, ones or random)"
        exit 1
    fi
done

# ============================================================================
# Build
# ============================================================================

if [ -z "${NO_BUILD:-}" ]; then
    start=$(date +%s.%N)
    # BENCH_PROBES builds the assertions that reach into dut
    # shellcheck disable=SC2086
    verilator --binary --timing -j "$JOBS" --threads 1 -Wno-fatal -Wno-lint -Wno-style -DBENCH_PROBES \
        --top-module tcf_tb --Mdir "$OBJ_DIR" -o tcf_tb \
        $DESIGN_FILES tb/tcf_tb.sv > "$LOG_DIR/build.log" 2>&1 || {
        tail -40 "$LOG_DIR/build.log"
        echo "build failed, see $LOG_DIR/build.log"
        exit 1
    }
    printf "%-18s %7.1f s\n" build "$(echo "$(date +%s.%N) - $start" | bc)"
fi
[ -n "${BUILD_ONLY:-}" ] && exit 0

# ============================================================================
# Run
# ============================================================================

failed=0
total_start=$(date +%s.%N)
for init in $INIT; do
    for name in $ORDER; do
        args=${RUNS[$name]:-"+test=$name"}
        [ -n "${CASES:-}" ] && [ "$name" != frame ] && args="$args +cases=$CASES"
        args="$args $(start_values "$name" "$init")"
        label=$name
        log=$LOG_DIR/$name.log
        if [ "$init" != base ]; then
            label=$name.$init
            log=$LOG_DIR/$name.$init.log
        fi

        start=$(date +%s.%N)
        # shellcheck disable=SC2086
        "$OBJ_DIR/tcf_tb" $args "+period_ns=$PERIOD_NS" > "$log" 2>&1
        elapsed=$(echo "$(date +%s.%N) - $start" | bc)

        if grep -q "^BENCH PASS" "$log" && ! grep -q "BENCH FAIL" "$log"; then
            result=PASS
        else
            result=FAIL
            failed=$((failed + 1))
        fi
        figures=$(grep "^FIGURE" "$log" | awk '{printf "%s=%s ", $2, $3}')
        printf "%-18s %7.1f s  %s  %s\n" "$label" "$elapsed" "$result" "$figures"
    done
done
printf "%-18s %7.1f s  %d failed\n" total "$(echo "$(date +%s.%N) - $total_start" | bc)" "$failed"
[ "$failed" -eq 0 ]
