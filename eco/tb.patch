# ============================================================================
# tb.patch : bench runner folders, eco_ring with the ring checks
# ============================================================================
--- a/tb/run_bench.sh
+++ b/tb/run_bench.sh
@@ -4,13 +4,14 @@
 # ============================================================================
 
 set -u
-cd "$(dirname "$0")/.."
+cd "${BENCH_ROOT:-$(dirname "$0")/..}"
 
 OBJ_DIR=${OBJ_DIR:-build/bench/obj}
 LOG_DIR=${LOG_DIR:-build/bench/logs}
 PERIOD_NS=${PERIOD_NS:-1.25}
 JOBS=${JOBS:-2}
 DESIGN_FILES=${DESIGN_FILES:-"rtl/*.sv tb/models/*.sv"}
+BENCH_TB=${BENCH_TB:-tb/tcf_tb.sv}
 INIT=${INIT:-"base ones"}
 FRAME_DIR=${FRAME_DIR:-build/model/frame}
 mkdir -p "$OBJ_DIR" "$LOG_DIR"
@@ -73,7 +74,7 @@
     # shellcheck disable=SC2086
     verilator --binary --timing -j "$JOBS" --threads 1 -Wno-fatal -Wno-lint -Wno-style -DBENCH_PROBES \
         --top-module tcf_tb --Mdir "$OBJ_DIR" -o tcf_tb \
-        $DESIGN_FILES tb/tcf_tb.sv > "$LOG_DIR/build.log" 2>&1 || {
+        $DESIGN_FILES "$BENCH_TB" > "$LOG_DIR/build.log" 2>&1 || {
         tail -40 "$LOG_DIR/build.log"
         echo "build failed, see $LOG_DIR/build.log"
         exit 1
--- a/tb/tcf_tb.sv
+++ b/tb/tcf_tb.sv
@@ -1263,8 +1263,8 @@
             "reset_ring": run_reset_ring();
             "reset_both": run_reset_both();
             "reset_xfer": run_reset_xfer();
-            "ring": begin
-                run_case("ring");
+            "ring", "eco_ring": begin
+                run_case(test_name);
                 ring_directed();
             end
             default: run_case(case_folder != "" ? case_folder : test_name);
