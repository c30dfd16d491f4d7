diff -ru a/tests/reset_x/reset_x_tb.v b/tests/reset_x/reset_x_tb.v
--- a/tests/reset_x/reset_x_tb.v
+++ b/tests/reset_x/reset_x_tb.v
@@ -121,6 +121,8 @@
   integer row;
   integer beat;
   reg ident_ok = 1'b0;
+  reg status_ok = 1'b1;
+  reg [31:0] reset_status;
 
   // Both resets low from power-up for their minimum length (16 ns), then a 7-row map.
   initial begin
@@ -133,6 +135,14 @@
     checking = 1'b1;
     #100.0;
 
+    // STATUS, DONE_OVERRUN included, at its reset value
+    ahb_read(12'h004);
+    reset_status = read_data;
+    if (reset_status !== 32'h00000000) begin
+      status_ok = 1'b0;
+      $display("RESET_X FAIL: STATUS read %h after reset, expected 00000000", reset_status);
+    end
+
     ahb_write(12'h010, 32'd7);
     ahb_write(12'h000, 32'd1);
     #200.0;
@@ -151,13 +161,20 @@
     s_axis_tvalid = 1'b0;
     #100.0;
 
+    // one map done, so MAP_DONE is set and DONE_OVERRUN is not
+    ahb_read(12'h004);
+    if (^read_data === 1'bx || read_data[5] !== 1'b0) begin
+      status_ok = 1'b0;
+      $display("RESET_X FAIL: STATUS read %h after one map, expected DONE_OVERRUN 0 and no unknown bit", read_data);
+    end
+
     // IDENT from the tie-cell models
     ahb_read(12'h018);
-    ident_ok = read_data === 32'hCFA00102;
-    if (!ident_ok) $display("RESET_X FAIL: IDENT read %h, expected cfa00102", read_data);
+    ident_ok = read_data === 32'hCFA00103;
+    if (!ident_ok) $display("RESET_X FAIL: IDENT read %h, expected cfa00103", read_data);
 
     if (!tlast_seen) $display("RESET_X FAIL: no tlast after a 7-row map, so the map was not taken");
-    if (unknown == 0 && tlast_seen && ident_ok) $display("RESET_X PASS: control outputs known from %0.1f ns to %0.1f ns, IDENT %h", 28.2, $realtime, read_data);
+    if (unknown == 0 && tlast_seen && ident_ok && status_ok) $display("RESET_X PASS: control outputs known from %0.1f ns to %0.1f ns, STATUS %h after reset, IDENT %h", 28.2, $realtime, reset_status, read_data);
     else $display("RESET_X FAIL: %0d edges with an unknown control output", unknown);
     $finish;
   end
diff -ru a/tests/reset_x/run.sh b/tests/reset_x/run.sh
--- a/tests/reset_x/run.sh
+++ b/tests/reset_x/run.sh
@@ -4,11 +4,11 @@
 # This copy lives in the source tree under build/, so it runs from the project root and takes its own
 # files from beside it.
 source_dir=$(dirname "$0")/../..
-design=designs/cfar_eco1.json
+design=designs/cfar_eco2.json
 [ -f "$design" ] || { echo "RESET_X FAIL: $design not found, run from the project root"; exit 1; }
 
 rtl_dir=${1:-$source_dir/rtl}
-build_dir=build/cfar_eco1/reset_x
+build_dir=build/cfar_eco2/reset_x
 cell_dir=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
 cell_models="$cell_dir/asap7sc7p5t_SEQ_RVT_TT_220101.v $cell_dir/asap7sc7p5t_SIMPLE_RVT_TT_201020.v"
 mkdir -p "$build_dir"
