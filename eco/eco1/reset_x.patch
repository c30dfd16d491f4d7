diff -ru a/tests/reset_x/reset_x_tb.v b/tests/reset_x/reset_x_tb.v
--- a/tests/reset_x/reset_x_tb.v
+++ b/tests/reset_x/reset_x_tb.v
@@ -96,8 +96,31 @@
     end
   endtask
 
+  // AHB READ
+  // The data phase is sampled half a cycle in, before the next edge ends it.
+  reg [31:0] read_data;
+
+  task ahb_read(input [11:0] address);
+    begin
+      @(posedge hclk);
+      #0.5;
+      hsel = 1'b1;
+      htrans = 2'b10;
+      hwrite = 1'b0;
+      haddr = address;
+      @(posedge hclk);
+      while (hreadyout !== 1'b1) @(posedge hclk);
+      #0.5;
+      hsel = 1'b0;
+      htrans = 2'b00;
+      read_data = hrdata;
+      @(posedge hclk);
+    end
+  endtask
+
   integer row;
   integer beat;
+  reg ident_ok = 1'b0;
 
   // Both resets low from power-up for their minimum length (16 ns), then a 7-row map.
   initial begin
@@ -128,8 +151,13 @@
     s_axis_tvalid = 1'b0;
     #100.0;
 
+    // IDENT from the tie-cell models
+    ahb_read(12'h018);
+    ident_ok = read_data === 32'hCFA00102;
+    if (!ident_ok) $display("RESET_X FAIL: IDENT read %h, expected cfa00102", read_data);
+
     if (!tlast_seen) $display("RESET_X FAIL: no tlast after a 7-row map, so the map was not taken");
-    if (unknown == 0 && tlast_seen) $display("RESET_X PASS: control outputs known from %0.1f ns to %0.1f ns", 28.2, $realtime);
+    if (unknown == 0 && tlast_seen && ident_ok) $display("RESET_X PASS: control outputs known from %0.1f ns to %0.1f ns, IDENT %h", 28.2, $realtime, read_data);
     else $display("RESET_X FAIL: %0d edges with an unknown control output", unknown);
     $finish;
   end
diff -ru a/tests/reset_x/run.sh b/tests/reset_x/run.sh
--- a/tests/reset_x/run.sh
+++ b/tests/reset_x/run.sh
@@ -1,22 +1,30 @@
 #!/bin/bash
 set -u
-cd "$(dirname "$0")/../.."
 
-rtl_dir=${1:-rtl}
-build_dir=build/reset_x
-cell_model=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
+# This copy lives in the source tree under build/, so it runs from the project root and takes its own
+# files from beside it.
+source_dir=$(dirname "$0")/../..
+design=designs/cfar_eco1.json
+[ -f "$design" ] || { echo "RESET_X FAIL: $design not found, run from the project root"; exit 1; }
+
+rtl_dir=${1:-$source_dir/rtl}
+build_dir=build/cfar_eco1/reset_x
+cell_dir=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
+cell_models="$cell_dir/asap7sc7p5t_SEQ_RVT_TT_220101.v $cell_dir/asap7sc7p5t_SIMPLE_RVT_TT_201020.v"
 mkdir -p "$build_dir"
 
 for tool in iverilog vvp python3; do
     command -v "$tool" >/dev/null || { echo "RESET_X FAIL: $tool is not installed"; exit 1; }
 done
-[ -f "$cell_model" ] || { echo "RESET_X FAIL: kit cell model $cell_model missing"; exit 1; }
+for cell_model in $cell_models; do
+    [ -f "$cell_model" ] || { echo "RESET_X FAIL: kit cell model $cell_model missing"; exit 1; }
+done
 
-# RTL sources in the order of design.json, taken from the chosen directory
-sources=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))" | sed "s#rtl/#$rtl_dir/#g")
+# RTL sources in the order of the design file, taken from the chosen directory
+sources=$(python3 -c "import json, os, sys; print(' '.join(os.path.join(sys.argv[2], os.path.basename(name)) for name in json.load(open(sys.argv[1]))['files']))" "$design" "$rtl_dir")
 
-if ! iverilog -g2012 -s reset_x_tb -o "$build_dir/reset_x.vvp" tests/reset_x/reset_x_tb.v $sources \
-        sim/fakeram_256x128.v "$cell_model" > "$build_dir/build.log" 2>&1; then
+if ! iverilog -g2012 -s reset_x_tb -o "$build_dir/reset_x.vvp" "$source_dir/tests/reset_x/reset_x_tb.v" $sources \
+        "$source_dir/sim/fakeram_256x128.v" $cell_models > "$build_dir/build.log" 2>&1; then
     grep -v "sorry: ifnone" "$build_dir/build.log"
     echo "RESET_X FAIL: build"
     exit 1
