diff -ru a/rtl/cfar.v b/rtl/cfar.v
--- a/rtl/cfar.v
+++ b/rtl/cfar.v
@@ -47,6 +47,8 @@
   // RESETS
   wire core_reset;
   wire bus_reset;
+  // Each domain's own reset asserts with its pin and clears that domain. The views of the other domain's reset are
+  // used as logic terms in a domain that keeps running, so they assert and release at that domain's clock edges.
   wire core_bus_reset;                  // bus reset seen on clk_core
   wire bus_core_reset;                  // core reset seen on hclk
 
@@ -64,14 +66,18 @@
     .reset     (bus_reset)
   );
 
-  cfar_reset_sync core_bus_reset_sync (
+  cfar_reset_sync #(
+    .ASYNC_ASSERT (0)
+  ) core_bus_reset_sync (
     .clock     (clk_core),
     .reset_n   (hresetn),
     .scan_mode (scan_mode),
     .reset     (core_bus_reset)
   );
 
-  cfar_reset_sync bus_core_reset_sync (
+  cfar_reset_sync #(
+    .ASYNC_ASSERT (0)
+  ) bus_core_reset_sync (
     .clock     (hclk),
     .reset_n   (rst_core_n),
     .scan_mode (scan_mode),
diff -ru a/rtl/cfar_ahb_regs.v b/rtl/cfar_ahb_regs.v
--- a/rtl/cfar_ahb_regs.v
+++ b/rtl/cfar_ahb_regs.v
@@ -4,7 +4,7 @@
 ) (
   input  wire                              clock,
   input  wire                              reset,
-  input  wire                              peer_reset,     // core reset seen in this domain
+  input  wire                              peer_reset,     // core reset seen in this domain, at hclk edges
   input  wire                              test_enable,
 
   // AHB-LITE
@@ -43,8 +43,6 @@
   localparam CO_MAX = (TRAIN_SPAN - 1) / 2;
   localparam CW = $clog2(CO_MAX + 1);
   localparam [7:0] OUTER_BINS_LIMIT = CO_MAX;
-  localparam [CW-1:0] DEFAULT_OUTER_BINS = 8;
-  localparam [CW-1:0] DEFAULT_GUARD_BINS = 2;
 
   // CROSSING SYNCHRONIZERS
   wire acknowledge_seen;
@@ -180,8 +178,9 @@
 
   // COMMAND CROSSING
   // STOP wins over START. Every CTRL write waits while the crossing is busy
-  // or the core is in reset, so commands keep their order and hreadyout
-  // does not depend on hwdata.
+  // or hclk sees the core in reset, so commands keep their order and
+  // hreadyout does not depend on hwdata. peer_reset changes only at hclk
+  // edges, so hreadyout does too, apart from the bus reset's own assertion.
   wire crossing_busy = command_request | acknowledge_seen;
   wire send_stop = hwdata[1];
   wire send_start = hwdata[0] & !hwdata[1] & settings_valid;
@@ -203,10 +202,14 @@
     end
   end
 
+  // The command type and the held set change only when a command is taken,
+  // and the bus reset neither clears them nor selects their next value. The
+  // core can still capture them for a few clk_core edges after hresetn
+  // falls, and a take at the edge where bus_reset asserts must load them
+  // whole, since its request may go out. Both are unknown until the first
+  // command.
   always @(posedge clock) begin
-    if (reset) begin
-      command_start <= 1'b0;
-    end else if (command_take) begin
+    if (command_take) begin
       command_start <= send_start;
     end
   end
@@ -215,34 +218,26 @@
 
   cfar_clock_gate held_gate (
     .clock       (clock),
-    .enable      (start_take | reset),
+    .enable      (start_take),
     .test_enable (test_enable),
     .gated_clock (held_clock)
   );
 
   always @(posedge held_clock) begin
-    if (reset) begin
-      command_outer_rows <= 3'd3;
-      command_guard_rows <= 3'd1;
-      command_outer_bins <= DEFAULT_OUTER_BINS;
-      command_guard_bins <= DEFAULT_GUARD_BINS;
-      command_scale <= 16'd0;
-      command_map_rows <= 10'd512;
-    end else begin
-      command_outer_rows <= outer_rows[2:0];
-      command_guard_rows <= guard_rows[2:0];
-      command_outer_bins <= outer_bins[CW-1:0];
-      command_guard_bins <= guard_bins[CW-1:0];
-      command_scale <= scale;
-      command_map_rows <= map_rows;
-    end
+    command_outer_rows <= outer_rows[2:0];
+    command_guard_rows <= guard_rows[2:0];
+    command_outer_bins <= outer_bins[CW-1:0];
+    command_guard_bins <= guard_bins[CW-1:0];
+    command_scale <= scale;
+    command_map_rows <= map_rows;
   end
 
   // EVENT CAPTURE
-  // The core drops its event requests as soon as its view of the bus reset
-  // asserts, and that view ends before bus_reset does. A request seen high
-  // when bus_reset ends is therefore new and is taken; only after a core
-  // reset must a request first be seen low.
+  // The core drops its event requests at the edge where its view of the bus
+  // reset asserts, and that view ends before bus_reset does. A request seen
+  // high when bus_reset ends is therefore new and is taken; only after a core
+  // reset must a request first be seen low. peer_reset changes only at hclk
+  // edges, so every sink of done_capture sees the same value at an edge.
   reg  done_low_seen;
   reg  error_low_seen;
   wire done_capture = done_seen & !done_acknowledge & done_low_seen & !peer_reset;
@@ -353,7 +348,7 @@
   wire [15:0] revision_bits;
 
   cfar_revision #(
-    .VALUE ({8'd1, 8'd3})
+    .VALUE ({8'd1, 8'd4})
   ) revision (
     .revision (revision_bits)
   );
diff -ru a/rtl/cfar_core_control.v b/rtl/cfar_core_control.v
--- a/rtl/cfar_core_control.v
+++ b/rtl/cfar_core_control.v
@@ -4,7 +4,7 @@
 ) (
   input  wire                              clock,
   input  wire                              reset,
-  input  wire                              peer_reset,     // bus reset seen in this domain
+  input  wire                              peer_reset,     // bus reset seen in this domain, at clk_core edges
   input  wire                              test_enable,
 
   // COMMAND CROSSING
diff -ru a/rtl/cfar_reset_sync.v b/rtl/cfar_reset_sync.v
--- a/rtl/cfar_reset_sync.v
+++ b/rtl/cfar_reset_sync.v
@@ -1,5 +1,9 @@
-// Reset synchronizer with asynchronous assertion and synchronous release.
-module cfar_reset_sync (
+// Reset synchronizer. With ASYNC_ASSERT set (a domain's own reset) the reset asserts asynchronously and releases
+// after two edges of the clock. With it clear (a domain's view of the other domain's reset) the flops take the pin at
+// their D pins, so the view asserts and releases only at edges of the clock, two or three edges after the pin.
+module cfar_reset_sync #(
+  parameter ASYNC_ASSERT = 1
+) (
   input  wire clock,
   input  wire reset_n,
   input  wire scan_mode,
@@ -9,20 +13,29 @@
   reg stage_first;
   reg stage_second;
 
-  // Under scan_mode the synchronizer's own asynchronous reset is held inactive: the bypass below hands the reset
-  // pin to the domain directly, and the synchronizer keeps its state. Test modes then have no recovery or removal
-  // arc from the reset pin to these two flops.
+  // Under scan_mode the pin is held inactive at the flops: the bypass below hands the reset pin to the domain
+  // directly. Test modes then have no recovery or removal arc from the reset pin to these two flops, and no path from
+  // it to their D pins.
   wire sync_reset_n = reset_n | scan_mode;
 
-  always @(posedge clock or negedge sync_reset_n) begin
-    if (!sync_reset_n) begin
-      stage_first <= 1'b0;
-      stage_second <= 1'b0;
-    end else begin
-      stage_first <= 1'b1;
-      stage_second <= stage_first;
+  generate
+    if (ASYNC_ASSERT) begin : asynchronous
+      always @(posedge clock or negedge sync_reset_n) begin
+        if (!sync_reset_n) begin
+          stage_first <= 1'b0;
+          stage_second <= 1'b0;
+        end else begin
+          stage_first <= 1'b1;
+          stage_second <= stage_first;
+        end
+      end
+    end else begin : synchronous
+      always @(posedge clock) begin
+        stage_first <= sync_reset_n;
+        stage_second <= stage_first;
+      end
     end
-  end
+  endgenerate
 
   // SCAN BYPASS
   assign reset = scan_mode ? !reset_n : !stage_second;
