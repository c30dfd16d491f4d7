--- a/tb/cfar_tb.sv
+++ b/tb/cfar_tb.sv
@@ -11,6 +11,7 @@
   localparam real RESET_NS = 16.0;
   localparam logic [31:0] WINDOW_DEFAULT = 32'h0208_0103;
   localparam logic [31:0] MAP_ROWS_DEFAULT = 32'd512;
+  localparam logic [31:0] IDENT_VALUE = 32'hCFA0_0102;   // design code, major 1, minor 2
 
   // REGISTER MAP
   localparam logic [11:0] ADDR_CTRL = 12'h000;
@@ -19,6 +20,7 @@
   localparam logic [11:0] ADDR_SCALE = 12'h00C;
   localparam logic [11:0] ADDR_MAP_ROWS = 12'h010;
   localparam logic [11:0] ADDR_HIT_COUNT = 12'h014;
+  localparam logic [11:0] ADDR_IDENT = 12'h018;
   localparam logic [31:0] CTRL_START = 32'h1;
   localparam logic [31:0] CTRL_STOP = 32'h2;
   localparam int ARMED = 0;
@@ -430,6 +432,12 @@
     grace_until = $realtime + GRACE_NS;
   end
 
+  // hrdata is 0 from the fall of hresetn, not only from the next hclk edge, so a read in its data phase is cut
+  always @(negedge hresetn) begin : bus_reset_read_data
+    #(0.01);
+    if (powered_up && !hresetn && hrdata !== 32'h0) fail($sformatf("hrdata %h just after hresetn falls", hrdata));
+  end
+
   // SCOREBOARD MODEL
   function automatic void model_core_reset();
     expect_queue.delete();
@@ -871,6 +879,11 @@
     return op;
   endfunction
 
+  function automatic void add_op(ahb_op_t op);
+    ahb_ops[ahb_count] = op;
+    ahb_count++;
+  endfunction
+
   function automatic void drive_address(ahb_op_t op);
     hsel = !op.other;
     htrans = op.transfer;
@@ -1591,7 +1604,7 @@
     settings_t set = make_settings(3, 1, 8, 2, 0, 7);
     settings_t next = make_settings(4, 2, 12, 5, 0, 9);
     settings_t invalid [15];
-    logic [11:0] unused [12];
+    logic [11:0] unused [19];
     poll_enable = 0;
 
     // reset values
@@ -1601,6 +1614,7 @@
     expect_register(ADDR_SCALE, '1, '0, "SCALE reset");
     expect_register(ADDR_MAP_ROWS, '1, MAP_ROWS_DEFAULT, "MAP_ROWS reset");
     expect_register(ADDR_HIT_COUNT, '1, '0, "HIT_COUNT reset");
+    expect_register(ADDR_IDENT, '1, IDENT_VALUE, "IDENT reset");
     find_train_span();
 
     // read and write access, unused bits and offsets
@@ -1623,7 +1637,25 @@
     ahb_write(ADDR_CTRL, 32'hFFFF_FFFC);
     expect_register(ADDR_CTRL, '1, '0, "CTRL reads zero");
     expect_register(ADDR_STATUS, '1, '0, "CTRL write without command bits");
-    unused = '{12'h018, 12'h01C, 12'h020, 12'h03C, 12'h108, 12'h20C, 12'h310, 12'h400, 12'h800, 12'hA14, 12'hFF8, 12'hFFC};
+
+    // IDENT ignores writes, and they reach no other register
+    ahb_write(ADDR_IDENT, 32'hFFFF_FFFF);
+    expect_register(ADDR_IDENT, '1, IDENT_VALUE, "IDENT after writing ones");
+    ahb_write(ADDR_IDENT, ~IDENT_VALUE);
+    expect_register(ADDR_IDENT, '1, IDENT_VALUE, "IDENT after writing its complement");
+    ahb_write(ADDR_IDENT, 32'h0000_0000);
+    expect_register(ADDR_IDENT, '1, IDENT_VALUE, "IDENT after writing zero");
+    expect_register(ADDR_CTRL, '1, '0, "CTRL after IDENT writes");
+    expect_register(ADDR_STATUS, '1, '0, "STATUS after IDENT writes");
+    expect_register(ADDR_WINDOW, '1, 32'h5AA5_C33C, "WINDOW after IDENT writes");
+    expect_register(ADDR_SCALE, '1, 32'h0000_A5C3, "SCALE after IDENT writes");
+    expect_register(ADDR_MAP_ROWS, '1, 32'h0000_0155, "MAP_ROWS after IDENT writes");
+    expect_register(ADDR_HIT_COUNT, '1, '0, "HIT_COUNT after IDENT writes");
+
+    // The list holds every word one address bit away from IDENT and its complement, so a decode of word 6
+    // that drops or flips a bit reads IDENT at one of them.
+    unused = '{12'h01C, 12'h020, 12'h03C, 12'h108, 12'h20C, 12'h310, 12'h400, 12'h800, 12'hA14, 12'hFF8, 12'hFFC,
+               12'h038, 12'h058, 12'h098, 12'h118, 12'h218, 12'h418, 12'h818, 12'hFE4};
     foreach (unused[index]) begin
       ahb_write(unused[index], 32'hFFFF_FFFF);
       expect_register(unused[index], '1, '0, "unused offset");
@@ -1632,6 +1664,7 @@
     expect_register(ADDR_SCALE, '1, 32'h0000_A5C3, "SCALE after unused offsets");
     expect_register(ADDR_MAP_ROWS, '1, 32'h0000_0155, "MAP_ROWS after unused offsets");
     expect_register(ADDR_STATUS, '1, '0, "STATUS after unused offsets");
+    expect_register(ADDR_IDENT, '1, IDENT_VALUE, "IDENT after unused offsets");
 
     // narrow transfers act on the whole word
     bus_acquire();
@@ -1644,6 +1677,23 @@
     ahb_run();
     if (ahb_results[1] !== 32'h0000_1357)
       fail($sformatf("byte write then halfword read of SCALE gives %h", ahb_results[1]));
+    ahb_count = 0;
+    add_op(make_op(0, ADDR_IDENT | 12'h1, '0));
+    ahb_ops[0].size = 3'b000;
+    add_op(make_op(0, ADDR_IDENT | 12'h2, '0));
+    ahb_ops[1].size = 3'b001;
+    add_op(make_op(0, ADDR_IDENT | 12'h3, '0));
+    ahb_ops[2].size = 3'b000;
+    add_op(make_op(1, ADDR_IDENT | 12'h3, 32'hFF00_0000));
+    ahb_ops[3].size = 3'b000;
+    add_op(make_op(0, ADDR_IDENT, '0));
+    ahb_ops[4].size = 3'b001;
+    add_op(make_op(0, ADDR_SCALE, '0));
+    ahb_run();
+    if (ahb_results[0] !== IDENT_VALUE || ahb_results[1] !== IDENT_VALUE || ahb_results[2] !== IDENT_VALUE ||
+        ahb_results[4] !== IDENT_VALUE || ahb_results[5] !== 32'h0000_1357)
+      fail($sformatf("narrow reads of IDENT give %h %h %h, after a byte write %h, then SCALE %h", ahb_results[0],
+                     ahb_results[1], ahb_results[2], ahb_results[4], ahb_results[5]));
 
     // back-to-back write and read of each register
     ahb_count = 6;
@@ -1657,6 +1707,32 @@
     if (ahb_results[1] !== window_word(set) || ahb_results[3] !== 32'h777 || ahb_results[5] !== 32'd7)
       fail($sformatf("back-to-back write and read give %h %h %h", ahb_results[1], ahb_results[3], ahb_results[5]));
 
+    // back-to-back accesses around IDENT, which must not reach the data phase before or after its own
+    ahb_count = 0;
+    add_op(make_op(1, ADDR_SCALE, 32'h0000_0888));
+    add_op(make_op(0, ADDR_IDENT, '0));
+    add_op(make_op(0, ADDR_SCALE, '0));
+    add_op(make_op(1, ADDR_IDENT, 32'hFFFF_FFFF));
+    add_op(make_op(0, ADDR_IDENT, '0));
+    add_op(make_op(0, 12'h01C, '0));
+    add_op(make_op(0, ADDR_IDENT, '0));
+    add_op(make_op(0, ADDR_HIT_COUNT, '0));
+    add_op(make_op(1, ADDR_IDENT, 32'h0000_0000));
+    add_op(make_op(0, ADDR_WINDOW, '0));
+    add_op(make_op(0, ADDR_IDENT, '0));
+    add_op(make_op(0, ADDR_MAP_ROWS, '0));
+    add_op(make_op(0, ADDR_IDENT, '0));
+    add_op(make_op(0, ADDR_IDENT, '0));
+    add_op(make_op(0, ADDR_STATUS, '0));
+    ahb_run();
+    if (ahb_results[1] !== IDENT_VALUE || ahb_results[2] !== 32'h888 || ahb_results[4] !== IDENT_VALUE ||
+        ahb_results[5] !== 32'h0 || ahb_results[6] !== IDENT_VALUE || ahb_results[7] !== 32'h0 ||
+        ahb_results[9] !== window_word(set) || ahb_results[10] !== IDENT_VALUE || ahb_results[11] !== 32'd7 ||
+        ahb_results[12] !== IDENT_VALUE || ahb_results[13] !== IDENT_VALUE || ahb_results[14] !== 32'h0)
+      fail($sformatf("back-to-back around IDENT: IDENT %h %h %h %h %h %h, SCALE %h 0x01C %h HIT_COUNT %h WINDOW %h MAP_ROWS %h STATUS %h",
+                     ahb_results[1], ahb_results[4], ahb_results[6], ahb_results[10], ahb_results[12], ahb_results[13],
+                     ahb_results[2], ahb_results[5], ahb_results[7], ahb_results[9], ahb_results[11], ahb_results[14]));
+
     // haddr[1:0] ignored, SEQ taken, BUSY ignored
     ahb_count = 4;
     ahb_ops[0] = make_op(1, ADDR_SCALE | 12'h3, 32'h0000_0999);
@@ -1669,6 +1745,22 @@
     ahb_run();
     if (ahb_results[1] !== window_word(set) || ahb_results[3] !== 32'h999)
       fail($sformatf("unaligned, SEQ and BUSY transfers give WINDOW %h SCALE %h", ahb_results[1], ahb_results[3]));
+    ahb_count = 0;
+    add_op(make_op(0, ADDR_IDENT | 12'h3, '0));
+    ahb_ops[0].transfer = 2'b11;
+    add_op(make_op(0, ADDR_IDENT | 12'h1, '0));
+    ahb_ops[1].transfer = 2'b01;
+    add_op(make_op(0, ADDR_SCALE | 12'h2, '0));
+    add_op(make_op(1, ADDR_IDENT | 12'h2, 32'hFFFF_FFFF));
+    ahb_ops[3].transfer = 2'b11;
+    add_op(make_op(0, ADDR_WINDOW | 12'h1, '0));
+    ahb_ops[4].transfer = 2'b11;
+    add_op(make_op(0, ADDR_IDENT | 12'h2, '0));
+    ahb_run();
+    if (ahb_results[0] !== IDENT_VALUE || ahb_results[2] !== 32'h999 || ahb_results[4] !== window_word(set) ||
+        ahb_results[5] !== IDENT_VALUE)
+      fail($sformatf("unaligned SEQ and BUSY transfers at IDENT give IDENT %h %h, SCALE %h WINDOW %h", ahb_results[0],
+                     ahb_results[5], ahb_results[2], ahb_results[4]));
 
     // an IDLE transfer and another subordinate's wait states are ignored
     ahb_count = 3;
@@ -1717,6 +1809,10 @@
       if (ahb_waits[0] != 0) fail($sformatf("START with invalid set %0d took %0d wait states", index, ahb_waits[0]));
       hclk_cycles(30);
       expect_register(ADDR_STATUS, '1, 32'h10, $sformatf("STATUS after invalid set %0d", index));
+      if (index == 0) begin
+        ahb_write(ADDR_IDENT, 32'hFFFF_FFFF);
+        expect_register(ADDR_STATUS, '1, 32'h10, "CONFIG_ERROR after writing ones to IDENT");
+      end
       ahb_write(ADDR_STATUS, 32'h10);
       expect_register(ADDR_STATUS, '1, 32'h0, "CONFIG_ERROR cleared by writing one");
     end
@@ -1732,6 +1828,9 @@
     set.scale = scale_for(set, 1.5);
     start_idle(set);
     expect_register(ADDR_STATUS, '1, 32'h1, "armed");
+    ahb_write(ADDR_IDENT, 32'hFFFF_FFFF);
+    hclk_cycles(30);
+    expect_register(ADDR_STATUS, '1, 32'h1, "armed after writing ones to IDENT");
     write_settings(invalid[3]);
     ahb_write(ADDR_CTRL, CTRL_START);
     hclk_cycles(30);
@@ -1806,17 +1905,21 @@
       end
     join
 
-    // two STARTs back to back while the core waits for a map, the second held for the crossing
+    // Two STARTs back to back while the core waits for a map, the second held for the crossing. The IDENT
+    // read behind them waits in its address phase through the hold.
     core_cycles(200);
     bus_acquire();
     hclk_sync();
-    ahb_count = 2;
+    ahb_count = 3;
     ahb_ops[0] = make_op(1, ADDR_CTRL, CTRL_START);
     ahb_ops[1] = make_op(1, ADDR_CTRL, CTRL_START);
+    ahb_ops[2] = make_op(0, ADDR_IDENT, '0);
     ahb_run();
     bus_release();
     model_command(COMMAND_START, next);
     if (ahb_waits[1] == 0) fail("a second START while the crossing is busy took no wait states");
+    if (ahb_results[2] !== IDENT_VALUE || ahb_waits[2] != 0)
+      fail($sformatf("IDENT behind a held START reads %h with %0d wait states", ahb_results[2], ahb_waits[2]));
     wait_status(PENDING, 0, "two STARTs");
 
     // STOP then START within one map, so the core stays armed and takes the new set
@@ -1907,13 +2010,16 @@
           @(posedge clk_core);
           bus_acquire();
           hclk_sync();
-          ahb_count = round == 2 ? 1 : 2;
+          ahb_count = round == 2 ? 1 : 3;
           ahb_ops[0] = round == 2 ? make_op(1, ADDR_CTRL, CTRL_START) : make_op(0, ADDR_WINDOW, '0);
           ahb_ops[1] = make_op(0, ADDR_STATUS, '0);
+          ahb_ops[2] = make_op(0, ADDR_IDENT, '0);
           ahb_run();
           bus_release();
           if (round != 2 && ahb_results[1][1:0] !== 2'b00)
             fail($sformatf("STATUS %h right after core reset", ahb_results[1]));
+          if (round != 2 && ahb_results[2] !== IDENT_VALUE)
+            fail($sformatf("IDENT right after core reset reads %h", ahb_results[2]));
           if (round == 2) begin
             model_command(COMMAND_START, set);
             wait_status(PENDING, 0, "START right after core reset");
@@ -1947,15 +2053,17 @@
             wait (!rst_core_n);
             bus_acquire();
             hclk_sync();
-            ahb_count = 2;
+            ahb_count = 3;
             ahb_ops[0] = make_op(0, ADDR_WINDOW, '0);
-            ahb_ops[1] = make_op(1, ADDR_CTRL, CTRL_START);
+            ahb_ops[1] = make_op(0, ADDR_IDENT, '0);
+            ahb_ops[2] = make_op(1, ADDR_CTRL, CTRL_START);
             ahb_run();
             start_done = $realtime;
             bus_release();
           end
         join
         if (ahb_results[0] !== window_word(set)) fail($sformatf("WINDOW during core reset reads %h", ahb_results[0]));
+        if (ahb_results[1] !== IDENT_VALUE) fail($sformatf("IDENT during core reset reads %h", ahb_results[1]));
         if (start_done < reset_rise_time) fail("START written during core reset was taken before the reset ended");
         model_command(COMMAND_START, set);
         wait_status(PENDING, 0, "START held through core reset");
@@ -1988,8 +2096,30 @@
           poll_enable = 0;
           bus_acquire();
           fork
-            bus_reset_pulse(RESET_NS);
             begin
+              hclk_cycles(5 + round);
+              bus_reset_pulse(RESET_NS);
+            end
+            begin
+              // IDENT reads back to back, cut by the reset in the data phase of one of them
+              int completed = 0;
+              hclk_sync();
+              ahb_count = 0;
+              for (int index = 0; index < 12; index++) begin
+                add_op(make_op(0, ADDR_IDENT | 12'(index % 4), '0));
+                ahb_times[index] = 0.0;
+              end
+              ahb_run();
+              for (int index = 0; index < 12; index++) begin
+                if (ahb_times[index] == 0.0) continue;
+                completed++;
+                if (ahb_results[index] !== IDENT_VALUE)
+                  fail($sformatf("IDENT read %0d before hresetn falls gives %h", index, ahb_results[index]));
+              end
+              if (ahb_ok || completed < 2)
+                fail($sformatf("bench: %0d of 12 IDENT reads completed before the bus reset, expected 2 to 11",
+                               completed));
+
               // a write whose address phase falls in reset is ignored
               wait (!hresetn);
               hclk_sync();
@@ -1998,22 +2128,33 @@
               ahb_run();
             end
           join
-          // the first address phase taken is at the third hclk edge after hresetn rises
+          // The first address phase taken is at the third hclk edge after hresetn rises. IDENT is read
+          // first in round 1 and last in round 0.
           @(posedge hclk);
           @(posedge hclk);
           #(hclk_drive);
-          ahb_count = 6;
-          ahb_ops[0] = make_op(0, ADDR_WINDOW, '0);
-          ahb_ops[1] = make_op(0, ADDR_SCALE, '0);
-          ahb_ops[2] = make_op(0, ADDR_MAP_ROWS, '0);
-          ahb_ops[3] = make_op(0, ADDR_HIT_COUNT, '0);
-          ahb_ops[4] = make_op(1, ADDR_SCALE, 32'h0000_0123);
-          ahb_ops[5] = make_op(0, ADDR_SCALE, '0);
+          ahb_count = 0;
+          if (round == 1) add_op(make_op(0, ADDR_IDENT, '0));
+          add_op(make_op(0, ADDR_WINDOW, '0));
+          add_op(make_op(0, ADDR_SCALE, '0));
+          add_op(make_op(0, ADDR_MAP_ROWS, '0));
+          add_op(make_op(0, ADDR_HIT_COUNT, '0));
+          add_op(make_op(1, ADDR_SCALE, 32'h0000_0123));
+          add_op(make_op(0, ADDR_SCALE, '0));
+          if (round == 0) add_op(make_op(0, ADDR_IDENT, '0));
           ahb_run();
-          if (ahb_results[0] !== WINDOW_DEFAULT || ahb_results[1] !== 32'h0 || ahb_results[2] !== MAP_ROWS_DEFAULT ||
-              ahb_results[3] !== 32'h0 || ahb_results[5] !== 32'h123)
-            fail($sformatf("after bus reset WINDOW %h SCALE %h MAP_ROWS %h HIT_COUNT %h, SCALE written %h",
-                           ahb_results[0], ahb_results[1], ahb_results[2], ahb_results[3], ahb_results[5]));
+          begin
+            int first = round == 1 ? 1 : 0;
+            int ident = round == 1 ? 0 : 6;
+            if (ahb_results[first] !== WINDOW_DEFAULT || ahb_results[first + 1] !== 32'h0 ||
+                ahb_results[first + 2] !== MAP_ROWS_DEFAULT || ahb_results[first + 3] !== 32'h0 ||
+                ahb_results[first + 5] !== 32'h123)
+              fail($sformatf("after bus reset WINDOW %h SCALE %h MAP_ROWS %h HIT_COUNT %h, SCALE written %h",
+                             ahb_results[first], ahb_results[first + 1], ahb_results[first + 2],
+                             ahb_results[first + 3], ahb_results[first + 5]));
+            if (ahb_results[ident] !== IDENT_VALUE)
+              fail($sformatf("IDENT in transfer %0d after bus reset reads %h", ident + 1, ahb_results[ident]));
+          end
           bus_release();
           hclk_cycles(12);
           expect_register(ADDR_STATUS, 32'h1F, 32'h01, "STATUS after bus reset");
@@ -2066,10 +2207,13 @@
       join
       drain_masks();
       hclk_cycles(20);
-      ahb_count = 2;
+      ahb_count = 3;
       ahb_ops[0] = make_op(0, ADDR_STATUS, '0);
       ahb_ops[1] = make_op(0, ADDR_HIT_COUNT, '0);
+      ahb_ops[2] = make_op(0, ADDR_IDENT, '0);
       ahb_run();
+      if (ahb_results[2] !== IDENT_VALUE)
+        fail($sformatf("IDENT after a bus reset near a map end reads %h", ahb_results[2]));
       if (early == 0 && (ahb_results[0][MAP_DONE] !== 1'b0 || ahb_results[1] !== 32'h0))
         fail($sformatf("map done at the second core edge after hresetn rises: STATUS %h HIT_COUNT %0d, expected lost",
                        ahb_results[0], ahb_results[1]));
@@ -2092,15 +2236,16 @@
     bus_acquire();
     scan_mode = 1'b1;
     both_reset_pulse(RESET_NS);
-    ahb_count = 3;
+    ahb_count = 4;
     ahb_ops[0] = make_op(1, ADDR_SCALE, 32'h0000_0CAB);
     ahb_ops[1] = make_op(0, ADDR_SCALE, '0);
     ahb_ops[2] = make_op(0, ADDR_STATUS, '0);
+    ahb_ops[3] = make_op(0, ADDR_IDENT, '0);
     ahb_run();
     bus_release();
-    if (ahb_results[1] !== 32'h0000_0CAB || ahb_results[2] !== 32'h0)
-      fail($sformatf("scan mode, first transfer after hresetn rises: SCALE %h STATUS %h", ahb_results[1],
-                     ahb_results[2]));
+    if (ahb_results[1] !== 32'h0000_0CAB || ahb_results[2] !== 32'h0 || ahb_results[3] !== IDENT_VALUE)
+      fail($sformatf("scan mode, first transfer after hresetn rises: SCALE %h STATUS %h IDENT %h", ahb_results[1],
+                     ahb_results[2], ahb_results[3]));
     poll_enable = 1;
     start_idle(set);
     expect_register(ADDR_STATUS, 32'h3, 32'h1, "START in scan mode");
@@ -2108,6 +2253,7 @@
     hclk_cycles(4);
     expect_register(ADDR_STATUS, 32'h3, 32'h0, "core reset in scan mode");
     expect_register(ADDR_SCALE, '1, set.scale, "SCALE kept through a core reset in scan mode");
+    expect_register(ADDR_IDENT, '1, IDENT_VALUE, "IDENT after a core reset in scan mode");
 
     // SYNCHRONIZER STATE UNDER SCAN MODE
     // A reset pin pulsed under scan_mode must leave the synchronizer flops set. scan_mode falls 0.2 ns after
@@ -2123,13 +2269,16 @@
     reset_rise_time = $realtime;
     #(0.2);
     scan_mode = 1'b0;
-    ahb_count = 2;
+    ahb_count = 3;
     ahb_ops[0] = make_op(1, ADDR_SCALE, 32'h0000_0ACE);
     ahb_ops[1] = make_op(0, ADDR_SCALE, '0);
+    ahb_ops[2] = make_op(0, ADDR_IDENT, '0);
     ahb_run();
     if (ahb_results[1] !== 32'h0000_0ACE)
       fail($sformatf("write at the first hclk edge after scan_mode falls, hresetn pulsed in scan mode: SCALE %h",
                      ahb_results[1]));
+    if (ahb_results[2] !== IDENT_VALUE)
+      fail($sformatf("IDENT after hresetn pulsed in scan mode reads %h", ahb_results[2]));
     bus_release();
     write_settings(set);
 
@@ -2212,6 +2361,8 @@
         end
       join
       hclk_cycles(4);
+      expect_register(ADDR_IDENT, '1, IDENT_VALUE, $sformatf("IDENT after reset kind %0d at offset %0d of a command",
+                                                            kind, offset));
       if (kind != 1 && start_taken && start_done < reset_fall_time) begin
         // a START taken before the core reset is lost, and nothing arms without a new one
         model_uncertain = 0;
@@ -2241,6 +2392,8 @@
       if (kind != 1) model_uncertain = 1;
       reset_of_kind(kind);
       hclk_cycles(4);
+      expect_register(ADDR_IDENT, '1, IDENT_VALUE, $sformatf("IDENT after reset kind %0d at offset %0d of a map done",
+                                                            kind, offset));
       if (kind == 1) begin
         write_settings(set);
       end else begin
@@ -2330,7 +2483,10 @@
     hclk_cycles(4);
     powered_up = 1;
     poll_enable = 1;
-    if (test_name != "registers") find_train_span();
+    if (test_name != "registers") begin
+      expect_register(ADDR_IDENT, '1, IDENT_VALUE, "IDENT after the power-up resets");
+      find_train_span();
+    end
 
     case (test_name)
       "workload": test_workload();
