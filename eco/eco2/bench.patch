--- a/tb/cfar_tb.sv
+++ b/tb/cfar_tb.sv
@@ -11,7 +11,7 @@
   localparam real RESET_NS = 16.0;
   localparam logic [31:0] WINDOW_DEFAULT = 32'h0208_0103;
   localparam logic [31:0] MAP_ROWS_DEFAULT = 32'd512;
-  localparam logic [31:0] IDENT_VALUE = 32'hCFA0_0102;   // design code, major 1, minor 2
+  localparam logic [31:0] IDENT_VALUE = 32'hCFA0_0103;   // design code, major 1, minor 3
 
   // REGISTER MAP
   localparam logic [11:0] ADDR_CTRL = 12'h000;
@@ -28,6 +28,7 @@
   localparam int MAP_DONE = 2;
   localparam int FRAME_ERROR = 3;
   localparam int CONFIG_ERROR = 4;
+  localparam int DONE_OVERRUN = 5;
 
   // BENCH LIMITS
   localparam int LATE_LIMIT = 24;              // cycles a late mask beat is waited for
@@ -338,6 +339,7 @@
   int core_resets = 0;
   realtime reset_fall_time = 0.0;
   realtime reset_rise_time = 0.0;
+  realtime done_raised = 0.0;                  // tlast of the last map
 
   // CLOCKS
   task automatic run_clocks();
@@ -480,6 +482,10 @@
     record.raised = $realtime;
     record.optional = in_bus_reset || in_core_reset || ($realtime < grace_until);
     event_list.push_back(record);
+    if (is_done) begin
+      done_raised = $realtime;
+      note_capture(record.optional);
+    end
   endfunction
 
   function automatic void frame_error(string reason);
@@ -858,6 +864,123 @@
     end
   end
 
+  // STATUS MODEL
+  // A map done lands in STATUS at an hclk edge up to EVENT_REACH_NS after its tlast, so MAP_DONE and
+  // DONE_OVERRUN are modelled with a flag for known. A map done that may find MAP_DONE set leaves DONE_OVERRUN
+  // unknown until it has landed and STATUS is read again. Every STATUS read is judged where the bit is known.
+  typedef struct {
+    realtime raised;
+    realtime latest;
+    bit optional;
+    bit risky;
+    bit cleared;
+  } capture_t;
+
+  capture_t captures [$];
+  bit model_map_done = 0;
+  bit map_done_known = 1;
+  bit model_overrun = 0;
+  bit overrun_known = 1;
+  int hclk_edge = 0;
+  int release_edges = 0;                       // hclk edges since hresetn rose
+  bit status_phase = 0;
+  bit status_phase_write = 0;
+  bit status_phase_unsure = 0;
+  int overrun_checks = 0;
+  int overrun_unknown = 0;
+
+  function automatic bit risky_pending();
+    foreach (captures[index]) if (captures[index].risky) return 1;
+    return 0;
+  endfunction
+
+  function automatic void set_map_done(bit known, bit value);
+    map_done_known = known;
+    model_map_done = value;
+  endfunction
+
+  function automatic void set_overrun(bit known, bit value);
+    overrun_known = known;
+    model_overrun = value;
+  endfunction
+
+  function automatic void note_capture(bit optional);
+    capture_t entry;
+    entry.raised = $realtime;
+    entry.latest = $realtime + (optional ? GRACE_NS : EVENT_REACH_NS);
+    entry.optional = optional;
+    entry.risky = !map_done_known || model_map_done || captures.size() > 0;
+    entry.cleared = 0;
+    captures.push_back(entry);
+    set_map_done(0, 0);
+    if (entry.risky) set_overrun(0, 0);
+  endfunction
+
+  function automatic void expire_captures();
+    capture_t entry;
+    while (captures.size() > 0 && captures[0].latest < $realtime) begin
+      entry = captures.pop_front();
+      if (captures.size() == 0 && !entry.optional && !entry.cleared) set_map_done(1, 1);
+    end
+  endfunction
+
+  // With one map done on its way that cannot overrun, MAP_DONE read as 1 can only be that done.
+  function automatic void observe_status(logic [31:0] status);
+    if (overrun_known) begin
+      overrun_checks++;
+      if (status[DONE_OVERRUN] !== model_overrun)
+        fail($sformatf("STATUS %h: DONE_OVERRUN %b, expected %b", status, status[DONE_OVERRUN], model_overrun));
+      set_overrun(1, status[DONE_OVERRUN]);
+    end else begin
+      overrun_unknown++;
+      if (!risky_pending()) set_overrun(1, status[DONE_OVERRUN]);
+    end
+    if (captures.size() == 0) begin
+      set_map_done(1, status[MAP_DONE]);
+    end else if (captures.size() == 1 && !captures[0].risky && status[MAP_DONE]) begin
+      void'(captures.pop_front());
+      set_map_done(1, 1);
+    end
+  endfunction
+
+  // The first two hclk edges after hresetn rises are still in reset unless scan_mode bypassed the
+  // synchronizer, so a write taken there leaves the model unknown.
+  always @(posedge hclk) begin : status_monitor
+    bit unsure;
+    bit complete;
+    hclk_edge++;
+    release_edges = hresetn ? release_edges + 1 : 0;
+    unsure = release_edges <= 2;
+    if (!hresetn) begin
+      set_map_done(captures.size() == 0, 0);
+      set_overrun(1, 0);
+      status_phase = 0;
+    end else begin
+      complete = status_phase && hready === 1'b1;
+      if (powered_up && complete && !status_phase_write && !status_phase_unsure) observe_status(hrdata);
+      expire_captures();
+      if (complete && status_phase_write && status_phase_unsure) begin
+        set_map_done(0, 0);
+        set_overrun(0, 0);
+      end else if (complete && status_phase_write) begin
+        if (hwdata[MAP_DONE]) begin
+          foreach (captures[index]) captures[index].cleared = 1;
+          if (captures.size() == 0) set_map_done(1, 0);
+        end
+        if (hwdata[DONE_OVERRUN] && !risky_pending()) set_overrun(1, 0);
+      end
+      if (unsure) begin
+        set_map_done(captures.size() == 0, 0);
+        set_overrun(1, 0);
+      end
+      if (hready === 1'b1) begin
+        status_phase = hsel && htrans[1] && haddr[11:2] == ADDR_STATUS[11:2];
+        status_phase_write = hwrite;
+        status_phase_unsure = unsure;
+      end
+    end
+  end
+
   task automatic bus_acquire();
     while (bus_busy) @(posedge hclk);
     bus_busy = 1;
@@ -991,6 +1114,10 @@
   function automatic void events_reset_begin();
     grace_until = 1.0e12;
     for (int index = 0; index < event_list.size(); index++) event_list[index].optional = 1;
+    foreach (captures[index]) begin
+      captures[index].optional = 1;
+      if (captures[index].latest < $realtime + GRACE_NS) captures[index].latest = $realtime + GRACE_NS;
+    end
   endfunction
 
   function automatic void match_done(int hits);
@@ -1068,6 +1195,8 @@
     end
   endfunction
 
+  // HIT_COUNT is read before MAP_DONE is cleared. A map done that lands between the two then sets
+  // DONE_OVERRUN, where the other order would lose its count unseen.
   task automatic poll_events();
     logic [31:0] status;
     logic [31:0] hits;
@@ -1091,6 +1220,13 @@
         if (status[FRAME_ERROR]) match_frame(read_time, ahb_times[0]);
       end
     end
+
+    // DONE_OVERRUN cleared on its own, after MAP_DONE
+    if (ahb_ok && status[DONE_OVERRUN]) begin
+      ahb_count = 1;
+      ahb_ops[0] = make_op(1, ADDR_STATUS, 1 << DONE_OVERRUN);
+      ahb_run();
+    end
     bus_release();
   endtask
 
@@ -1241,6 +1377,8 @@
     $display("maps started %0d, completed %0d, reported %0d, framing errors %0d, mask beats %0d, hits %0d",
              maps_started, maps_completed, maps_reported, frame_errors, beats_checked, hits_seen);
     $display("SRAM reads checked %0d, banks known %0d", reads_checked, bank_of.size());
+    $display("STATUS reads with DONE_OVERRUN judged %0d, unknown to the model %0d", overrun_checks, overrun_unknown);
+    if (overrun_checks == 0) fail("no STATUS read had a known DONE_OVERRUN to judge");
     if (error_count > 0) begin
       $display("BENCH FAIL %0d errors in %s", error_count, test_name);
     end else begin
@@ -1941,7 +2079,7 @@
     wait_events_settled();
     poll_enable = 0;
     hclk_cycles(100);
-    expect_register(ADDR_STATUS, 32'h1F, 32'h01, "STATUS after the maps");
+    expect_register(ADDR_STATUS, 32'h3F, 32'h01, "STATUS after the maps");
     poll_enable = 1;
 
     // A START waits in the core and a STOP follows near the map end. A STOP request that reaches the
@@ -1985,8 +2123,33 @@
     end
   endtask
 
+  // Two maps with MAP_DONE left set and each count read in the handler's order, so the second map done is an
+  // overrun. The second map has other data, so that HIT_COUNT tells the two apart.
+  task automatic make_overrun(settings_t set);
+    logic [31:0] hits;
+    fork
+      begin
+        core_sync();
+        send_map(set.map_rows);
+        fill_map(NOISE, set.map_rows, 2000);
+        send_map(set.map_rows);
+      end
+      begin
+        wait_status(MAP_DONE, 1, "first map done of an overrun");
+        ahb_read(ADDR_HIT_COUNT, hits);
+        match_done(int'(hits));
+      end
+    join
+    drain_masks();
+    hclk_cycles(24);
+    expect_register(ADDR_STATUS, 32'h3F, 32'h25, "second map done with MAP_DONE left set");
+    ahb_read(ADDR_HIT_COUNT, hits);
+    match_done(int'(hits));
+  endtask
+
   task automatic test_core_reset();
     settings_t set = make_settings(4, 2, co_max, 4, 0, 12);
+    logic [31:0] hits;
     set.scale = scale_for(set, 1.5);
     fill_map(NOISE, 12, 3000);
     start_idle(set);
@@ -2073,6 +2236,33 @@
     core_sync();
     send_map(12);
     drain_masks();
+
+    // DONE_OVERRUN KEPT THROUGH A CORE RESET
+    wait_events_settled();
+    poll_enable = 0;
+    ahb_write(ADDR_STATUS, (1 << MAP_DONE) | (1 << DONE_OVERRUN));
+    make_overrun(set);
+    ahb_read(ADDR_HIT_COUNT, hits);
+    core_reset_pulse(RESET_NS);
+    hclk_cycles(4);
+    expect_register(ADDR_STATUS, 32'h3F, 32'h24, "MAP_DONE and DONE_OVERRUN after a core reset");
+    expect_register(ADDR_HIT_COUNT, '1, hits, "HIT_COUNT after a core reset");
+    ahb_write(ADDR_STATUS, 1 << DONE_OVERRUN);
+    expect_register(ADDR_STATUS, 32'h3F, 32'h04, "DONE_OVERRUN written after a core reset");
+
+    // the first map done after the reset, with MAP_DONE still set
+    start_idle(set);
+    fill_map(NOISE, 12, 3000);
+    core_sync();
+    send_map(12);
+    drain_masks();
+    hclk_cycles(24);
+    expect_register(ADDR_STATUS, 32'h3F, 32'h25, "map done after a core reset with MAP_DONE left set");
+    ahb_read(ADDR_HIT_COUNT, hits);
+    match_done(int'(hits));
+    ahb_write(ADDR_STATUS, (1 << MAP_DONE) | (1 << DONE_OVERRUN));
+    expect_register(ADDR_STATUS, 32'h3F, 32'h01, "STATUS written after a core reset");
+    poll_enable = 1;
   endtask
 
   task automatic test_bus_reset();
@@ -2157,7 +2347,7 @@
           end
           bus_release();
           hclk_cycles(12);
-          expect_register(ADDR_STATUS, 32'h1F, 32'h01, "STATUS after bus reset");
+          expect_register(ADDR_STATUS, 32'h3F, 32'h01, "STATUS after bus reset");
           poll_enable = 1;
           write_settings(other);
         end
@@ -2307,6 +2497,52 @@
     send_map(set.map_rows);
     drain_masks();
     wait_events_settled();
+
+    // DONE_OVERRUN CLEARED BY A BUS RESET
+    // STATUS is read back to back while hresetn falls, so the reset cuts one read in its data phase.
+    poll_enable = 0;
+    ahb_write(ADDR_STATUS, (1 << MAP_DONE) | (1 << DONE_OVERRUN));
+    make_overrun(set);
+    bus_acquire();
+    fork
+      begin
+        hclk_cycles(5);
+        bus_reset_pulse(RESET_NS);
+      end
+      begin
+        int completed = 0;
+        hclk_sync();
+        ahb_count = 0;
+        for (int index = 0; index < 12; index++) begin
+          add_op(make_op(0, ADDR_STATUS, '0));
+          ahb_times[index] = 0.0;
+        end
+        ahb_run();
+        for (int index = 0; index < 12; index++) begin
+          if (ahb_times[index] == 0.0) continue;
+          completed++;
+          if (ahb_results[index] !== 32'h25)
+            fail($sformatf("STATUS read %0d before hresetn falls gives %h, expected 00000025", index,
+                           ahb_results[index]));
+        end
+        if (ahb_ok || completed < 2)
+          fail($sformatf("bench: %0d of 12 STATUS reads completed before the bus reset, expected 2 to 11",
+                         completed));
+      end
+    join
+    @(posedge hclk);
+    @(posedge hclk);
+    #(hclk_drive);
+    ahb_count = 2;
+    ahb_ops[0] = make_op(0, ADDR_STATUS, '0);
+    ahb_ops[1] = make_op(0, ADDR_HIT_COUNT, '0);
+    ahb_run();
+    bus_release();
+    if (ahb_results[0] !== 32'h01 || ahb_results[1] !== 32'h0)
+      fail($sformatf("after a bus reset with DONE_OVERRUN set: STATUS %h HIT_COUNT %h, expected 00000001 0",
+                     ahb_results[0], ahb_results[1]));
+    write_settings(set);
+    poll_enable = 1;
   endtask
 
   task automatic reset_of_kind(int kind);
@@ -2407,6 +2643,155 @@
     drain_masks();
   endtask
 
+  // DONE_OVERRUN TRIALS
+  // A gapless map sent from an hclk edge has its map done land in STATUS the same number of hclk edges later
+  // every time. The first trial measures that number, and the others put a STATUS write on an edge near the
+  // landing. The other transfers, which end on the edges from six before the landing to six after, are
+  // STATUS reads, each compared with the register rule stepped edge by edge.
+  localparam int NO_WRITE = 99;
+  localparam int TRIAL_SPAN = 6;
+
+  int landing_edges = 0;                       // hclk edges from a trial's start to its landing
+  bit trial_map_done = 0;
+  bit trial_overrun = 0;
+
+  function automatic void status_rule(bit landing, logic [31:0] written);
+    bit map_done_before = trial_map_done;
+    if (landing) trial_map_done = 1;
+    else if (written[MAP_DONE]) trial_map_done = 0;
+    if (landing && map_done_before && !written[MAP_DONE]) trial_overrun = 1;
+    else if (written[DONE_OVERRUN]) trial_overrun = 0;
+  endfunction
+
+  function automatic logic [31:0] trial_status();
+    return (32'd1 << ARMED) | (32'(trial_map_done) << MAP_DONE) | (32'(trial_overrun) << DONE_OVERRUN);
+  endfunction
+
+  function automatic string landing_text(int offset);
+    if (offset == 0) return "at the landing edge";
+    if (offset < 0) return $sformatf("%0d before the landing", -offset);
+    return $sformatf("%0d after the landing", offset);
+  endfunction
+
+  task automatic trial_count(string what);
+    logic [31:0] hits;
+    ahb_count = 1;
+    ahb_ops[0] = make_op(0, ADDR_HIT_COUNT, '0);
+    ahb_run();
+    hits = ahb_results[0];
+    if (!ahb_ok) fail($sformatf("%s: HIT_COUNT read cut", what));
+    else match_done(int'(hits));
+  endtask
+
+  task automatic measure_landing(settings_t set);
+    int start_edge;
+    int first_edge;
+    int landed = -1;
+    realtime sent = $realtime;
+    fill_map(NOISE, set.map_rows, 3000);
+    bus_acquire();
+    hclk_sync();
+    start_edge = hclk_edge;
+    fork
+      begin
+        core_sync();
+        send_map(set.map_rows);
+      end
+      begin
+        wait (done_raised > sent);
+        hclk_sync();
+        first_edge = hclk_edge + 2;
+        ahb_count = 0;
+        for (int index = 0; index < 16; index++) add_op(make_op(0, ADDR_STATUS, '0));
+        ahb_run();
+      end
+    join
+    for (int index = 0; index < 16 && landed < 0; index++)
+      if (ahb_results[index][MAP_DONE] === 1'b1) landed = index;
+    if (landed < 0) begin
+      fail("DONE_OVERRUN trials: MAP_DONE not set within 16 hclk edges of tlast");
+    end else if (landed == 0) begin
+      fail("bench: MAP_DONE already set at the first read after tlast, so the landing edge is not known");
+    end else begin
+      landing_edges = first_edge + landed - 1 - start_edge;
+      for (int index = 0; index < 16; index++) begin
+        if (ahb_results[index] !== trial_status())
+          fail($sformatf("DONE_OVERRUN trials, landing measured: STATUS %h read %s, expected %h",
+                         ahb_results[index], landing_text(index - landed), trial_status()));
+        status_rule(index == landed - 1, '0);
+      end
+      $display("map done lands %0d hclk edges after the trial start, %0.1f ns after tlast", landing_edges,
+               ahb_times[landed] - hclk_period - done_raised);
+    end
+    trial_count("landing measured");
+    bus_release();
+  endtask
+
+  task automatic overrun_trial(settings_t set, int offset, logic [31:0] written);
+    int start_edge;
+    int write_index = offset == NO_WRITE ? -1 : offset + TRIAL_SPAN;
+    bit differed = 0;
+    string what = offset == NO_WRITE ? "no STATUS write" : $sformatf("STATUS write %h %s", written,
+                                                                     landing_text(offset));
+    fill_map(NOISE, set.map_rows, 3000);
+    bus_acquire();
+    hclk_sync();
+    start_edge = hclk_edge;
+    fork
+      begin
+        core_sync();
+        send_map(set.map_rows);
+      end
+      begin
+        while (hclk_edge < start_edge + landing_edges - TRIAL_SPAN - 2) hclk_cycles(1);
+        ahb_count = 0;
+        for (int index = 0; index <= 2 * TRIAL_SPAN; index++)
+          add_op(index == write_index ? make_op(1, ADDR_STATUS, written) : make_op(0, ADDR_STATUS, '0));
+        ahb_run();
+      end
+    join
+    if (!ahb_ok) fail($sformatf("DONE_OVERRUN trial, %s: reads cut", what));
+    for (int index = 0; index <= 2 * TRIAL_SPAN; index++) begin
+      if (index != write_index && ahb_results[index] !== trial_status()) begin
+        fail($sformatf("DONE_OVERRUN trial, %s: STATUS %h read %s, expected %h", what, ahb_results[index],
+                       landing_text(index - TRIAL_SPAN), trial_status()));
+        differed = 1;
+      end
+      status_rule(index == TRIAL_SPAN, index == write_index ? written : '0);
+    end
+
+    // the next trial starts from what was read, so that each trial is judged on its own
+    if (differed) begin
+      trial_map_done = ahb_results[2 * TRIAL_SPAN][MAP_DONE];
+      trial_overrun = ahb_results[2 * TRIAL_SPAN][DONE_OVERRUN];
+    end
+    trial_count(what);
+    bus_release();
+  endtask
+
+  task automatic overrun_write(logic [31:0] written);
+    logic [31:0] status;
+    ahb_write(ADDR_STATUS, written);
+    status_rule(0, written);
+    ahb_read(ADDR_STATUS, status);
+    if (status !== trial_status()) begin
+      fail($sformatf("STATUS write %h between trials: STATUS %h, expected %h", written, status, trial_status()));
+      trial_map_done = status[MAP_DONE];
+      trial_overrun = status[DONE_OVERRUN];
+    end
+  endtask
+
+  // A map done sets MAP_DONE, and a second one then sets DONE_OVERRUN, so each trial can be given the state
+  // that it needs from whatever the one before left.
+  task automatic run_trial(settings_t set, bit map_done_before, bit overrun_before, int offset,
+                           logic [31:0] written);
+    if (!trial_map_done && (map_done_before || overrun_before)) overrun_trial(set, NO_WRITE, 0);
+    if (!trial_overrun && overrun_before) overrun_trial(set, NO_WRITE, 0);
+    if (trial_overrun && !overrun_before) overrun_write(1 << DONE_OVERRUN);
+    if (trial_map_done && !map_done_before) overrun_write(1 << MAP_DONE);
+    overrun_trial(set, offset, written);
+  endtask
+
   task automatic test_events();
     settings_t set = make_settings(3, 1, co_max, 2, 0, 7);
     set.scale = scale_for(set, 1.5);
@@ -2428,6 +2813,24 @@
     stream_idle(20);
     send_map(7);
     drain_masks();
+
+    // DONE_OVERRUN
+    wait_events_settled();
+    poll_enable = 0;
+    overrun_write((1 << MAP_DONE) | (1 << DONE_OVERRUN));
+    measure_landing(set);
+
+    // second map done with MAP_DONE left set
+    run_trial(set, 1, 0, NO_WRITE, 0);
+
+    // DONE_OVERRUN written around an overrun, and with MAP_DONE at its edge
+    for (int offset = -1; offset <= 1; offset++) run_trial(set, 1, 1, offset, 1 << DONE_OVERRUN);
+    run_trial(set, 1, 1, 0, (1 << MAP_DONE) | (1 << DONE_OVERRUN));
+
+    // MAP_DONE written over the edges around a map done
+    for (int offset = -3; offset <= 3; offset++) run_trial(set, 1, 0, offset, 1 << MAP_DONE);
+    overrun_write(1 << DONE_OVERRUN);
+    poll_enable = 1;
   endtask
 
   task automatic test_random();
