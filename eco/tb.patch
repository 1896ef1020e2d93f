# ============================================================================
# tb.patch : bench runner with its own root and build folders
# ============================================================================
--- a/tb/run_bench.sh
+++ b/tb/run_bench.sh
@@ -4,10 +4,10 @@
 # ============================================================================
 
 set -u
-cd "$(dirname "$0")/.."
+cd "${BENCH_ROOT:-$(dirname "$0")/..}"
 
-OBJ_DIR=build/bench/obj
-LOG_DIR=build/bench/logs
+OBJ_DIR=${OBJ_DIR:-build/bench/obj}
+LOG_DIR=${LOG_DIR:-build/bench/logs}
 PERIOD_NS=${PERIOD_NS:-1.25}
 JOBS=${JOBS:-2}
 DESIGN_FILES=${DESIGN_FILES:-"rtl/*.sv tb/models/*.sv"}
