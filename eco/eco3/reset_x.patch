diff -ru a/tests/reset_x/reset_x_tb.v b/tests/reset_x/reset_x_tb.v
--- a/tests/reset_x/reset_x_tb.v
+++ b/tests/reset_x/reset_x_tb.v
@@ -170,8 +170,8 @@
 
     // IDENT from the tie-cell models
     ahb_read(12'h018);
-    ident_ok = read_data === 32'hCFA00103;
-    if (!ident_ok) $display("RESET_X FAIL: IDENT read %h, expected cfa00103", read_data);
+    ident_ok = read_data === 32'hCFA00104;
+    if (!ident_ok) $display("RESET_X FAIL: IDENT read %h, expected cfa00104", read_data);
 
     if (!tlast_seen) $display("RESET_X FAIL: no tlast after a 7-row map, so the map was not taken");
     if (unknown == 0 && tlast_seen && ident_ok && status_ok) $display("RESET_X PASS: control outputs known from %0.1f ns to %0.1f ns, STATUS %h after reset, IDENT %h", 28.2, $realtime, reset_status, read_data);
diff -ru a/tests/reset_x/run.sh b/tests/reset_x/run.sh
--- a/tests/reset_x/run.sh
+++ b/tests/reset_x/run.sh
@@ -4,11 +4,11 @@
 # This copy lives in the source tree under build/, so it runs from the project root and takes its own
 # files from beside it.
 source_dir=$(dirname "$0")/../..
-design=designs/cfar_eco2.json
+design=designs/cfar_eco3.json
 [ -f "$design" ] || { echo "RESET_X FAIL: $design not found, run from the project root"; exit 1; }
 
 rtl_dir=${1:-$source_dir/rtl}
-build_dir=build/cfar_eco2/reset_x
+build_dir=build/cfar_eco3/reset_x
 cell_dir=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
 cell_models="$cell_dir/asap7sc7p5t_SEQ_RVT_TT_220101.v $cell_dir/asap7sc7p5t_SIMPLE_RVT_TT_201020.v"
 mkdir -p "$build_dir"
