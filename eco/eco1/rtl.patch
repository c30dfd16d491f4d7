--- a/rtl/cfar_ahb_regs.v
+++ b/rtl/cfar_ahb_regs.v
@@ -82,7 +82,7 @@
   // ADDRESS PHASE
   reg       data_valid;
   reg       data_write;
-  reg [5:0] data_select;                // CTRL, STATUS, WINDOW, SCALE, MAP_ROWS, HIT_COUNT
+  reg [6:0] data_select;                // CTRL, STATUS, WINDOW, SCALE, MAP_ROWS, HIT_COUNT, IDENT
 
   wire [9:0] word = haddr[11:2];
 
@@ -90,7 +90,7 @@
     if (reset) begin
       data_valid <= 1'b0;
       data_write <= 1'b0;
-      data_select <= 6'd0;
+      data_select <= 7'd0;
     end else if (hready) begin
       data_valid <= hsel & htrans[1];
       data_write <= hwrite;
@@ -100,6 +100,7 @@
       data_select[3] <= word == 10'd3;
       data_select[4] <= word == 10'd4;
       data_select[5] <= word == 10'd5;
+      data_select[6] <= word == 10'd6;
     end
   end
 
@@ -332,11 +333,25 @@
 
   wire pending = crossing_busy | pending_seen;
 
+  // IDENTIFICATION
+  localparam [15:0] DESIGN_CODE = 16'hCFA0;
+  wire [15:0] revision_bits;
+
+  cfar_revision #(
+    .VALUE ({8'd1, 8'd2})
+  ) revision (
+    .revision (revision_bits)
+  );
+
   // READ DATA
-  assign hrdata = {32{read_phase & data_select[1]}} & {27'd0, config_error, frame_error, map_done, pending, armed_seen}
-                | {32{read_phase & data_select[2]}} & window
-                | {32{read_phase & data_select[3]}} & {16'd0, scale}
-                | {32{read_phase & data_select[4]}} & {22'd0, map_rows}
-                | {32{read_phase & data_select[5]}} & {12'd0, hit_count};
+  // Kept as a named net, so that the layout ECO can copy the logic from here to hrdata alone and leave
+  // the release 1.1 read mux as it is.
+  (* keep *) wire [31:0] base_read_data = {32{read_phase & data_select[1]}} & {27'd0, config_error, frame_error, map_done, pending, armed_seen}
+                                        | {32{read_phase & data_select[2]}} & window
+                                        | {32{read_phase & data_select[3]}} & {16'd0, scale}
+                                        | {32{read_phase & data_select[4]}} & {22'd0, map_rows}
+                                        | {32{read_phase & data_select[5]}} & {12'd0, hit_count};
+
+  assign hrdata = base_read_data | ({32{read_phase & data_select[6]}} & {DESIGN_CODE, revision_bits});
 
 endmodule
