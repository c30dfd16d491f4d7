--- a/rtl/cfar_ahb_regs.v
+++ b/rtl/cfar_ahb_regs.v
@@ -331,6 +331,21 @@
     end
   end
 
+  // DONE_OVERRUN is set by a map done that finds MAP_DONE still set and not cleared at the same edge, since the
+  // previous map's HIT_COUNT is then lost. It is kept through a core reset.
+  reg done_overrun;
+  wire done_overrun_set = done_capture & map_done & !(status_write & hwdata[2]);
+
+  always @(posedge clock) begin
+    if (reset) begin
+      done_overrun <= 1'b0;
+    end else if (done_overrun_set) begin
+      done_overrun <= 1'b1;
+    end else if (status_write & hwdata[5]) begin
+      done_overrun <= 1'b0;
+    end
+  end
+
   wire pending = crossing_busy | pending_seen;
 
   // IDENTIFICATION
@@ -338,7 +353,7 @@
   wire [15:0] revision_bits;
 
   cfar_revision #(
-    .VALUE ({8'd1, 8'd2})
+    .VALUE ({8'd1, 8'd3})
   ) revision (
     .revision (revision_bits)
   );
@@ -352,6 +367,7 @@
                                         | {32{read_phase & data_select[4]}} & {22'd0, map_rows}
                                         | {32{read_phase & data_select[5]}} & {12'd0, hit_count};
 
-  assign hrdata = base_read_data | ({32{read_phase & data_select[6]}} & {DESIGN_CODE, revision_bits});
+  assign hrdata = base_read_data | ({32{read_phase & data_select[6]}} & {DESIGN_CODE, revision_bits})
+                | {26'd0, read_phase & data_select[1] & done_overrun, 5'd0};
 
 endmodule
