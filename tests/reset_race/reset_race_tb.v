`timescale 1ns/1ps

module reset_race_tb;

  // TIMING
  localparam real CORE_PERIOD = 1.0;
  localparam real HCLK_PERIOD = 4.0;
  localparam real HCLK_OFFSET = 0.8;           // hclk rises 0.3 ns after a clk_core edge
  localparam real HCLK_DRIVE = 0.5;
  localparam real CORE_DRIVE = 0.1;
  localparam real QUIET = 0.3;                 // reset pins move here between trials, clear of both clocks
  localparam real RESET_NS = 20.0;             // minimum is 16 ns
  localparam real LOOK = 0.1;                  // white-box sample after an edge
  localparam real BEFORE = 0.001;              // white-box sample before a pin falls

  // REGISTER MAP
  localparam [11:0] ADDR_CTRL = 12'h000;
  localparam [11:0] ADDR_STATUS = 12'h004;
  localparam [11:0] ADDR_WINDOW = 12'h008;
  localparam [11:0] ADDR_SCALE = 12'h00C;
  localparam [11:0] ADDR_MAP_ROWS = 12'h010;
  localparam [11:0] ADDR_HIT_COUNT = 12'h014;
  localparam [11:0] ADDR_IDENT = 12'h018;
  localparam [31:0] CTRL_START = 32'h1;
  localparam integer ARMED = 0;
  localparam integer PENDING = 1;
  localparam integer MAP_DONE = 2;
  localparam integer DONE_OVERRUN = 5;

  // SETTINGS
  localparam [31:0] WINDOW_PREVIOUS = 32'h0218_0204;
  localparam [31:0] WINDOW_NEW = 32'h0207_0103;
  localparam [15:0] SCALE_COMMAND = 16'h1357;
  localparam [9:0] ROWS_COMMAND = 10'd100;
  localparam [15:0] SCALE_MAPS = 16'd79;       // twice the mean over the 104 training cells of the default window
  localparam integer MAP_ROWS = 7;
  localparam integer LEVEL = 1000;
  localparam integer BRIGHT_FIRST = 24;        // bright cells in row 3, one every 20 columns
  localparam integer BRIGHT_STEP = 20;
  // Each held field differs from its register default in as many bits as the settings check allows, so that a mix
  // of the two shows.
  localparam [31:0] WINDOW_FAR = 32'h1517_0204;  // Ro 4, Rg 2, Co 23, Cg 21
  localparam [15:0] SCALE_FAR = 16'hFFFF;
  localparam [9:0] ROWS_FAR = 10'd511;

  // BENCH LIMITS
  localparam integer WAIT_LIMIT = 64;
  localparam integer POLL_LIMIT = 400;
  localparam integer EDGE_LIMIT = 4000;
  localparam real TIME_LIMIT_NS = 400000.0;

  // PORTS
  reg clk_core = 1'b0;
  reg hclk = 1'b0;
  reg rst_core_n = 1'b0;
  reg hresetn = 1'b0;
  reg s_axis_tvalid = 1'b0;
  reg [63:0] s_axis_tdata = 64'd0;
  reg [1:0] s_axis_tuser = 2'd0;
  wire s_axis_tready;
  wire m_axis_tvalid;
  wire [23:0] m_axis_tdata;
  wire m_axis_tlast;
  reg hsel = 1'b0;
  reg [11:0] haddr = 12'd0;
  reg [1:0] htrans = 2'd0;
  reg hwrite = 1'b0;
  reg [2:0] hsize = 3'b010;
  reg [31:0] hwdata = 32'd0;
  wire [31:0] hrdata;
  wire hreadyout;
  wire hresp;
  wire [8:0] scan_out;

  cfar dut (
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tuser  (s_axis_tuser),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tlast  (m_axis_tlast),
    .hsel          (hsel),
    .haddr         (haddr),
    .htrans        (htrans),
    .hwrite        (hwrite),
    .hsize         (hsize),
    .hready        (hreadyout),
    .hwdata        (hwdata),
    .hrdata        (hrdata),
    .hreadyout     (hreadyout),
    .hresp         (hresp),
    .scan_en       (1'b0),
    .scan_mode     (1'b0),
    .scan_in       (9'd0),
    .scan_out      (scan_out)
  );

  // WHITE-BOX PROBES
  wire probe_done_capture = dut.\ahb_regs.done_capture ;
  wire probe_ctrl_write = dut.\ahb_regs.ctrl_write ;
  wire probe_request = dut.\ahb_regs.command_request ;
  wire probe_map_done = dut.\ahb_regs.map_done ;
  wire probe_overrun = dut.\ahb_regs.done_overrun ;
  wire [19:0] probe_hit_count = dut.\ahb_regs.hit_count ;
  wire probe_capture = dut.\core_control.capture ;
  wire [43:0] probe_command = {dut.\core_control.command_valid , dut.\core_control.command_is_start ,
                               dut.\core_control.next_outer_rows , dut.\core_control.next_guard_rows ,
                               dut.\core_control.next_outer_bins , dut.\core_control.next_guard_bins ,
                               dut.\core_control.next_scale , dut.\core_control.next_map_rows };
  wire [41:0] probe_in_use = {dut.\core_control.cfg_outer_rows , dut.\core_control.cfg_guard_rows ,
                              dut.\core_control.cfg_outer_bins , dut.\core_control.cfg_guard_bins ,
                              dut.\core_control.cfg_scale , dut.\core_control.cfg_map_rows };

  // RUN OPTIONS
  integer case_number = 0;
  integer base_seed = 1;
  real race_window = 0.040;
  integer race_seed = 1;
  integer race_events = 0;

  // CLOCKS
  initial forever #(CORE_PERIOD / 2.0) clk_core = ~clk_core;

  // Case 4 lengthens one low phase of hclk to move its edges against clk_core. The other cases leave it at 0.
  realtime hclk_stretch = 0.0;

  initial begin
    #(HCLK_OFFSET);
    forever begin
      hclk = ~hclk;
      #(HCLK_PERIOD / 2.0);
      if (hclk === 1'b0 && hclk_stretch > 0.0) begin
        #(hclk_stretch);
        hclk_stretch = 0.0;
      end
    end
  end

  initial begin
    #(TIME_LIMIT_NS);
    $display("CASE %0d FAIL: time-out at %0.1f ns", case_number, $realtime);
    $finish;
  end

  // TRIAL RECORD
  integer trial_count = 0;
  integer trial_failures = 0;
  integer trial_races = 0;
  integer trial_seed = 0;
  reg trial_failed = 1'b0;
  string trial_note = "";
  realtime hclk_rise = -1.0e9;
  realtime hresetn_fall = -1.0e9;
  reg powered = 1'b0;

  always @(posedge hclk) hclk_rise = $realtime;
  always @(negedge hresetn) hresetn_fall = $realtime;

  task trial_begin(input integer trial);
    integer discard;
    begin
      trial_seed = base_seed * 1000 + trial;

      // $random starts alike from nearby seeds, so its first values are dropped.
      race_seed = trial_seed * 32'h9E37_79B1;
      repeat (8) discard = $random(race_seed);

      trial_races = race_events;
      trial_failed = 1'b0;
      trial_note = "";
      trial_count = trial_count + 1;
    end
  endtask

  task trial_fail(input string reason);
    begin
      if (!trial_failed) trial_note = reason;
      else trial_note = {trial_note, "; ", reason};
      trial_failed = 1'b1;
    end
  endtask

  task trial_end(input string facts, input string outcome);
    string line;
    begin
      line = {facts, $sformatf(", %0d race events: ", race_events - trial_races)};
      if (trial_failed) begin
        trial_failures = trial_failures + 1;
        line = {line, "FAIL, ", trial_note};
      end else begin
        line = {line, outcome};
      end
      $display("%0s", line);
    end
  endtask

  // HREADY AS SEEN BY THE MASTER
  // hreadyout may move only at hclk edges, apart from the assertion of the bus reset.
  realtime ready_step = -1.0e9;
  realtime ready_moved = -1.0e9;
  realtime ready_moved_earlier = -1.0e9;
  reg ready_base = 1'bx;
  reg ready_last = 1'bx;

  always @(hreadyout) begin
    if ($realtime != ready_step) begin
      ready_step = $realtime;
      ready_base = ready_last;
      ready_moved_earlier = ready_moved;
    end
    ready_last = hreadyout;
    ready_moved = hreadyout !== ready_base ? ready_step : ready_moved_earlier;
    if (powered && hreadyout !== ready_base && $realtime != hclk_rise && $realtime != hresetn_fall && hresetn === 1'b1)
      trial_fail($sformatf("hreadyout to %b at %0.3f ns, %0.3f ns after an hclk edge", hreadyout, $realtime,
                           $realtime - hclk_rise));
  end

  // The low bits of $random repeat with a short period, so the top bit is taken.
  function race_bit(input dummy);
    reg [31:0] value;
    begin
      value = $random(race_seed);
      race_bit = value[31];
    end
  endfunction

  // A master samples HREADY like a flop, so a move inside the window gives either value.
  function ready_seen(input dummy);
    begin
      if (ready_moved < $realtime && $realtime - ready_moved < race_window) begin
        ready_seen = race_bit(1'b0);
        race_events = race_events + 1;
        $display("RACE %0.3f ns master HREADY: hreadyout moved %0.3f ns before the edge, sampled %b", $realtime,
                 $realtime - ready_moved, ready_seen);
      end else begin
        ready_seen = hreadyout === 1'b1;
      end
    end
  endfunction

  // AHB MASTER
  reg [31:0] read_data;
  integer wait_states;
  reg command_taken;
  // For a CTRL write with a command, the block has taken it when the request rises at the edge that ends the
  // data phase as the master sees it. A rise at a wait state would make the master write it a second time.
  task ahb_transfer(input write, input [11:0] address, input [31:0] data);
    reg command;
    reg ready;
    reg request_before;
    begin
      command = write && address == ADDR_CTRL && data[1:0] != 2'b00;
      wait_states = 0;
      command_taken = 1'b0;
      @(posedge hclk);
      #(HCLK_DRIVE);
      hsel = 1'b1;
      htrans = 2'b10;
      haddr = address;
      hwrite = write;
      @(posedge hclk);
      while (!ready_seen(1'b0)) @(posedge hclk);
      #(HCLK_DRIVE);
      hsel = 1'b0;
      htrans = 2'b00;
      hwrite = 1'b0;
      hwdata = data;
      ready = 1'b0;
      while (!ready) begin
        @(posedge hclk);
        if (hresetn !== 1'b1) begin
          trial_fail("bus reset during a transfer");
          ready = 1'b1;
        end else begin
          request_before = probe_request;
          ready = ready_seen(1'b0);
          read_data = hrdata;
          #(LOOK);
          if (command && request_before === 1'b0 && probe_request === 1'b1) begin
            if (ready) command_taken = 1'b1;
            else trial_fail($sformatf("request rose at %0.3f ns where the master saw a wait state, so the write is sent twice",
                                      hclk_rise));
          end
          if (command && ready && !command_taken)
            trial_fail($sformatf("master saw HREADY 1 at %0.3f ns with no request, so the CTRL write was dropped", hclk_rise));
          if (!ready) begin
            wait_states = wait_states + 1;
            if (wait_states == WAIT_LIMIT) begin
              trial_fail($sformatf("%0d wait states at address %h", WAIT_LIMIT, address));
              ready = 1'b1;
            end
          end
          #(HCLK_DRIVE - LOOK);
        end
      end
    end
  endtask

  task ahb_write(input [11:0] address, input [31:0] data);
    ahb_transfer(1'b1, address, data);
  endtask

  task ahb_read(input [11:0] address);
    ahb_transfer(1'b0, address, 32'd0);
  endtask

  task wait_status(input integer index, input value);
    integer polls;
    begin
      polls = 0;
      ahb_read(ADDR_STATUS);
      while (read_data[index] !== value && polls < POLL_LIMIT) begin
        ahb_read(ADDR_STATUS);
        polls = polls + 1;
      end
      if (read_data[index] !== value) trial_fail($sformatf("STATUS bit %0d not %b after %0d reads", index, value, polls));
    end
  endtask

  // RESETS
  task both_resets;
    begin
      @(posedge hclk);
      #(QUIET);
      rst_core_n = 1'b0;
      hresetn = 1'b0;
      #(RESET_NS);
      rst_core_n = 1'b1;
      hresetn = 1'b1;
      repeat (4) @(posedge hclk);
    end
  endtask

  // Pins released at a quiet point at least RESET_NS after they fell.
  task release_core;
    begin
      #(RESET_NS);
      @(posedge hclk);
      #(QUIET);
      rst_core_n = 1'b1;
    end
  endtask

  task release_bus;
    begin
      #(RESET_NS);
      @(posedge hclk);
      #(QUIET);
      hresetn = 1'b1;
    end
  endtask

  // STREAM
  function [15:0] power(input integer row, input integer column, input integer bright);
    begin
      if (row == 3 && column >= BRIGHT_FIRST && (column - BRIGHT_FIRST) % BRIGHT_STEP == 0 &&
          (column - BRIGHT_FIRST) / BRIGHT_STEP < bright)
        power = 10 * LEVEL;
      else
        power = LEVEL;
    end
  endfunction

  // Only row 3 is tested at OUTER_ROWS 3 and MAP_ROWS 7, and every bright cell of it is a hit.
  task send_map(input integer bright);
    integer row;
    integer beat;
    integer lane;
    integer waited;
    begin
      @(posedge clk_core);
      #(CORE_DRIVE);
      for (row = 0; row < MAP_ROWS; row = row + 1) begin
        for (beat = 0; beat < 256; beat = beat + 1) begin
          s_axis_tvalid = 1'b1;
          for (lane = 0; lane < 4; lane = lane + 1)
            s_axis_tdata[16 * lane +: 16] = power(row, 4 * beat + lane, bright);
          s_axis_tuser = {row == 0 && beat == 0, beat == 0};
          waited = 0;
          @(posedge clk_core);
          while (s_axis_tready !== 1'b1 && waited < EDGE_LIMIT) begin
            waited = waited + 1;
            @(posedge clk_core);
          end
          if (waited == EDGE_LIMIT) begin
            trial_fail("s_axis_tready low during a map");
            row = MAP_ROWS;
            beat = 256;
          end
          #(CORE_DRIVE);
        end
      end
      s_axis_tvalid = 1'b0;
      s_axis_tuser = 2'd0;
    end
  endtask

  // CASE 1, MAP DONE AGAINST rst_core_n
  // rst_core_n alone keeps the registers, so each trial starts from the STATUS and HIT_COUNT that the last one left.
  realtime count_moved;
  realtime done_rose;
  realtime overrun_rose;
  reg watching = 1'b0;

  always @(probe_hit_count) if (watching) count_moved = $realtime;
  always @(posedge probe_map_done) if (watching) done_rose = $realtime;
  always @(posedge probe_overrun) if (watching) overrun_rose = $realtime;

  function integer map_count(input integer seed, input integer avoid);
    begin
      map_count = 3 + (seed * 7) % 40;
      if (map_count == avoid) map_count = map_count + 1;
    end
  endfunction

  task case_map_done(input integer trial, input real delta, input keep_done);
    integer count_first;
    integer count_second;
    integer count_prepare;
    integer edges;
    reg [31:0] status_before;
    reg [31:0] status_after;
    reg [19:0] count_after;
    reg reached;
    reg delivered;
    reg lost;
    realtime target;
    realtime fall;
    begin
      trial_begin(trial);
      reached = 1'b0;
      target = 0.0;
      fall = 0.0;
      ahb_write(ADDR_CTRL, CTRL_START);
      wait_status(ARMED, 1'b1);
      if (keep_done && read_data[MAP_DONE] !== 1'b1) begin
        ahb_read(ADDR_HIT_COUNT);
        count_prepare = map_count(trial + 100, read_data[19:0]);
        send_map(count_prepare);
        wait_status(MAP_DONE, 1'b1);
        ahb_read(ADDR_HIT_COUNT);
        if (read_data[19:0] !== count_prepare)
          trial_fail($sformatf("map before the trial gives HIT_COUNT %0d, expected %0d", read_data[19:0], count_prepare));
      end
      ahb_write(ADDR_STATUS, (keep_done ? 32'd0 : 32'd1 << MAP_DONE) | 32'd1 << DONE_OVERRUN);
      ahb_read(ADDR_STATUS);
      status_before = read_data;
      if (status_before[MAP_DONE] !== keep_done || status_before[DONE_OVERRUN] !== 1'b0)
        trial_fail($sformatf("STATUS %h before the map", status_before));
      ahb_read(ADDR_HIT_COUNT);
      count_first = read_data[19:0];
      count_second = map_count(trial, count_first);
      count_moved = 0.0;
      done_rose = 0.0;
      overrun_rose = 0.0;
      watching = 1'b1;

      // The capture term is high for the hclk cycle that ends at the capture edge.
      fork
        send_map(count_second);
        begin
          edges = 0;
          while (probe_done_capture !== 1'b1 && edges < EDGE_LIMIT) begin
            @(posedge hclk);
            #(LOOK);
            edges = edges + 1;
          end
          if (probe_done_capture === 1'b1) begin
            target = hclk_rise + HCLK_PERIOD;
            #(target - delta - BEFORE - $realtime);
            reached = probe_done_capture === 1'b1;
            #(BEFORE);
            rst_core_n = 1'b0;
            fall = $realtime;
            release_core;
          end
        end
      join

      repeat (8) @(posedge hclk);
      watching = 1'b0;
      ahb_read(ADDR_STATUS);
      status_after = read_data;
      ahb_read(ADDR_HIT_COUNT);
      count_after = read_data[19:0];

      delivered = status_after[MAP_DONE] === 1'b1 && count_after === count_second &&
                  status_after[DONE_OVERRUN] === keep_done;
      lost = status_after[MAP_DONE] === keep_done && count_after === count_first && status_after[DONE_OVERRUN] === 1'b0;
      if (!reached)
        trial_fail("capture term not high before the fall, so the trial missed its event");
      else if (!delivered && !lost && status_after[MAP_DONE] === 1'b1 && count_after === count_first && !keep_done)
        trial_fail("MAP_DONE set with the previous HIT_COUNT");
      else if (!delivered && !lost && status_after[MAP_DONE] !== 1'b1 && count_after === count_second)
        trial_fail("HIT_COUNT of the new map with MAP_DONE clear");
      else if (!delivered && !lost && status_after[DONE_OVERRUN] === 1'b1 && count_after === count_first)
        trial_fail("DONE_OVERRUN set with the previous HIT_COUNT");
      else if (!delivered && !lost && status_after[DONE_OVERRUN] !== 1'b1 && count_after === count_second && keep_done)
        trial_fail("HIT_COUNT of the new map over an unread count without DONE_OVERRUN");
      else if (!delivered && !lost)
        trial_fail("STATUS and HIT_COUNT match neither outcome");
      else if (delivered && ((done_rose != 0.0 && done_rose != count_moved) ||
                             (overrun_rose != 0.0 && overrun_rose != count_moved)))
        trial_fail($sformatf("HIT_COUNT at %0.3f ns, MAP_DONE at %0.3f ns, DONE_OVERRUN at %0.3f ns", count_moved,
                             done_rose, overrun_rose));
      trial_end($sformatf("case 1 trial %0d seed %0d delta %0.3f ns, MAP_DONE %0s, fall %0.3f ns, edge %0.3f ns: STATUS %h HIT_COUNT %0d (previous %0d, new %0d)",
                          trial, trial_seed, delta, keep_done ? "left set" : "cleared", fall, target, status_after,
                          count_after, count_first, count_second),
                delivered ? "delivered whole" : "lost whole");
    end
  endtask

  // CASE 2, START CAPTURE AGAINST hresetn
  // A second START with the previous set waits in the core during a map, and a gap inside the row applies it with a
  // framing error. The new START's request then waits in the core until the set switch, so the length of the stall
  // places the capture edge against the hclk edges. The program is the same in every trial and starts at an hclk
  // edge, so a first run without a reset pulse gives the capture edges for all trials.
  localparam integer STALL_FIRST = 12;         // clk_core cycles from the waiting START's capture to the framing error
  localparam integer STALLS = 4;

  realtime program_start;
  realtime capture_edges [0:7];
  integer capture_count = 0;
  realtime request_rises [0:7];
  integer request_count = 0;
  reg recording = 1'b0;
  reg map_running = 1'b0;
  realtime calibrated_capture [0:STALLS-1][0:2];
  realtime calibrated_request [0:STALLS-1][0:2];

  always @(posedge clk_core)
    if (recording && probe_capture === 1'b1 && capture_count < 8) begin
      capture_edges[capture_count] = $realtime - program_start;
      capture_count = capture_count + 1;
    end

  always @(posedge probe_request)
    if (recording && request_count < 8) begin
      request_rises[request_count] = $realtime - program_start;
      request_count = request_count + 1;
    end

  function same_time(input realtime first, input realtime second);
    begin
      same_time = first - second < 0.0005 && second - first < 0.0005;
    end
  endfunction

  function [43:0] command_word(input [31:0] window);
    begin
      command_word = {1'b1, 1'b1, window[2:0], window[10:8], window[20:16], window[28:24], SCALE_COMMAND, ROWS_COMMAND};
    end
  endfunction

  function string command_text(input [43:0] word);
    begin
      command_text = $sformatf("valid %b start %b Ro %0d Rg %0d Co %0d Cg %0d SCALE %h ROWS %0d", word[43], word[42],
                               word[41:39], word[38:36], word[35:31], word[30:26], word[25:10], word[9:0]);
    end
  endfunction

  task send_until_stall(input integer stall);
    integer beat;
    reg stop;
    begin
      @(posedge clk_core);
      #(CORE_DRIVE);
      beat = 0;
      stop = 1'b0;
      while (!stop) begin
        s_axis_tvalid = 1'b1;
        s_axis_tdata = {4{LEVEL[15:0]}};
        s_axis_tuser = {beat == 0, beat == 0};
        @(posedge clk_core);
        if (s_axis_tready === 1'b1) beat = beat + 1;
        #(CORE_DRIVE);
        stop = beat > 200 || (capture_count >= 2 &&
                              $realtime - CORE_DRIVE - program_start > capture_edges[1] + stall - 1.5);
      end
      s_axis_tvalid = 1'b0;
      s_axis_tuser = 2'd0;
    end
  endtask

  task start_program(input integer stall);
    begin
      map_running = 1'b0;
      fork
        begin
          ahb_write(ADDR_SCALE, SCALE_COMMAND);
          ahb_write(ADDR_MAP_ROWS, ROWS_COMMAND);
          ahb_write(ADDR_WINDOW, WINDOW_PREVIOUS);
          ahb_write(ADDR_CTRL, CTRL_START);
          wait_status(ARMED, 1'b1);
          map_running = 1'b1;
          ahb_write(ADDR_CTRL, CTRL_START);
          ahb_write(ADDR_WINDOW, WINDOW_NEW);
          ahb_write(ADDR_CTRL, CTRL_START);
        end
        begin
          wait (map_running === 1'b1);
          send_until_stall(stall);
        end
      join
    end
  endtask

  task case_start_calibrate(input integer stall);
    integer index;
    begin
      trial_begin(0);
      both_resets;
      program_start = hclk_rise;
      capture_count = 0;
      request_count = 0;
      recording = 1'b1;
      start_program(STALL_FIRST + stall);
      repeat (40) @(posedge hclk);
      recording = 1'b0;
      for (index = 0; index < 3; index = index + 1) begin
        calibrated_capture[stall][index] = capture_edges[index];
        calibrated_request[stall][index] = request_rises[index];
      end
      if (capture_count != 3 || request_count != 3)
        trial_fail($sformatf("%0d captures and %0d requests without a reset pulse, expected 3 of each", capture_count,
                             request_count));
      else if (capture_edges[2] - request_rises[2] < 8.0)
        trial_fail("the new START is captured without waiting for the set switch");
      trial_end($sformatf("case 2 calibration, stall %0d: captures at %0.3f, %0.3f and %0.3f ns, requests at %0.3f, %0.3f and %0.3f ns after the program start",
                          STALL_FIRST + stall, capture_edges[0], capture_edges[1], capture_edges[2], request_rises[0],
                          request_rises[1], request_rises[2]), "no reset pulse");
    end
  endtask

  task case_start_capture(input integer trial, input integer stall, input real delta);
    reg [43:0] register_before;
    reg [43:0] register_after;
    reg [43:0] previous;
    reg [43:0] fresh;
    reg reached;
    reg captured;
    reg lost;
    realtime target;
    realtime fall;
    realtime first_hclk;
    integer polls;
    integer index;
    begin
      trial_begin(trial);
      previous = command_word(WINDOW_PREVIOUS);
      fresh = command_word(WINDOW_NEW);
      reached = 1'b1;
      both_resets;
      program_start = hclk_rise;
      target = program_start + calibrated_capture[stall][2];
      capture_count = 0;
      request_count = 0;
      recording = 1'b1;
      if (delta > calibrated_capture[stall][2] - calibrated_request[stall][2] - LOOK) begin
        trial_fail("fall before the new START is taken, so the trial misses its event");
        delta = 0.0;
      end
      fork
        start_program(STALL_FIRST + stall);
        begin
          #(target - delta - BEFORE - $realtime);
          register_before = probe_command;
          if (delta < CORE_PERIOD) reached = probe_capture === 1'b1;
          #(BEFORE);
          hresetn = 1'b0;
          fall = $realtime;
          #(target + LOOK - $realtime);
          register_after = probe_command;
          release_bus;
        end
      join
      recording = 1'b0;
      for (index = 0; index < 3; index = index + 1)
        if (capture_count < 2 || request_count < 3 || !same_time(request_rises[index], calibrated_request[stall][index]) ||
            (index < 2 && !same_time(capture_edges[index], calibrated_capture[stall][index])))
          reached = 1'b0;

      repeat (30) @(posedge hclk);
      polls = 0;
      ahb_read(ADDR_STATUS);
      while (read_data[PENDING] !== 1'b0 && polls < POLL_LIMIT) begin
        ahb_read(ADDR_STATUS);
        polls = polls + 1;
      end

      captured = register_after === fresh;
      lost = register_after === register_before;
      first_hclk = HCLK_PERIOD * $ceil((fall - HCLK_OFFSET) / HCLK_PERIOD) + HCLK_OFFSET;
      if (!reached)
        trial_fail("capture edges or requests differ from the calibration, so the trial missed its event");
      else if (register_before[43] !== 1'b0 || register_before[41:0] !== previous[41:0])
        trial_fail($sformatf("command register before the fall: %0s", command_text(register_before)));
      else if (!captured && !lost)
        trial_fail($sformatf("command register after the edge: %0s", command_text(register_after)));
      else if (read_data[ARMED] !== 1'b1 || read_data[PENDING] !== 1'b0)
        trial_fail($sformatf("STATUS %h after the bus reset, the core should stay armed with nothing pending", read_data));
      else if (probe_in_use !== (captured ? fresh[41:0] : previous[41:0]))
        trial_fail($sformatf("settings in use %0s", command_text({2'b00, probe_in_use})));
      trial_end($sformatf("case 2 trial %0d seed %0d stall %0d delta %0.3f ns, fall %0.3f ns, edge %0.3f ns, first hclk edge after the fall at %0.3f ns from the edge",
                          trial, trial_seed, STALL_FIRST + stall, delta, fall, target, first_hclk - target),
                captured ? "captured whole" : "lost whole");
    end
  endtask

  // CASE 3, CTRL WRITE AGAINST rst_core_n
  // The fall lands in the data phase, in the address phase or before the transfer, by its distance from the edge
  // that ends the data phase.
  task case_ctrl_write(input integer trial, input real delta);
    reg reached;
    realtime target;
    realtime fall;
    integer held;
    begin
      trial_begin(trial);
      reached = 1'b0;
      both_resets;
      target = hclk_rise + 3.0 * HCLK_PERIOD;
      fork
        begin
          ahb_write(ADDR_CTRL, CTRL_START);
          held = wait_states;
        end
        begin
          #(target - delta - BEFORE - $realtime);
          if (delta < HCLK_PERIOD)
            reached = probe_ctrl_write === 1'b1 && hreadyout === 1'b1;
          else if (delta < 2.0 * HCLK_PERIOD - HCLK_DRIVE)
            reached = hsel === 1'b1 && haddr == ADDR_CTRL;
          else
            reached = hsel === 1'b0;
          #(BEFORE);
          rst_core_n = 1'b0;
          fall = $realtime;
          release_core;
        end
      join
      repeat (8) @(posedge hclk);

      // A command lost in the crossing must not block the next one.
      ahb_write(ADDR_CTRL, CTRL_START);
      wait_status(ARMED, 1'b1);
      if (!reached) trial_fail("CTRL write not in the expected phase at the fall, so the trial missed its event");
      trial_end($sformatf("case 3 trial %0d seed %0d delta %0.3f ns, fall %0.3f ns, edge %0.3f ns: %0d wait states",
                          trial, trial_seed, delta, fall, target, held),
                held == 0 ? "taken at the edge" : "held, then taken");
    end
  endtask

  // CASE 4, CTRL START AGAINST hresetn
  // A request sent at the edge where bus_reset asserts beats the core's view of the bus reset only when hclk rises
  // just before a clk_core edge and the fall also lies in that edge's window. Most trials therefore make hclk lead
  // clk_core by a fraction of the window, with one longer low phase of hclk.
  reg capture_watch = 1'b0;
  integer capture_total = 0;
  realtime capture_first;
  reg [43:0] capture_word;

  always @(posedge clk_core)
    if (capture_watch && probe_capture === 1'b1) begin
      capture_total = capture_total + 1;
      if (capture_total == 1) begin
        capture_first = $realtime;
        #(LOOK);
        capture_word = probe_command;
      end
    end

  function [43:0] settings_word(input [31:0] window, input [15:0] scale, input [9:0] rows);
    begin
      settings_word = {1'b1, 1'b1, window[2:0], window[10:8], window[20:16], window[28:24], scale, rows};
    end
  endfunction

  // Time from a moment to the next clk_core rising edge, a full period when the moment is on one.
  function real core_lead(input realtime moment);
    begin
      core_lead = CORE_PERIOD * ($floor((moment - CORE_PERIOD / 2.0) / CORE_PERIOD) + 1.5) - moment;
    end
  endfunction

  task hclk_lead(input real lead);
    real stretch;
    begin
      @(posedge hclk);
      stretch = core_lead($realtime) - lead;
      if (stretch < 0.0) stretch = stretch + CORE_PERIOD;
      hclk_stretch = $floor(stretch * 1000.0 + 0.5) / 1000.0;
      @(posedge hclk);
      if (!same_time(core_lead($realtime), lead))
        trial_fail($sformatf("hclk leads clk_core by %0.3f ns, %0.3f ns wanted", core_lead($realtime), lead));
    end
  endtask

  task write_settings(input [31:0] window, input [15:0] scale, input [9:0] rows);
    begin
      ahb_write(ADDR_WINDOW, window);
      ahb_write(ADDR_SCALE, scale);
      ahb_write(ADDR_MAP_ROWS, rows);
    end
  endtask

  task case_start_write(input integer trial, input real lead, input real delta, input differ);
    reg [43:0] previous;
    reg [43:0] fresh;
    reg [43:0] register_before;
    reg [43:0] register_after;
    reg reached;
    reg in_window;
    reg sent;
    realtime target;
    realtime fall;
    integer edge_index;
    integer polls;
    string capture_note;
    begin
      trial_begin(trial);
      lead = $floor(lead * 1000.0 + 0.5) / 1000.0;
      fresh = settings_word(WINDOW_FAR, SCALE_FAR, ROWS_FAR);
      previous = differ ? command_word(WINDOW_PREVIOUS) : fresh;
      in_window = delta > 0.0 && delta < race_window;
      reached = 1'b0;
      sent = 1'b0;
      fall = 0.0;
      hclk_lead(lead);
      both_resets;

      // previous START, applied
      if (differ) write_settings(WINDOW_PREVIOUS, SCALE_COMMAND, ROWS_COMMAND);
      else write_settings(WINDOW_FAR, SCALE_FAR, ROWS_FAR);
      ahb_write(ADDR_CTRL, CTRL_START);
      wait_status(ARMED, 1'b1);
      wait_status(PENDING, 1'b0);
      write_settings(WINDOW_FAR, SCALE_FAR, ROWS_FAR);
      register_before = probe_command;

      // CTRL START with the fall
      capture_total = 0;
      capture_watch = 1'b1;
      @(posedge hclk);
      target = $realtime + 3.0 * HCLK_PERIOD;
      fork
        begin
          @(posedge hclk);
          #(HCLK_DRIVE);
          hsel = 1'b1;
          htrans = 2'b10;
          haddr = ADDR_CTRL;
          hwrite = 1'b1;
          @(posedge hclk);
          #(HCLK_DRIVE);
          hsel = 1'b0;
          htrans = 2'b00;
          hwrite = 1'b0;
          hwdata = CTRL_START;
          @(posedge hclk);
          #(LOOK);
          sent = probe_request === 1'b1;
        end
        begin
          #(target - delta - BEFORE - $realtime);
          if (delta <= 0.0)
            reached = 1'b1;
          else if (delta < HCLK_PERIOD - HCLK_DRIVE)
            reached = probe_ctrl_write === 1'b1 && hreadyout === 1'b1 && probe_request === 1'b0;
          else
            reached = hsel === 1'b1 && haddr == ADDR_CTRL && probe_ctrl_write !== 1'b1;
          #(BEFORE);
          hresetn = 1'b0;
          fall = $realtime;
          release_bus;
        end
      join

      repeat (4) @(posedge hclk);
      polls = 0;
      ahb_read(ADDR_STATUS);
      while (read_data[PENDING] !== 1'b0 && polls < POLL_LIMIT) begin
        ahb_read(ADDR_STATUS);
        polls = polls + 1;
      end
      capture_watch = 1'b0;
      register_after = probe_command;

      // Edges are counted from the fall, the first clk_core edge after it being 1.
      edge_index = 0;
      capture_note = "core captured nothing";
      if (capture_total > 0) begin
        edge_index = $rtoi($floor((capture_first - fall - core_lead(fall) + 0.0005) / CORE_PERIOD)) + 1;
        capture_note = $sformatf("core captured at edge %0d", edge_index);
      end
      if (!reached)
        trial_fail("CTRL write not in the expected phase at the fall, so the trial missed its event");
      else if (in_window && !same_time(core_lead(target), lead))
        trial_fail($sformatf("the data phase ends %0.3f ns before a clk_core edge, %0.3f ns wanted", core_lead(target),
                             lead));
      else if (register_before[43] !== 1'b0 || register_before[41:0] !== previous[41:0])
        trial_fail($sformatf("command register before the write: %0s", command_text(register_before)));
      else if (delta < 0.0 && !sent)
        trial_fail("no request at the end of the data phase with hresetn still high");
      else if (capture_total > 1)
        trial_fail($sformatf("%0d captures after one CTRL write", capture_total));
      else if (capture_total == 1 && capture_word !== fresh)
        trial_fail($sformatf("core captured %0s, bits %h differ from the write", command_text(capture_word),
                             capture_word ^ fresh));
      else if (capture_total == 1 && edge_index > 3)
        trial_fail($sformatf("capture at clk_core edge %0d after the fall, when the core sees the bus reset",
                             edge_index));
      else if (capture_total == 0 && register_after !== register_before)
        trial_fail($sformatf("command register changed without a capture: %0s", command_text(register_after)));
      else if (read_data[ARMED] !== 1'b1 || read_data[PENDING] !== 1'b0)
        trial_fail($sformatf("STATUS %h after the bus reset, the core should stay armed with nothing pending", read_data));
      else if (probe_in_use !== (capture_total == 1 ? fresh[41:0] : previous[41:0]))
        trial_fail($sformatf("settings in use %0s", command_text({2'b00, probe_in_use})));
      trial_end($sformatf("case 4 trial %0d seed %0d lead %0.3f ns delta %0.3f ns, %0s the window, previous set %0s, fall %0.3f ns, edge %0.3f ns, request %0s, %0s",
                          trial, trial_seed, lead, delta, in_window ? "inside" : "outside", differ ? "other" : "same",
                          fall, target, sent ? "sent" : "not sent", capture_note),
                capture_total > 0 ? "captured whole" : "lost whole");
    end
  endtask

  // RUN
  localparam integer INSIDE = 12;              // trials with the fall inside the window
  localparam integer LEADING = 60;             // case 4 trials with hclk just ahead of clk_core

  integer trial;
  integer first_trial;
  integer last_trial;
  integer stall;
  real outside [0:5];
  real sweep [0:15];
  real around [0:5];

  function real close_delta(input integer trial);
    begin
      close_delta = race_window * (trial - 0.5) / INSIDE;
    end
  endfunction

  initial begin
    outside[0] = 0.06;
    outside[1] = 0.5;
    outside[2] = 1.0;
    outside[3] = 2.0;
    outside[4] = 9.0;
    outside[5] = 11.0;
    sweep[0] = 0.06;
    sweep[1] = 0.25;
    sweep[2] = 0.55;
    sweep[3] = 0.8;
    sweep[4] = 1.02;
    sweep[5] = 1.1;
    sweep[6] = 1.45;
    sweep[7] = 1.8;
    sweep[8] = 2.02;
    sweep[9] = 2.2;
    sweep[10] = 2.6;
    sweep[11] = 3.1;
    sweep[12] = 3.6;
    sweep[13] = 4.3;
    sweep[14] = 5.1;
    sweep[15] = 5.9;
    around[0] = 0.06;
    around[1] = 0.5;
    around[2] = 2.0;
    around[3] = 5.0;
    around[4] = -0.2;
    around[5] = -1.0;
  end

  initial begin
    if (!$value$plusargs("case=%d", case_number)) case_number = 0;
    if (!$value$plusargs("seed=%d", base_seed)) base_seed = 1;
    if (!$value$plusargs("window=%f", race_window)) race_window = 0.040;
    if (!$value$plusargs("first=%d", first_trial)) first_trial = 1;
    if (!$value$plusargs("last=%d", last_trial)) last_trial = 1000;
    $display("case %0d, trials %0d to %0d, seed %0d, window %0.3f ns", case_number, first_trial, last_trial, base_seed,
             race_window);

    #(RESET_NS + QUIET);
    rst_core_n = 1'b1;
    hresetn = 1'b1;
    repeat (4) @(posedge hclk);
    powered = 1'b1;
    ahb_read(ADDR_IDENT);
    $display("IDENT %h", read_data);

    // The fall comes before the capture edge by less than 4 ns in case 1 and by up to 6 ns in case 2.
    case (case_number)
      1: begin
        ahb_write(ADDR_SCALE, SCALE_MAPS);
        ahb_write(ADDR_MAP_ROWS, MAP_ROWS);
        for (trial = first_trial; trial <= last_trial && trial <= INSIDE + 4; trial = trial + 1)
          case_map_done(trial, trial <= INSIDE ? close_delta(trial) : outside[trial - INSIDE - 1], trial % 2);
      end
      2: begin
        for (stall = 0; stall < STALLS; stall = stall + 1) case_start_calibrate(stall);
        for (trial = first_trial; trial <= last_trial && trial <= INSIDE + 16 * STALLS; trial = trial + 1) begin
          if (trial <= INSIDE) case_start_capture(trial, trial % STALLS, close_delta(trial));
          else case_start_capture(trial, (trial - INSIDE - 1) / 16, sweep[(trial - INSIDE - 1) % 16]);
        end
      end
      3: begin
        for (trial = first_trial; trial <= last_trial && trial <= INSIDE + 6; trial = trial + 1)
          case_ctrl_write(trial, trial <= INSIDE ? close_delta(trial) : outside[trial - INSIDE - 1]);
      end
      4: begin
        for (trial = first_trial; trial <= last_trial && trial <= LEADING + INSIDE + 12; trial = trial + 1) begin
          if (trial <= LEADING)
            case_start_write(trial, race_window * ((trial - 1) / INSIDE % 2 == 0 ? 0.125 : 0.25),
                             close_delta((trial - 1) % INSIDE + 1), ((trial - 1) / INSIDE + trial) % 2);
          else if (trial <= LEADING + INSIDE)
            case_start_write(trial, core_lead(HCLK_OFFSET), close_delta(trial - LEADING), trial % 2);
          else
            case_start_write(trial, trial <= LEADING + INSIDE + 6 ? core_lead(HCLK_OFFSET) : race_window * 0.125,
                             around[(trial - LEADING - INSIDE - 1) % 6], trial % 2);
        end
      end
      default: begin
        $display("CASE %0d FAIL: unknown case", case_number);
        $finish;
      end
    endcase

    // The run script also fails a case whose parts logged no race event between them.
    if (trial_count == 0)
      $display("CASE %0d FAIL: no trial run", case_number);
    else if (trial_failures > 0)
      $display("CASE %0d FAIL: %0d of %0d trials failed, %0d race events", case_number, trial_failures, trial_count,
               race_events);
    else
      $display("CASE %0d PASS: %0d trials, %0d race events", case_number, trial_count, race_events);
    $finish;
  end

endmodule
