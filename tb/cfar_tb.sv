`timescale 1ns/1ps

module cfar_tb;

  // SPECIFICATION FIGURES
  localparam int LATENCY = 14;
  localparam int COLUMNS = 1024;
  localparam int BEATS = 256;
  localparam int ROWS_MAX = 512;
  localparam real HCLK_PERIOD = 4.0;
  localparam real RESET_NS = 16.0;
  localparam logic [31:0] WINDOW_DEFAULT = 32'h0208_0103;
  localparam logic [31:0] MAP_ROWS_DEFAULT = 32'd512;

  // REGISTER MAP
  localparam logic [11:0] ADDR_CTRL = 12'h000;
  localparam logic [11:0] ADDR_STATUS = 12'h004;
  localparam logic [11:0] ADDR_WINDOW = 12'h008;
  localparam logic [11:0] ADDR_SCALE = 12'h00C;
  localparam logic [11:0] ADDR_MAP_ROWS = 12'h010;
  localparam logic [11:0] ADDR_HIT_COUNT = 12'h014;
  localparam logic [31:0] CTRL_START = 32'h1;
  localparam logic [31:0] CTRL_STOP = 32'h2;
  localparam int ARMED = 0;
  localparam int PENDING = 1;
  localparam int MAP_DONE = 2;
  localparam int FRAME_ERROR = 3;
  localparam int CONFIG_ERROR = 4;

  // BENCH LIMITS
  localparam int LATE_LIMIT = 24;              // cycles a late mask beat is waited for
  localparam int HOLD_AFTER = 48;              // past the longest drain (29 cycles at TRAIN_SPAN 49)
  localparam int SETTLE_CYCLES = 200;          // a command applied at once reaches tready within this
  localparam real EVENT_LIMIT_NS = 1000.0;     // core event to its sighting by the poller
  localparam real EVENT_REACH_NS = 72.0;       // 16 hclk cycles to STATUS, two more for the read
  localparam int CTRL_WAIT_LIMIT = 32;
  localparam real GRACE_NS = 300.0;            // events near a reset may or may not be reported
  localparam int WAIT_STATE_LIMIT = 400;
  localparam int POLL_CYCLES = 16;
  localparam int ERROR_PRINT_LIMIT = 8;
  localparam int ERROR_LIMIT = 64;
  localparam int BANKS = 10;
  localparam int WRITE_DELAY = 5;              // edges from a beat's reads to its write
  localparam int HEAD_WORDS = 5;               // words of the row above taken from the head register

  // COMMAND AND STATE CODES
  localparam int COMMAND_NONE = 0;
  localparam int COMMAND_START = 1;
  localparam int COMMAND_STOP = 2;
  localparam int WAIT_QUIET = 0;               // waiting for a map start, other beats discarded
  localparam int WAIT_AFTER_MAP = 1;           // waiting after a complete map, other beats are errors
  localparam int IN_MAP = 2;

  typedef struct {
    int outer_rows;
    int guard_rows;
    int outer_bins;
    int guard_bins;
    int scale;
    int map_rows;
  } settings_t;

  typedef struct {
    int due;
    int completion;
    logic [23:0] data;
    bit last;
    bit is_virtual;
    int map_id;
    int hits;
  } expect_t;

  typedef struct {
    bit is_done;
    int hits;
    realtime raised;
    bit optional;
  } event_t;

  typedef struct {
    bit write;
    logic [11:0] address;
    logic [31:0] data;
    logic [2:0] size;
    bit other;
    logic [1:0] transfer;
    int waits;
  } ahb_op_t;

  typedef enum int {NOISE, CONSTANT, RAMP, FULL_SCALE, SPARSE, ZERO, MIXED} pattern_t;

  // PORTS
  logic clk_core = 1'b0;
  logic hclk = 1'b0;
  logic rst_core_n = 1'b0;
  logic hresetn = 1'b0;
  logic s_axis_tvalid = 1'b0;
  wire s_axis_tready;
  logic [63:0] s_axis_tdata = '0;
  logic [1:0] s_axis_tuser = '0;
  wire m_axis_tvalid;
  wire [23:0] m_axis_tdata;
  wire m_axis_tlast;
  logic hsel = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0] htrans = '0;
  logic hwrite = 1'b0;
  logic [2:0] hsize = 3'b010;
  wire hready;
  logic [31:0] hwdata = '0;
  wire [31:0] hrdata;
  wire hreadyout;
  wire hresp;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [8:0] scan_in = '0;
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
    .hready        (hready),
    .hwdata        (hwdata),
    .hrdata        (hrdata),
    .hreadyout     (hreadyout),
    .hresp         (hresp),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // RUN OPTIONS
  string test_name = "workload";
  int seed = 1;
  real core_period = 1.0;
  real core_drive = 0.1;
  real hclk_phase = 0.5;
  real hclk_drive = 0.5;
  real hclk_period = HCLK_PERIOD;
  real watchdog_ns = 100000.0;
  bit verbose = 0;
  int train_span = 33;                         // found from the design by find_train_span
  int co_max = 16;

  // RANDOM NUMBERS
  longint unsigned random_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic int unsigned random32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[47:16];
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random32() % (high - low + 1));
  endfunction

  // ERRORS
  int error_count = 0;
  int core_edge = 0;

  // The first errors are printed, and after them each new kind of error once.
  bit error_kinds [string];

  function automatic void fail(string message);
    string kind = "";
    error_count++;
    for (int index = 0; index < message.len(); index++)
      if (message[index] < "0" || message[index] > "9") kind = {kind, message.substr(index, index)};
    if (error_count <= ERROR_PRINT_LIMIT || !error_kinds.exists(kind))
      $display("BENCH FAIL edge %0d at %0.3f ns: %s", core_edge, $realtime, message);
    error_kinds[kind] = 1;
  endfunction

  // SETTINGS
  function automatic settings_t make_settings(int outer_rows, int guard_rows, int outer_bins, int guard_bins,
                                              int scale, int map_rows);
    settings_t set;
    set.outer_rows = outer_rows;
    set.guard_rows = guard_rows;
    set.outer_bins = outer_bins;
    set.guard_bins = guard_bins;
    set.scale = scale;
    set.map_rows = map_rows;
    return set;
  endfunction

  function automatic settings_t default_settings();
    return make_settings(3, 1, 8, 2, 0, 512);
  endfunction

  function automatic logic [31:0] window_word(settings_t set);
    return {set.guard_bins[7:0], set.outer_bins[7:0], set.guard_rows[7:0], set.outer_rows[7:0]};
  endfunction

  function automatic bit settings_valid(settings_t set);
    if (set.outer_rows != 3 && set.outer_rows != 4) return 0;
    if (set.guard_rows < 1 || set.guard_rows > set.outer_rows - 2) return 0;
    if (set.guard_bins < 1 || set.guard_bins >= set.outer_bins) return 0;
    if (2 * set.outer_bins + 1 > train_span) return 0;
    if (set.map_rows < 2 * set.outer_rows + 1 || set.map_rows > ROWS_MAX) return 0;
    return 1;
  endfunction

  function automatic int training_cells(settings_t set);
    return (2 * set.outer_rows + 1) * (2 * set.outer_bins + 1) - (2 * set.guard_rows + 1) * (2 * set.guard_bins + 1);
  endfunction

  // scale at which a cell of factor times the noise mean is at the threshold
  function automatic int scale_for(settings_t set, real factor);
    int scale;
    scale = int'(4096.0 * factor / real'(training_cells(set)));
    if (scale > 65535) scale = 65535;
    return scale;
  endfunction

  function automatic settings_t random_settings(int rows_low, int rows_high);
    settings_t set;
    set.outer_rows = random_range(3, 4);
    set.guard_rows = random_range(1, set.outer_rows - 2);
    set.outer_bins = random_range(2, co_max);
    set.guard_bins = random_range(1, set.outer_bins - 1);
    set.map_rows = random_range(rows_low > 2 * set.outer_rows + 1 ? rows_low : 2 * set.outer_rows + 1, rows_high);
    set.scale = scale_for(set, 1.0 + real'(random_range(0, 30)) / 10.0);
    return set;
  endfunction

  function automatic string settings_text(settings_t set);
    return $sformatf("Ro %0d Rg %0d Co %0d Cg %0d SCALE %0d MAP_ROWS %0d", set.outer_rows, set.guard_rows,
                     set.outer_bins, set.guard_bins, set.scale, set.map_rows);
  endfunction

  // STIMULUS MAP
  logic [15:0] stimulus [ROWS_MAX][COLUMNS];

  task automatic fill_map(pattern_t pattern, int rows, int level);
    int value;
    for (int row = 0; row < rows; row++) begin
      for (int column = 0; column < COLUMNS; column++) begin
        case (pattern)
          NOISE: begin
            value = int'(random32() % (2 * level));
            if (random32() % 97 == 0) value = value * 12 + level;
          end
          CONSTANT: value = level;
          RAMP: value = (column * level + row * 977) % 65536;
          FULL_SCALE: value = 65535 - ((random32() % 64 == 0) ? int'(random32() % 8) : 0);
          SPARSE: value = (random32() % 41 == 0) ? 65535 : 0;
          ZERO: value = 0;
          default: begin
            case ((row * 3 + column / 64) % 4)
              0: value = int'(random32() % 65536);
              1: value = 0;
              2: value = 65535;
              default: value = int'(random32() % 64);
            endcase
          end
        endcase
        if (value > 65535) value = 65535;
        stimulus[row][column] = value[15:0];
      end
    end
  endtask

  function automatic logic [63:0] stimulus_beat(int row, int beat);
    return {stimulus[row][4 * beat + 3], stimulus[row][4 * beat + 2], stimulus[row][4 * beat + 1],
            stimulus[row][4 * beat]};
  endfunction

  // MODEL CASES
  localparam int CASES_MAX = 4;
  localparam int CASE_WORDS = 4 * CASES_MAX + 1;
  localparam int CASE_BEATS = 16384;
  logic [31:0] case_settings [CASE_WORDS];
  logic [63:0] case_power [CASE_BEATS];
  logic [3:0] case_mask [CASE_BEATS];
  bit case_active = 0;
  int case_mask_base = 0;
  int case_masks_compared = 0;

  // SCOREBOARD STATE
  logic [15:0] received [ROWS_MAX][COLUMNS];
  longint prefix_outer [COLUMNS + 1];
  longint prefix_guard [COLUMNS + 1];
  expect_t expect_queue [$];
  event_t event_list [$];

  settings_t set_in_use;
  settings_t set_waiting;
  settings_t map_set;
  int command_waiting = COMMAND_NONE;
  bit model_armed = 0;
  bit model_uncertain = 0;
  int input_state = WAIT_QUIET;
  int model_row = 0;
  int model_beat = 0;
  int settle_until = 0;
  int map_id = 0;
  int map_hits = 0;
  int map_first_edges [16];
  int map_bins_lag = 1;
  int maps_started = 0;
  int maps_completed = 0;
  int maps_reported = 0;
  int frame_errors = 0;
  int beats_checked = 0;
  int hits_seen = 0;
  int latency_seen = -1;
  int last_map_cycles = 0;
  int active_edge = 0;
  int source_row = -1;                         // row being sent, for sections timed against the stream
  logic [23:0] held_data = '0;
  logic held_last = 1'b0;
  realtime grace_until = 0.0;
  bit powered_up = 0;                          // ports are judged once the power-up resets have acted
  int word_row [BEATS];
  int word_edge [BEATS];
  bit in_core_reset = 0;
  bit in_bus_reset = 0;
  int core_resets = 0;
  realtime reset_fall_time = 0.0;
  realtime reset_rise_time = 0.0;

  // CLOCKS
  task automatic run_clocks();
    fork
      forever begin
        #(core_period / 2.0);
        clk_core = ~clk_core;
      end
      begin
        #(hclk_phase);
        forever begin
          hclk = ~hclk;
          #(hclk_period / 2.0);
        end
      end
    join_none
  endtask

  task automatic core_sync();
    @(posedge clk_core);
    #(core_drive);
  endtask

  task automatic core_cycles(int count);
    repeat (count) @(posedge clk_core);
    #(core_drive);
  endtask

  task automatic hclk_sync();
    @(posedge hclk);
    #(hclk_drive);
  endtask

  task automatic hclk_cycles(int count);
    repeat (count) @(posedge hclk);
    #(hclk_drive);
  endtask

  // RESETS
  // Resets change 20% of a core period after a core edge, clear of both clocks' edges.
  task automatic core_reset_pulse(real length);
    @(posedge clk_core);
    #(0.2 * core_period);
    reset_fall_time = $realtime;
    rst_core_n = 1'b0;
    #(length);
    rst_core_n = 1'b1;
    reset_rise_time = $realtime;
  endtask

  task automatic bus_reset_pulse(real length);
    @(posedge clk_core);
    #(0.2 * core_period);
    reset_fall_time = $realtime;
    hresetn = 1'b0;
    #(length);
    hresetn = 1'b1;
    reset_rise_time = $realtime;
  endtask

  task automatic both_reset_pulse(real length);
    @(posedge clk_core);
    #(0.2 * core_period);
    reset_fall_time = $realtime;
    rst_core_n = 1'b0;
    hresetn = 1'b0;
    #(length);
    rst_core_n = 1'b1;
    hresetn = 1'b1;
    reset_rise_time = $realtime;
  endtask

  always @(negedge rst_core_n) begin
    in_core_reset = 1;
    core_resets++;
    model_core_reset();
    events_reset_begin();
  end

  always @(posedge rst_core_n) begin
    in_core_reset = 0;
    grace_until = $realtime + GRACE_NS;
  end

  always @(negedge hresetn) begin
    in_bus_reset = 1;
    events_reset_begin();
  end

  always @(posedge hresetn) begin
    in_bus_reset = 0;
    grace_until = $realtime + GRACE_NS;
  end

  // SCOREBOARD MODEL
  function automatic void model_core_reset();
    expect_queue.delete();
    input_state = WAIT_QUIET;
    model_armed = 0;
    command_waiting = COMMAND_NONE;
    set_in_use = default_settings();
    settle_until = 0;
    case_active = 0;
  endfunction

  function automatic void apply_waiting_command();
    if (verbose && command_waiting != COMMAND_NONE)
      $display("edge %0d: model applies %s", core_edge, command_waiting == COMMAND_START ? "START" : "STOP");
    if (command_waiting == COMMAND_START) begin
      set_in_use = set_waiting;
      model_armed = 1;
    end else if (command_waiting == COMMAND_STOP) begin
      model_armed = 0;
    end
    command_waiting = COMMAND_NONE;
  endfunction

  // A command enters the model when its CTRL write completes and is applied at once when no map is in progress.
  function automatic void model_command(int kind, settings_t set);
    if (verbose) $display("edge %0d: model takes %s, %s", core_edge, kind == COMMAND_START ? "START" : "STOP",
                          settings_text(set));
    if (kind == COMMAND_START) set_waiting = set;
    command_waiting = kind;
    if (input_state != IN_MAP) begin
      apply_waiting_command();
      settle_until = core_edge + SETTLE_CYCLES;
    end
  endfunction

  function automatic void raise_event(bit is_done, int hits);
    event_t record;
    record.is_done = is_done;
    record.hits = hits;
    record.raised = $realtime;
    record.optional = in_bus_reset || in_core_reset || ($realtime < grace_until);
    event_list.push_back(record);
  endfunction

  function automatic void frame_error(string reason);
    frame_errors++;
    if (verbose) $display("edge %0d: model framing error, %s", core_edge, reason);
    raise_event(0, 0);
    // no mask beat of the dropped map completes at or after the error edge
    if (input_state == IN_MAP) begin
      for (int index = expect_queue.size() - 1; index >= 0; index--)
        if (expect_queue[index].map_id == map_id && expect_queue[index].completion >= core_edge)
          expect_queue.delete(index);
    end
    input_state = WAIT_QUIET;
    case_active = 0;
    apply_waiting_command();
  endfunction

  function automatic void start_map();
    if (verbose) $display("edge %0d: model map start, %s", core_edge, settings_text(set_in_use));
    map_id++;
    maps_started++;
    map_set = set_in_use;
    map_bins_lag = (map_set.outer_bins + 3) / 4;
    map_hits = 0;
    map_first_edges[map_id % 16] = core_edge;
    input_state = IN_MAP;
    model_row = 0;
    model_beat = 0;
  endfunction

  function automatic bit tested(int row, int column);
    return row >= map_set.outer_rows && row <= map_set.map_rows - 1 - map_set.outer_rows &&
           column >= map_set.outer_bins && column <= COLUMNS - 1 - map_set.outer_bins;
  endfunction

  function automatic void update_prefix(int row, int beat);
    longint outer_column;
    longint guard_column;
    int column;
    if (beat == 0) begin
      prefix_outer[0] = 0;
      prefix_guard[0] = 0;
    end
    for (int lane = 0; lane < 4; lane++) begin
      column = 4 * beat + lane;
      outer_column = 0;
      guard_column = 0;
      for (int y = row - map_set.outer_rows; y <= row + map_set.outer_rows; y++)
        outer_column += received[y][column];
      for (int y = row - map_set.guard_rows; y <= row + map_set.guard_rows; y++)
        guard_column += received[y][column];
      prefix_outer[column + 1] = prefix_outer[column] + outer_column;
      prefix_guard[column + 1] = prefix_guard[column] + guard_column;
    end
  endfunction

  function automatic longint direct_sum(int row, int column, int row_half, int column_half);
    longint total = 0;
    for (int y = row - row_half; y <= row + row_half; y++)
      for (int x = column - column_half; x <= column + column_half; x++)
        total += received[y][x];
    return total;
  endfunction

  function automatic void push_mask(int row, int beat, int completion, bit is_virtual);
    expect_t entry;
    logic [3:0] mask = '0;
    longint outer_sum;
    longint guard_sum;
    longint training;
    longint power;
    int column;
    for (int lane = 0; lane < 4; lane++) begin
      column = 4 * beat + lane;
      if (tested(row, column)) begin
        outer_sum = prefix_outer[column + map_set.outer_bins + 1] - prefix_outer[column - map_set.outer_bins];
        guard_sum = prefix_guard[column + map_set.guard_bins + 1] - prefix_guard[column - map_set.guard_bins];
        training = outer_sum - guard_sum;
        power = received[row][column];
        mask[lane] = (power * 4096) > (training * map_set.scale);
        // spot check of the prefix sums on short maps
        if (map_set.map_rows <= 16 && lane == beat % 4) begin
          if (outer_sum != direct_sum(row, column, map_set.outer_rows, map_set.outer_bins) ||
              guard_sum != direct_sum(row, column, map_set.guard_rows, map_set.guard_bins))
            fail($sformatf("scoreboard prefix sums differ from direct sums at row %0d column %0d", row, column));
        end
      end
    end
    if (case_active) begin
      case_masks_compared++;
      if (case_mask[case_mask_base + (row - map_set.outer_rows) * BEATS + beat] !== mask)
        fail($sformatf("scoreboard mask %h and model mask %h differ at row %0d column %0d", mask,
                       case_mask[case_mask_base + (row - map_set.outer_rows) * BEATS + beat], row, 4 * beat));
    end
    map_hits += $countones(mask);
    entry.due = completion + LATENCY;
    entry.completion = completion;
    entry.data = {row[9:0], 10'(4 * beat), mask};
    entry.last = (row == map_set.map_rows - 1 - map_set.outer_rows) && (beat == BEATS - 1);
    entry.is_virtual = is_virtual;
    entry.map_id = map_id;
    entry.hits = map_hits;
    expect_queue.push_back(entry);
  endfunction

  function automatic void accept_beat(logic [63:0] data);
    int row = model_row;
    int beat = model_beat;
    word_row[beat] = row;
    word_edge[beat] = core_edge;
    for (int lane = 0; lane < 4; lane++) received[row][4 * beat + lane] = data[16 * lane +: 16];
    if (row >= 2 * map_set.outer_rows) begin
      update_prefix(row - map_set.outer_rows, beat);
      if (beat >= map_bins_lag) push_mask(row - map_set.outer_rows, beat - map_bins_lag, core_edge, 0);
      if (beat == BEATS - 1) begin
        for (int step = 1; step <= map_bins_lag; step++)
          push_mask(row - map_set.outer_rows, BEATS - 1 - map_bins_lag + step, core_edge + step, 1);
      end
    end
    if (beat == BEATS - 1) begin
      model_beat = 0;
      if (row == map_set.map_rows - 1) begin
        input_state = WAIT_AFTER_MAP;
        maps_completed++;
        case_active = 0;
        apply_waiting_command();
      end else begin
        model_row = row + 1;
      end
    end else begin
      model_beat = beat + 1;
    end
  endfunction

  function automatic void model_input(logic valid, logic ready, logic [63:0] data, logic [1:0] user);
    if (input_state == IN_MAP && model_beat != 0 && ready && !valid) begin
      frame_error("gap inside a row");
      return;
    end
    if (!(valid && ready)) return;
    if (input_state != IN_MAP) begin
      if (user[1]) begin
        start_map();
        accept_beat(data);
      end else if (input_state == WAIT_AFTER_MAP) begin
        frame_error("beat after the last row of a map");
      end
    end else if (user[1]) begin
      bit stopping = (command_waiting == COMMAND_STOP);
      frame_error("map start inside a map");
      if (!stopping) begin
        start_map();
        accept_beat(data);
      end
    end else if (model_beat == 0 && !user[0]) begin
      frame_error("row without row start");
    end else if (model_beat != 0 && user[0]) begin
      frame_error("row start inside a row");
    end else begin
      accept_beat(data);
    end
  endfunction

  // OUTPUT CHECK
  function automatic void check_output(logic valid, logic [23:0] data, logic last);
    expect_t entry;
    int latency;
    while (expect_queue.size() > 0 && core_edge - expect_queue[0].due > LATE_LIMIT) begin
      fail($sformatf("mask beat row %0d column %0d missing: expected at edge %0d (completing edge %0d)",
                     expect_queue[0].data[23:14], expect_queue[0].data[13:4], expect_queue[0].due,
                     expect_queue[0].completion));
      void'(expect_queue.pop_front());
    end
    if (!valid) return;
    if (expect_queue.size() == 0) begin
      fail($sformatf("unexpected mask beat: got tdata %h tlast %b, none expected", data, last));
      return;
    end
    entry = expect_queue[0];
    latency = core_edge - entry.completion;
    if (entry.due > core_edge && data[23:4] != entry.data[23:4]) begin
      fail($sformatf("unexpected mask beat: got tdata %h tlast %b, next expected row %0d column %0d at edge %0d",
                     data, last, entry.data[23:14], entry.data[13:4], entry.due));
      return;
    end
    void'(expect_queue.pop_front());
    if (latency_seen < 0) latency_seen = latency;
    if (latency != latency_seen || latency != LATENCY)
      fail($sformatf("latency %0d cycles on row %0d column %0d (first beat %0d, specification %0d)", latency,
                     entry.data[23:14], entry.data[13:4], latency_seen, LATENCY));
    if (data !== entry.data || last !== entry.last)
      fail($sformatf("mask beat row %0d column %0d: expected tdata %h tlast %b, got tdata %h tlast %b",
                     entry.data[23:14], entry.data[13:4], entry.data, entry.last, data, last));
    beats_checked++;
    hits_seen += $countones(data[3:0]);
    if (entry.last) begin
      raise_event(1, entry.hits);
      last_map_cycles = core_edge - map_first_edges[entry.map_id % 16] + 1;
    end
  endfunction

  // CORE EDGE MONITOR
  always @(posedge clk_core) begin : core_monitor
    logic valid;
    logic ready;
    logic [63:0] data;
    logic [1:0] user;
    logic out_valid;
    logic [23:0] out_data;
    logic out_last;
    valid = s_axis_tvalid;
    ready = s_axis_tready;
    data = s_axis_tdata;
    user = s_axis_tuser;
    out_valid = m_axis_tvalid;
    out_data = m_axis_tdata;
    out_last = m_axis_tlast;
    core_edge++;
    note_schedule();
    if (powered_up && !rst_core_n) begin
      if (ready !== 1'b0) fail("s_axis_tready is not low during core reset");
      if (out_valid !== 1'b0) fail("m_axis_tvalid is not low during core reset");
    end else if (powered_up) begin
      if (ready !== 1'b0 && ready !== 1'b1) fail("s_axis_tready unknown");
      if (out_valid !== 1'b0 && out_valid !== 1'b1) fail("m_axis_tvalid unknown");
      check_output(out_valid, out_data, out_last);
      if (!model_uncertain && core_edge >= settle_until && ready != model_armed)
        fail($sformatf("s_axis_tready %b, expected %b", ready, model_armed));
      model_input(valid, ready, data, user);
    end

    // The detection clock is gated while no map or drain is in flight, so the output register holds.
    if (!powered_up || !rst_core_n || input_state == IN_MAP || expect_queue.size() > 0) begin
      active_edge = core_edge;
    end else if (core_edge - active_edge > HOLD_AFTER && (out_data !== held_data || out_last !== held_last)) begin
      fail($sformatf("m_axis_tdata %h tlast %b changed to %h %b with no map in flight", held_data, held_last,
                     out_data, out_last));
    end
    held_data = out_data;
    held_last = out_last;
  end

  // SRAM READ SCHEDULE
  // Each macro model queues its accesses in fakeram_trace, named by instance. The bench learns which bank
  // an instance holds from the rows written into it, and judges every read against the beat that may
  // arrive at that edge.
  typedef struct {
    string name;
    bit write;
    int address;
  } access_t;

  int bank_of [string];
  bit schedule_judged = 0;
  bit schedule_running = 0;
  int schedule_resets = 0;
  int schedule_state = WAIT_QUIET;
  int schedule_row = 0;
  int schedule_beat = 0;
  settings_t schedule_set;
  int reads_checked = 0;

  // Called at each core edge before the input model moves on, so it holds the beat that may arrive now.
  // An edge is judged only when the core ran through the previous edge, because a reset pin falling
  // between the two leaves that edge's registered chip enables behind the model.
  function automatic void note_schedule();
    schedule_judged = powered_up && rst_core_n && schedule_running && core_resets == schedule_resets;
    schedule_running = powered_up && rst_core_n;
    schedule_resets = core_resets;
    schedule_state = input_state;
    schedule_row = model_row;
    schedule_beat = model_beat;
    schedule_set = map_set;
  endfunction

  function automatic logic [BANKS-1:0] scheduled_banks();
    int offsets [6];
    logic [BANKS-1:0] banks = '0;
    if (schedule_state != IN_MAP) return banks;
    offsets = '{1, schedule_set.outer_rows - schedule_set.guard_rows, schedule_set.outer_rows,
                schedule_set.outer_rows + 1, schedule_set.outer_rows + schedule_set.guard_rows + 1,
                2 * schedule_set.outer_rows + 1};
    foreach (offsets[index]) begin
      if (index == 0 && schedule_beat < HEAD_WORDS) continue;
      if (schedule_row >= offsets[index]) banks[(schedule_row - offsets[index]) % BANKS] = 1'b1;
    end
    return banks;
  endfunction

  function automatic string banks_text(logic [BANKS-1:0] banks);
    string text = "";
    for (int bank = 0; bank < BANKS; bank++)
      if (banks[bank]) text = {text, $sformatf(" %0d", bank)};
    return text == "" ? " none" : text;
  endfunction

  // A write of word a at this edge belongs to the beat of word a accepted WRITE_DELAY edges ago.
  function automatic void learn_bank(access_t access);
    int bank;
    if (!schedule_judged || word_edge[access.address] != core_edge - WRITE_DELAY) return;
    bank = word_row[access.address] % BANKS;
    if (!bank_of.exists(access.name)) begin
      bank_of[access.name] = bank;
    end else if (bank_of[access.name] != bank) begin
      fail($sformatf("macro %s written with row %0d of bank %0d, earlier with rows of bank %0d", access.name,
                     word_row[access.address], bank, bank_of[access.name]));
    end
  endfunction

  function automatic void check_read(access_t access, logic [BANKS-1:0] banks);
    reads_checked++;
    if (banks == '0) begin
      fail($sformatf("macro %s read word %0d, and the schedule reads no bank (%s)", access.name, access.address,
                     schedule_state == IN_MAP ? $sformatf("row %0d beat %0d", schedule_row, schedule_beat) :
                     "no map in progress"));
    end else if (!bank_of.exists(access.name)) begin
      fail($sformatf("macro %s read word %0d at row %0d beat %0d before any scheduled write", access.name,
                     access.address, schedule_row, schedule_beat));
    end else if (!banks[bank_of[access.name]]) begin
      fail($sformatf("bank %0d read word %0d at row %0d beat %0d, and the schedule reads banks%s (macro %s)",
                     bank_of[access.name], access.address, schedule_row, schedule_beat, banks_text(banks),
                     access.name));
    end else if (access.address != schedule_beat) begin
      fail($sformatf("bank %0d read word %0d at row %0d beat %0d, not the word of the beat", bank_of[access.name],
                     access.address, schedule_row, schedule_beat));
    end
  endfunction

  // Accesses of a core edge are taken at the falling edge after it, when every model has run.
  always @(negedge clk_core) begin : schedule_monitor
    logic [BANKS-1:0] banks;
    access_t access;
    access_t reads [$];
    banks = scheduled_banks();
    reads.delete();
    while (fakeram_trace::names.size() > 0) begin
      access.name = fakeram_trace::names.pop_front();
      access.write = fakeram_trace::writes.pop_front();
      access.address = fakeram_trace::addresses.pop_front();
      if (access.write) learn_bank(access);
      else reads.push_back(access);
    end
    if (schedule_judged) foreach (reads[index]) check_read(reads[index], banks);
  end

  // AHB BUS
  // The bench is the only manager, and hready comes from the subordinate that owns the data phase.
  bit dut_owner = 0;
  bit dut_idle_phase = 0;
  logic other_ready = 1'b1;
  bit bus_busy = 0;
  bit poll_enable = 0;
  ahb_op_t ahb_ops [16];
  logic [31:0] ahb_results [16];
  int ahb_waits [16];
  realtime ahb_times [16];
  int ahb_count = 0;
  bit ahb_ok = 1;

  assign hready = dut_owner ? hreadyout : other_ready;

  always @(posedge hclk) begin : hclk_monitor
    if (powered_up) begin
      if (hresp !== 1'b0) fail($sformatf("hresp %b, expected OKAY", hresp));
      if (!hresetn && hreadyout !== 1'b1) fail("hreadyout is not high during bus reset");
      if (hresetn && dut_owner && dut_idle_phase && hreadyout !== 1'b1)
        fail("hreadyout low in the data phase of an IDLE transfer");
      if (!hresetn && hrdata !== 32'h0) fail($sformatf("hrdata %h during bus reset", hrdata));
    end
    if (!hresetn) begin
      dut_owner <= 0;
      dut_idle_phase <= 0;
    end else if (hready) begin
      dut_owner <= hsel;
      dut_idle_phase <= hsel && !htrans[1];
    end
  end

  task automatic bus_acquire();
    while (bus_busy) @(posedge hclk);
    bus_busy = 1;
  endtask

  task automatic bus_release();
    bus_busy = 0;
  endtask

  function automatic ahb_op_t make_op(bit write, logic [11:0] address, logic [31:0] data);
    ahb_op_t op;
    op.write = write;
    op.address = address;
    op.data = data;
    op.size = 3'b010;
    op.other = 0;
    op.transfer = 2'b10;
    op.waits = 0;
    return op;
  endfunction

  function automatic void drive_address(ahb_op_t op);
    hsel = !op.other;
    htrans = op.transfer;
    haddr = op.address;
    hwrite = op.write;
    hsize = op.size;
  endfunction

  function automatic void drive_idle();
    hsel = 1'b0;
    htrans = 2'b00;
    haddr = 12'(random32());
    hwrite = random32() % 2 == 0;
    hsize = 3'b010;
  endfunction

  // Runs ahb_ops[0..ahb_count-1] back to back with overlapped phases, starting at a drive point.
  task automatic ahb_run();
    int address_index = 0;
    int data_index = -1;
    int other_waits = 0;
    int resets_before = core_resets;
    ahb_ok = 1;
    for (int index = 0; index < ahb_count; index++) begin
      ahb_results[index] = '0;
      ahb_waits[index] = 0;
    end
    drive_address(ahb_ops[0]);
    forever begin
      @(posedge hclk);
      if (!hresetn) begin
        ahb_ok = 0;
        #(hclk_drive);
        drive_idle();
        other_ready = 1'b1;
        break;
      end
      if (hready) begin
        if (data_index >= 0) ahb_times[data_index] = $realtime;
        if (data_index >= 0 && !ahb_ops[data_index].write) ahb_results[data_index] = hrdata;
        data_index = address_index < ahb_count ? address_index : -1;
        if (address_index < ahb_count) address_index++;
        #(hclk_drive);
        if (address_index < ahb_count) drive_address(ahb_ops[address_index]);
        else drive_idle();
        if (data_index >= 0) begin
          hwdata = ahb_ops[data_index].data;
          other_waits = ahb_ops[data_index].other ? ahb_ops[data_index].waits : 0;
          other_ready = other_waits == 0;
        end else begin
          hwdata = random32();
          other_ready = 1'b1;
          break;
        end
      end else begin
        if (data_index >= 0) ahb_waits[data_index]++;
        if (data_index >= 0 && ahb_waits[data_index] == 1 && !ahb_ops[data_index].other &&
            !(ahb_ops[data_index].write && ahb_ops[data_index].address[11:2] == 0 &&
              ahb_ops[data_index].data[1:0] != 2'b00))
          fail($sformatf("wait state on a transfer that sends no command (address %h, write %b)",
                         ahb_ops[data_index].address, ahb_ops[data_index].write));
        if (data_index >= 0 && ahb_waits[data_index] == WAIT_STATE_LIMIT)
          fail($sformatf("hreadyout low for %0d hclk cycles at address %h", WAIT_STATE_LIMIT,
                         ahb_ops[data_index].address));
        if (data_index >= 0 && ahb_waits[data_index] == CTRL_WAIT_LIMIT + 1 && ahb_ops[data_index].write &&
            !ahb_ops[data_index].other && ahb_ops[data_index].address == ADDR_CTRL && rst_core_n &&
            core_resets == resets_before)
          fail($sformatf("CTRL write held for more than %0d hclk cycles with the core out of reset", CTRL_WAIT_LIMIT));
        #(hclk_drive);
        if (other_waits > 0) begin
          other_waits--;
          other_ready = other_waits == 0;
        end
      end
    end
  endtask

  task automatic ahb_write(logic [11:0] address, logic [31:0] data);
    bus_acquire();
    hclk_sync();
    ahb_count = 1;
    ahb_ops[0] = make_op(1, address, data);
    ahb_run();
    bus_release();
  endtask

  task automatic ahb_read(logic [11:0] address, output logic [31:0] data);
    bus_acquire();
    hclk_sync();
    ahb_count = 1;
    ahb_ops[0] = make_op(0, address, '0);
    ahb_run();
    data = ahb_results[0];
    bus_release();
  endtask

  task automatic expect_register(logic [11:0] address, logic [31:0] mask, logic [31:0] value, string what);
    logic [31:0] data;
    ahb_read(address, data);
    if ((data & mask) !== (value & mask))
      fail($sformatf("%s: register %h reads %h, expected %h (mask %h)", what, address, data, value, mask));
  endtask

  // EVENTS
  function automatic void events_reset_begin();
    grace_until = 1.0e12;
    for (int index = 0; index < event_list.size(); index++) event_list[index].optional = 1;
  endfunction

  function automatic void match_done(int hits);
    int found = -1;
    int first_required = -1;
    for (int index = 0; index < event_list.size(); index++) begin
      if (!event_list[index].is_done) continue;
      if (event_list[index].hits == hits) begin
        found = index;
        break;
      end
      if (!event_list[index].optional) begin
        first_required = index;
        break;
      end
    end
    if (found >= 0) begin
      for (int index = found; index >= 0; index--)
        if (event_list[index].is_done) event_list.delete(index);
      maps_reported++;
    end else if (first_required >= 0) begin
      fail($sformatf("HIT_COUNT %0d after MAP_DONE, expected %0d", hits, event_list[first_required].hits));
      for (int index = first_required; index >= 0; index--)
        if (event_list[index].is_done) event_list.delete(index);
    end else if ($realtime >= grace_until) begin
      fail($sformatf("MAP_DONE with HIT_COUNT %0d, but no map was completed", hits));
    end
  endfunction

  // Errors raised before the clearing write may have merged into this sighting or been cleared by it.
  function automatic void match_frame(realtime read_time, realtime clear_time);
    int removed = 0;
    for (int index = event_list.size() - 1; index >= 0; index--) begin
      if (!event_list[index].is_done && event_list[index].raised < read_time - EVENT_REACH_NS) begin
        event_list.delete(index);
        removed++;
      end
    end
    for (int index = 0; index < event_list.size(); index++) begin
      if (!event_list[index].is_done && event_list[index].raised <= clear_time) begin
        if (removed == 0 && event_list[index].raised <= read_time) begin
          event_list.delete(index);
          removed++;
          index--;
        end else begin
          event_list[index].optional = 1;
        end
      end
    end
    if (removed == 0 && $realtime >= grace_until) fail("FRAME_ERROR set, but no framing error was sent");
  endfunction

  // A status bit still clear 16 hclk cycles after its event is late.
  function automatic void check_reach(logic [31:0] status, realtime read_time);
    foreach (event_list[index]) begin
      if (event_list[index].optional || read_time - event_list[index].raised <= EVENT_REACH_NS) continue;
      if (event_list[index].is_done && !status[MAP_DONE])
        fail($sformatf("MAP_DONE of the map ended at %0.1f ns not in STATUS at %0.1f ns", event_list[index].raised,
                       read_time));
      if (!event_list[index].is_done && !status[FRAME_ERROR])
        fail($sformatf("FRAME_ERROR raised at %0.1f ns not in STATUS at %0.1f ns", event_list[index].raised,
                       read_time));
      event_list[index].optional = 1;
    end
  endfunction

  function automatic void expire_events();
    for (int index = event_list.size() - 1; index >= 0; index--) begin
      if ($realtime - event_list[index].raised > EVENT_LIMIT_NS) begin
        if (!event_list[index].optional)
          fail($sformatf("%s raised at %0.1f ns was never reported", event_list[index].is_done ?
                         "MAP_DONE" : "FRAME_ERROR", event_list[index].raised));
        event_list.delete(index);
      end
    end
  endfunction

  task automatic poll_events();
    logic [31:0] status;
    logic [31:0] hits;
    realtime read_time;
    bus_acquire();
    hclk_sync();
    ahb_count = 2;
    ahb_ops[0] = make_op(0, ADDR_STATUS, '0);
    ahb_ops[1] = make_op(0, ADDR_HIT_COUNT, '0);
    ahb_run();
    read_time = ahb_times[0];
    status = ahb_results[0];
    hits = ahb_results[1];
    if (ahb_ok) check_reach(status, read_time);
    if (ahb_ok && (status[MAP_DONE] || status[FRAME_ERROR])) begin
      ahb_count = 1;
      ahb_ops[0] = make_op(1, ADDR_STATUS, status & ((1 << MAP_DONE) | (1 << FRAME_ERROR)));
      ahb_run();
      if (ahb_ok) begin
        if (status[MAP_DONE]) match_done(int'(hits));
        if (status[FRAME_ERROR]) match_frame(read_time, ahb_times[0]);
      end
    end
    bus_release();
  endtask

  initial begin : event_poller
    wait (poll_enable);
    forever begin
      repeat (POLL_CYCLES) @(posedge hclk);
      if (poll_enable && hresetn && rst_core_n) poll_events();
      expire_events();
    end
  end

  task automatic wait_events_settled();
    int guard = 0;
    while (guard < 4000) begin
      bit open = 0;
      foreach (event_list[index]) if (!event_list[index].optional) open = 1;
      if (!open) break;
      hclk_cycles(4);
      guard++;
    end
  endtask

  // STREAM SOURCE
  task automatic send_beat(logic [63:0] data, logic [1:0] user);
    int waited = 0;
    s_axis_tvalid = 1'b1;
    s_axis_tdata = data;
    s_axis_tuser = user;
    forever begin
      @(posedge clk_core);
      if (s_axis_tready === 1'b1) break;
      waited++;
      if (waited == 200000) fail("s_axis_tready held low for 200000 cycles with a beat offered");
    end
    #(core_drive);
    s_axis_tvalid = 1'b0;
    s_axis_tdata = {random32(), random32()};
    s_axis_tuser = 2'(random32());
  endtask

  task automatic stream_idle(int cycles);
    if (cycles > 0) core_cycles(cycles);
  endtask

  // One row of the stimulus. The length, a gap before one beat and a stray row start give the framing faults.
  task automatic send_row(int row, bit map_start, int length = BEATS, int gap_at = -1, int gap_cycles = 0,
                          int stray_row_start = -1);
    for (int beat = 0; beat < length; beat++) begin
      logic [1:0] user;
      if (beat == gap_at) stream_idle(gap_cycles);
      user[0] = beat == 0 || beat == stray_row_start;
      user[1] = map_start && beat == 0;
      send_beat(stimulus_beat(row % ROWS_MAX, beat % BEATS), user);
    end
  endtask

  task automatic send_map(int rows, int gap_low = 0, int gap_high = 0, int last_gap = 0);
    for (int row = 0; row < rows; row++) begin
      if (row > 0) stream_idle(random_range(gap_low, gap_high));
      send_row(row, row == 0);
    end
    stream_idle(last_gap);
  endtask

  // CONTROL TASKS
  task automatic write_settings(settings_t set);
    ahb_write(ADDR_WINDOW, window_word(set));
    ahb_write(ADDR_SCALE, set.scale);
    ahb_write(ADDR_MAP_ROWS, set.map_rows);
  endtask

  task automatic command(int kind, settings_t set);
    ahb_write(ADDR_CTRL, kind == COMMAND_START ? CTRL_START : CTRL_STOP);
    model_command(kind, set);
  endtask

  task automatic start(settings_t set);
    write_settings(set);
    command(COMMAND_START, set);
  endtask

  task automatic wait_status(int bit_index, bit value, string what);
    logic [31:0] status;
    int tries = 0;
    do begin
      ahb_read(ADDR_STATUS, status);
      tries++;
      if (tries > 500) begin
        fail($sformatf("%s: STATUS bit %0d never became %0d (STATUS %h)", what, bit_index, value, status));
        return;
      end
    end while (status[bit_index] !== value);
  endtask

  task automatic start_idle(settings_t set);
    start(set);
    wait_status(PENDING, 0, "START from idle");
    wait_status(ARMED, 1, "START from idle");
    core_cycles(4);
  endtask

  // Starts a map and writes the next set while it runs, so the next map uses it.
  task automatic map_then_start(int rows, settings_t next, int gap_low = 0, int gap_high = 0, int last_gap = 0);
    fork
      begin
        core_sync();
        send_map(rows, gap_low, gap_high, last_gap);
      end
      begin
        core_cycles(300);
        start(next);
      end
    join
  endtask

  task automatic load_case(int index, output settings_t set, output int hits);
    logic [31:0] window;
    int beat_base = 0;
    int mask_base = 0;
    for (int earlier = 0; earlier < index; earlier++) begin
      settings_t previous;
      previous.outer_rows = case_settings[1 + 4 * earlier][7:0];
      previous.map_rows = case_settings[3 + 4 * earlier];
      beat_base += previous.map_rows * BEATS;
      mask_base += (previous.map_rows - 2 * previous.outer_rows) * BEATS;
    end
    window = case_settings[1 + 4 * index];
    set = make_settings(window[7:0], window[15:8], window[23:16], window[31:24], case_settings[2 + 4 * index],
                        case_settings[3 + 4 * index]);
    hits = case_settings[4 + 4 * index];
    for (int row = 0; row < set.map_rows; row++)
      for (int beat = 0; beat < BEATS; beat++)
        for (int lane = 0; lane < 4; lane++)
          stimulus[row][4 * beat + lane] = case_power[beat_base + row * BEATS + beat][16 * lane +: 16];
    case_mask_base = mask_base;
  endtask

  // END OF RUN
  task automatic finish_run();
    drain_masks();
    core_cycles(40);
    wait_events_settled();
    hclk_cycles(40);
    expire_events();
    if (beats_checked > 0) $display("FIGURE latency_cycles %0d", latency_seen);
    if (maps_completed > 0 && reads_checked == 0) fail("no SRAM read reported by the macro models");
    $display("maps started %0d, completed %0d, reported %0d, framing errors %0d, mask beats %0d, hits %0d",
             maps_started, maps_completed, maps_reported, frame_errors, beats_checked, hits_seen);
    $display("SRAM reads checked %0d, banks known %0d", reads_checked, bank_of.size());
    if (error_count > 0) begin
      $display("BENCH FAIL %0d errors in %s", error_count, test_name);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  endtask

  always @(posedge clk_core) begin
    if (error_count >= ERROR_LIMIT) begin
      $display("BENCH FAIL stopped after %0d errors in %s", error_count, test_name);
      $finish;
    end
  end

  initial begin : watchdog
    #1;
    while ($realtime < watchdog_ns) #(1000.0);
    $display("BENCH FAIL watchdog at %0.1f ns in %s", $realtime, test_name);
    $finish;
  end

  // TRAIN_SPAN
  // TRAIN_SPAN is a parameter of the design, so the bench takes it from the largest OUTER_BINS that START
  // accepts, searching down from the top of the allowed range (25 to 49).
  task automatic find_train_span();
    logic [31:0] status;
    settings_t probe;
    co_max = 0;
    model_uncertain = 1;
    for (int outer_bins = 24; outer_bins >= 12 && co_max == 0; outer_bins--) begin
      probe = make_settings(3, 1, outer_bins, 1, 0, 7);
      write_settings(probe);
      ahb_write(ADDR_CTRL, CTRL_START);
      ahb_read(ADDR_STATUS, status);
      if (status[CONFIG_ERROR]) begin
        ahb_write(ADDR_STATUS, 1 << CONFIG_ERROR);
      end else begin
        co_max = outer_bins;
        model_command(COMMAND_START, probe);
        command(COMMAND_STOP, probe);
        wait_status(PENDING, 0, "STOP after the OUTER_BINS search");
        wait_status(ARMED, 0, "STOP after the OUTER_BINS search");
      end
    end
    model_uncertain = 0;
    if (co_max == 0) begin
      fail("START takes no OUTER_BINS from 12 to 24");
      co_max = 12;
    end
    train_span = 2 * co_max + 1;
    $display("TRAIN_SPAN %0d from the largest OUTER_BINS that START accepts", train_span);
  endtask

  // TESTS
  task automatic drain_masks();
    int guard = 0;
    while (expect_queue.size() > 0 && guard < 100000) begin
      core_cycles(1);
      guard++;
    end
  endtask

  task automatic test_workload();
    settings_t set = make_settings(4, 2, co_max, 1, 0, 512);
    set.scale = scale_for(set, 3.0);
    fill_map(NOISE, 512, 2048);
    start_idle(set);
    core_sync();
    send_map(512);
    drain_masks();
    if (maps_completed != 1 || last_map_cycles == 0) fail("the workload map gave no tlast");
    // edges from the first s_axis transfer to the last m_axis transfer, both counted
    $display("FIGURE map_cycles %0d", last_map_cycles);
    if (last_map_cycles > 138888) fail($sformatf("map_cycles %0d above 138888", last_map_cycles));
  endtask

  task automatic test_extremes_small();
    settings_t set = make_settings(3, 1, 2, 1, 0, 7);
    settings_t model_set;
    int model_hits;
    int cases;
    start_idle(set);

    // full scale at SCALE 0 and 65535, single targets on zero
    fill_map(FULL_SCALE, 7, 0);
    set.scale = 65535;
    map_then_start(7, set);
    fill_map(CONSTANT, 7, 65535);
    map_then_start(7, set);
    fill_map(SPARSE, 7, 0);
    set.scale = 0;
    map_then_start(7, set);
    fill_map(SPARSE, 7, 0);
    set.scale = 1;
    map_then_start(7, set);
    fill_map(MIXED, 7, 0);
    set.scale = 65535;
    map_then_start(7, set);
    fill_map(MIXED, 7, 0);
    core_sync();
    send_map(7);
    drain_masks();

    // model cases
    $readmemh("tests/cases/cases_settings.hex", case_settings);
    $readmemh("tests/cases/cases_power.hex", case_power);
    $readmemh("tests/cases/cases_mask.hex", case_mask);
    cases = case_settings[0];
    if (cases < 1 || cases > CASES_MAX) begin
      fail($sformatf("model case file holds %0d cases", cases));
      return;
    end
    for (int index = 0; index < cases; index++) begin
      load_case(index, model_set, model_hits);
      start_idle(model_set);
      case_active = 1;
      core_sync();
      send_map(model_set.map_rows, 0, 2);
      drain_masks();
      wait_events_settled();
      expect_register(ADDR_HIT_COUNT, 32'hFFFFF, model_hits, "model case hit count");
    end
    if (case_masks_compared == 0) fail("no mask was compared with the model");
    $display("model masks compared %0d", case_masks_compared);
  endtask

  task automatic test_extremes_wide();
    settings_t set = make_settings(4, 2, co_max, co_max - 1, 0, 9);
    set.scale = 4095 / training_cells(set);
    start_idle(set);

    // full scale at the threshold, wide and narrow guard
    fill_map(CONSTANT, 9, 65535);
    set.scale = set.scale + 1;
    map_then_start(9, set);
    fill_map(CONSTANT, 9, 65535);
    set = make_settings(4, 2, co_max, 1, 0, 9);
    set.scale = 4095 / training_cells(set);
    map_then_start(9, set);
    fill_map(CONSTANT, 9, 65535);
    set.scale = set.scale + 1;
    map_then_start(9, set);
    fill_map(FULL_SCALE, 9, 0);
    set = make_settings(4, 1, co_max, 1, 0, 9);
    map_then_start(9, set);
    fill_map(NOISE, 9, 30000);
    set = make_settings(4, 2, 8, 2, 32, 9);
    map_then_start(9, set);

    // N 128 at SCALE 32 makes the training term equal to the cell term, so no hit
    fill_map(CONSTANT, 9, 1000);
    set.scale = 31;
    map_then_start(9, set);
    fill_map(CONSTANT, 9, 1000);
    set = make_settings(4, 2, co_max, co_max - 1, 0, 9);
    set.scale = scale_for(set, 1.3);
    map_then_start(9, set);

    // column ramp and mixed data at the widest window
    fill_map(RAMP, 9, 64);
    set = make_settings(4, 1, co_max, 8, 300, 9);
    map_then_start(9, set);
    fill_map(MIXED, 9, 0);
    core_sync();
    send_map(9);
    drain_masks();

    // 100 full-scale rows set bits 23 and 24 of the table in the low columns, which the next row takes
    // from the head register. Every tested cell is a hit at this SCALE.
    set = make_settings(3, 1, 4, 2, 0, 100);
    set.scale = 4095 / training_cells(set);
    start_idle(set);
    fill_map(FULL_SCALE, 100, 0);
    core_sync();
    send_map(100);
    drain_masks();
  endtask

  task automatic test_bins_sweep();
    settings_t sets [10];
    settings_t tap_sets [$];
    pattern_t patterns [10];
    sets[0] = make_settings(3, 1, 2, 1, 0, 7);
    sets[1] = make_settings(4, 2, co_max, 8, 0, 9);
    sets[2] = make_settings(3, 1, 3, 2, 0, 8);
    sets[3] = make_settings(4, 2, 5, 3, 0, 10);
    sets[4] = make_settings(3, 1, 4, 1, 0, 7);
    sets[5] = make_settings(4, 2, co_max, co_max - 1, 0, 9);
    sets[6] = make_settings(3, 1, 2, 1, 0, 8);
    sets[7] = make_settings(4, 2, 5, 4, 0, 11);
    sets[8] = make_settings(3, 1, 3, 1, 0, 7);
    sets[9] = make_settings(4, 2, 4, 2, 0, 9);
    patterns = '{NOISE, RAMP, NOISE, CONSTANT, MIXED, NOISE, RAMP, NOISE, CONSTANT, NOISE};
    for (int index = 0; index < 10; index++) sets[index].scale = scale_for(sets[index], 1.2 + 0.1 * index);
    sets[3].scale = 4096 / training_cells(sets[3]);
    sets[8].scale = 4096 / training_cells(sets[8]) + 1;
    start_idle(sets[0]);
    // back to back, every field changed, K rising and falling
    for (int index = 0; index < 10; index++) begin
      fill_map(patterns[index], sets[index].map_rows, patterns[index] == RAMP ? 61 : 3000);
      if (index < 9) begin
        map_then_start(sets[index].map_rows, sets[index + 1]);
      end else begin
        core_sync();
        send_map(sets[index].map_rows);
      end
    end
    drain_masks();

    // Gapless rows make the ring read each row's banks from the next-row pattern at beat 0. With 20 rows
    // every bank takes every row offset there, and at Co 2 or 3 the columns of beat 0 are tested.
    sets[0] = make_settings(3, 1, 2, 1, 0, 20);
    sets[1] = make_settings(4, 1, 2, 1, 0, 20);
    sets[2] = make_settings(4, 2, 3, 1, 0, 20);
    for (int index = 0; index < 3; index++) sets[index].scale = scale_for(sets[index], 1.0);
    start_idle(sets[0]);
    for (int index = 0; index < 3; index++) begin
      fill_map(NOISE, 20, 3000);
      if (index < 2) begin
        map_then_start(20, sets[index + 1]);
      end else begin
        core_sync();
        send_map(20);
      end
    end
    drain_masks();

    // CORNER TAP POSITIONS
    // A window corner's distance from the completing beat is set by K = (Co+3)/4 and by Co or Cg alone. The
    // largest Co of each K therefore runs with each Cg, and the other Co values run once.
    for (int blocks = 1; 4 * blocks - 3 <= co_max; blocks++) begin
      int top = 4 * blocks < co_max ? 4 * blocks : co_max;
      for (int guard_bins = 1; guard_bins < top; guard_bins++)
        tap_sets.push_back(make_settings(3, 1, top, guard_bins, 0, 7));
    end
    for (int outer_bins = 2; outer_bins < co_max; outer_bins++) begin
      if (outer_bins % 4 != 0)
        tap_sets.push_back(make_settings(4, 1 + outer_bins % 2, outer_bins, (outer_bins + 1) / 2, 0, 9));
    end
    foreach (tap_sets[index]) tap_sets[index].scale = scale_for(tap_sets[index], 1.1 + 0.05 * (index % 5));
    start_idle(tap_sets[0]);
    foreach (tap_sets[index]) begin
      fill_map(NOISE, tap_sets[index].map_rows, 2000 + 500 * (index % 4));
      if (index < tap_sets.size() - 1) begin
        map_then_start(tap_sets[index].map_rows, tap_sets[index + 1]);
      end else begin
        core_sync();
        send_map(tap_sets[index].map_rows);
      end
    end
    drain_masks();
  endtask

  task automatic test_row_gaps();
    settings_t sets [3];
    // 16 rows at Ro 3 and 18 at Ro 4 with Rg 1 put every row offset in every bank
    sets[0] = make_settings(3, 1, co_max, 3, 0, 16);
    sets[1] = make_settings(4, 2, 5, 2, 0, 10);
    sets[2] = make_settings(4, 1, 2, 1, 0, 18);
    for (int index = 0; index < 3; index++) sets[index].scale = scale_for(sets[index], 1.5);
    start_idle(sets[0]);
    for (int index = 0; index < 3; index++) begin
      fill_map(NOISE, sets[index].map_rows, 5000);
      fork
        begin
          core_sync();
          for (int row = 0; row < sets[index].map_rows; row++) begin
            if (row > 0) stream_idle(1 + (row + index) % 8);
            send_row(row, row == 0);
          end
          stream_idle(1 + index * 3);
        end
        begin
          if (index < 2) begin
            core_cycles(300);
            start(sets[index + 1]);
          end
        end
      join
    end
    // gaps of one to eight cycles between rows and after the last row of the last map
    for (int gap = 1; gap <= 8; gap++) begin
      fill_map(gap % 2 == 1 ? NOISE : RAMP, sets[2].map_rows, gap % 2 == 1 ? 5000 : 61);
      core_sync();
      send_map(sets[2].map_rows, gap, gap, gap);
      if (gap == 4) core_cycles(200);
    end
    drain_masks();
  endtask

  task automatic test_framing();
    settings_t set = make_settings(3, 1, 5, 2, 0, 8);
    settings_t oversized;
    set.scale = scale_for(set, 1.5);
    start_idle(set);
    fill_map(NOISE, 12, 4000);

    // row start inside a row
    core_sync();
    for (int row = 0; row < 8; row++) send_row(row, row == 0, BEATS, -1, 0, row == 6 ? 100 : -1);
    stream_idle(20);
    send_map(8);
    drain_masks();

    // row longer than 256 beats
    core_sync();
    for (int row = 0; row < 8; row++) send_row(row, row == 0, row == 4 ? BEATS + 1 : BEATS);
    stream_idle(20);
    send_map(8);

    // gap inside a row
    for (int gap = 1; gap <= 3; gap++) begin
      core_sync();
      for (int row = 0; row < 8; row++) send_row(row, row == 0, BEATS, row == 7 ? 30 * gap : -1, gap);
      stream_idle(10);
    end
    send_map(8);

    // map start inside a map, mid-row and at a row boundary, each beginning a new map
    core_sync();
    for (int row = 0; row < 7; row++) send_row(row, row == 0);
    send_row(7, 0, 100);
    send_map(8);
    for (int row = 0; row < 7; row++) send_row(row, row == 0);
    send_map(8);

    // a map start without the row start bit inside a map
    for (int row = 0; row < 3; row++) send_row(row, row == 0);
    send_beat(stimulus_beat(0, 0), 2'b10);
    for (int row = 0; row < 8; row++) send_row(row, 0, row == 0 ? BEATS - 1 : BEATS);
    drain_masks();

    // a row after the last row of a map, then beats without a map start
    send_row(0, 0);
    stream_idle(3);
    send_row(1, 0);
    send_map(8);
    drain_masks();
    wait_events_settled();

    // MAP_ROWS too large, so each short map is cut by the next map start
    oversized = set;
    oversized.map_rows = 12;
    start(oversized);
    wait_status(PENDING, 0, "MAP_ROWS 12");
    fork
      begin
        core_sync();
        repeat (4) send_map(8);
      end
      begin
        core_cycles(3 * 2048 + 500);
        start(set);
      end
    join
    // the corrected set took effect at the last cut, so these maps complete
    send_map(8);
    send_map(8);
    drain_masks();

    // STOP waiting while maps are cut, so the next map start is discarded and the core disarms
    start(oversized);
    wait_status(PENDING, 0, "MAP_ROWS 12 again");
    fork
      begin
        core_sync();
        send_map(8);
        send_map(8);
        send_beat(stimulus_beat(0, 0), 2'b11);
      end
      begin
        core_cycles(2048 + 300);
        command(COMMAND_STOP, oversized);
      end
    join
    core_cycles(100);
    wait_status(ARMED, 0, "STOP at a cut map");
    start_idle(set);
    core_sync();
    send_map(8);
    drain_masks();
    wait_events_settled();
  endtask

  task automatic test_registers();
    settings_t set = make_settings(3, 1, 8, 2, 0, 7);
    settings_t next = make_settings(4, 2, 12, 5, 0, 9);
    settings_t invalid [15];
    logic [11:0] unused [12];
    poll_enable = 0;

    // reset values
    expect_register(ADDR_CTRL, '1, '0, "CTRL reset");
    expect_register(ADDR_STATUS, '1, '0, "STATUS reset");
    expect_register(ADDR_WINDOW, '1, WINDOW_DEFAULT, "WINDOW reset");
    expect_register(ADDR_SCALE, '1, '0, "SCALE reset");
    expect_register(ADDR_MAP_ROWS, '1, MAP_ROWS_DEFAULT, "MAP_ROWS reset");
    expect_register(ADDR_HIT_COUNT, '1, '0, "HIT_COUNT reset");
    find_train_span();

    // read and write access, unused bits and offsets
    ahb_write(ADDR_WINDOW, 32'hFFFF_FFFF);
    expect_register(ADDR_WINDOW, '1, 32'hFFFF_FFFF, "WINDOW all ones");
    ahb_write(ADDR_WINDOW, 32'h5AA5_C33C);
    expect_register(ADDR_WINDOW, '1, 32'h5AA5_C33C, "WINDOW pattern");
    ahb_write(ADDR_SCALE, 32'hFFFF_FFFF);
    expect_register(ADDR_SCALE, '1, 32'h0000_FFFF, "SCALE all ones");
    ahb_write(ADDR_SCALE, 32'h1234_A5C3);
    expect_register(ADDR_SCALE, '1, 32'h0000_A5C3, "SCALE pattern");
    ahb_write(ADDR_MAP_ROWS, 32'hFFFF_FFFF);
    expect_register(ADDR_MAP_ROWS, '1, 32'h0000_03FF, "MAP_ROWS all ones");
    ahb_write(ADDR_MAP_ROWS, 32'h0000_0155);
    expect_register(ADDR_MAP_ROWS, '1, 32'h0000_0155, "MAP_ROWS pattern");
    ahb_write(ADDR_HIT_COUNT, 32'hFFFF_FFFF);
    expect_register(ADDR_HIT_COUNT, '1, '0, "HIT_COUNT is read-only");
    ahb_write(ADDR_STATUS, 32'hFFFF_FFFF);
    expect_register(ADDR_STATUS, '1, '0, "STATUS after writing ones");
    ahb_write(ADDR_CTRL, 32'hFFFF_FFFC);
    expect_register(ADDR_CTRL, '1, '0, "CTRL reads zero");
    expect_register(ADDR_STATUS, '1, '0, "CTRL write without command bits");
    unused = '{12'h018, 12'h01C, 12'h020, 12'h03C, 12'h108, 12'h20C, 12'h310, 12'h400, 12'h800, 12'hA14, 12'hFF8, 12'hFFC};
    foreach (unused[index]) begin
      ahb_write(unused[index], 32'hFFFF_FFFF);
      expect_register(unused[index], '1, '0, "unused offset");
    end
    expect_register(ADDR_WINDOW, '1, 32'h5AA5_C33C, "WINDOW after unused offsets");
    expect_register(ADDR_SCALE, '1, 32'h0000_A5C3, "SCALE after unused offsets");
    expect_register(ADDR_MAP_ROWS, '1, 32'h0000_0155, "MAP_ROWS after unused offsets");
    expect_register(ADDR_STATUS, '1, '0, "STATUS after unused offsets");

    // narrow transfers act on the whole word
    bus_acquire();
    hclk_sync();
    ahb_count = 2;
    ahb_ops[0] = make_op(1, ADDR_SCALE, 32'h0000_1357);
    ahb_ops[0].size = 3'b000;
    ahb_ops[1] = make_op(0, ADDR_SCALE, '0);
    ahb_ops[1].size = 3'b001;
    ahb_run();
    if (ahb_results[1] !== 32'h0000_1357)
      fail($sformatf("byte write then halfword read of SCALE gives %h", ahb_results[1]));

    // back-to-back write and read of each register
    ahb_count = 6;
    ahb_ops[0] = make_op(1, ADDR_WINDOW, window_word(set));
    ahb_ops[1] = make_op(0, ADDR_WINDOW, '0);
    ahb_ops[2] = make_op(1, ADDR_SCALE, 32'h0000_0777);
    ahb_ops[3] = make_op(0, ADDR_SCALE, '0);
    ahb_ops[4] = make_op(1, ADDR_MAP_ROWS, 32'd7);
    ahb_ops[5] = make_op(0, ADDR_MAP_ROWS, '0);
    ahb_run();
    if (ahb_results[1] !== window_word(set) || ahb_results[3] !== 32'h777 || ahb_results[5] !== 32'd7)
      fail($sformatf("back-to-back write and read give %h %h %h", ahb_results[1], ahb_results[3], ahb_results[5]));

    // haddr[1:0] ignored, SEQ taken, BUSY ignored
    ahb_count = 4;
    ahb_ops[0] = make_op(1, ADDR_SCALE | 12'h3, 32'h0000_0999);
    ahb_ops[0].transfer = 2'b11;
    ahb_ops[1] = make_op(0, ADDR_WINDOW | 12'h2, '0);
    ahb_ops[2] = make_op(1, ADDR_SCALE, 32'h0000_0555);
    ahb_ops[2].transfer = 2'b01;
    ahb_ops[3] = make_op(0, ADDR_SCALE | 12'h1, '0);
    ahb_ops[3].transfer = 2'b11;
    ahb_run();
    if (ahb_results[1] !== window_word(set) || ahb_results[3] !== 32'h999)
      fail($sformatf("unaligned, SEQ and BUSY transfers give WINDOW %h SCALE %h", ahb_results[1], ahb_results[3]));

    // an IDLE transfer and another subordinate's wait states are ignored
    ahb_count = 3;
    ahb_ops[0] = make_op(1, ADDR_CTRL, CTRL_START);
    ahb_ops[0].transfer = 2'b00;
    ahb_ops[1] = make_op(1, ADDR_SCALE, 32'h0000_DEAD);
    ahb_ops[1].other = 1;
    ahb_ops[1].waits = 3;
    ahb_ops[2] = make_op(1, ADDR_SCALE, 32'h0000_0042);
    ahb_run();
    ahb_count = 1;
    ahb_ops[0] = make_op(0, ADDR_SCALE, '0);
    ahb_run();
    if (ahb_results[0] !== 32'h42)
      fail($sformatf("SCALE after another subordinate's wait states reads %h", ahb_results[0]));
    bus_release();
    hclk_cycles(40);
    expect_register(ADDR_STATUS, '1, '0, "IDLE transfer with START data");

    // invalid settings raise CONFIG_ERROR, take no wait states and change nothing
    invalid[0] = make_settings(2, 1, 8, 2, 5, 100);
    invalid[1] = make_settings(5, 1, 8, 2, 5, 100);
    invalid[2] = make_settings(3, 0, 8, 2, 5, 100);
    invalid[3] = make_settings(3, 2, 8, 2, 5, 100);
    invalid[4] = make_settings(4, 3, 8, 2, 5, 100);
    invalid[5] = make_settings(3, 1, 8, 0, 5, 100);
    invalid[6] = make_settings(3, 1, 8, 8, 5, 100);
    invalid[7] = make_settings(3, 1, co_max + 1, 2, 5, 100);
    invalid[8] = make_settings(3, 1, 8, 2, 5, 6);
    invalid[9] = make_settings(4, 2, 8, 2, 5, 8);
    invalid[10] = make_settings(3, 1, 8, 2, 5, 513);
    invalid[11] = make_settings(3, 1, 8, 2, 5, 0);
    // fields whose low bits alias a valid value
    invalid[12] = make_settings(8'h83, 1, 8, 2, 5, 100);
    invalid[13] = make_settings(3, 1, 8'h28, 2, 5, 100);
    invalid[14] = make_settings(3, 8'h41, 8, 2, 5, 100);
    foreach (invalid[index]) begin
      if (settings_valid(invalid[index])) fail("bench: an invalid set passes the bench's own check");
      write_settings(invalid[index]);
      bus_acquire();
      hclk_sync();
      ahb_count = 1;
      ahb_ops[0] = make_op(1, ADDR_CTRL, CTRL_START);
      ahb_run();
      bus_release();
      if (ahb_waits[0] != 0) fail($sformatf("START with invalid set %0d took %0d wait states", index, ahb_waits[0]));
      hclk_cycles(30);
      expect_register(ADDR_STATUS, '1, 32'h10, $sformatf("STATUS after invalid set %0d", index));
      ahb_write(ADDR_STATUS, 32'h10);
      expect_register(ADDR_STATUS, '1, 32'h0, "CONFIG_ERROR cleared by writing one");
    end
    expect_register(ADDR_WINDOW, '1, 32'h0208_4103, "WINDOW keeps the written value");
    expect_register(ADDR_MAP_ROWS, '1, 32'd100, "MAP_ROWS keeps the written value");

    // START and STOP in one write are not checked and do not arm
    ahb_write(ADDR_CTRL, CTRL_START | CTRL_STOP);
    hclk_cycles(30);
    expect_register(ADDR_STATUS, '1, 32'h0, "START with STOP on an invalid set");

    // a valid START, then an invalid one while armed, so the next map keeps the valid set
    set.scale = scale_for(set, 1.5);
    start_idle(set);
    expect_register(ADDR_STATUS, '1, 32'h1, "armed");
    write_settings(invalid[3]);
    ahb_write(ADDR_CTRL, CTRL_START);
    hclk_cycles(30);
    expect_register(ADDR_STATUS, '1, 32'h11, "invalid set while armed");
    ahb_write(ADDR_STATUS, 32'h10);
    poll_enable = 1;
    fill_map(NOISE, 9, 3000);
    core_sync();
    send_map(7);

    // WINDOW, SCALE and MAP_ROWS written during a map change nothing without START
    next.scale = scale_for(next, 1.4);
    fork
      begin
        core_sync();
        send_map(7);
        send_map(7);
      end
      begin
        core_cycles(500);
        write_settings(next);
      end
    join

    // START with STOP in one write, so STOP decides at the map end and the next map start waits on the bus
    fork
      begin
        core_sync();
        send_map(7);
        send_map(7);
      end
      begin
        core_cycles(400);
        ahb_write(ADDR_CTRL, CTRL_START | CTRL_STOP);
        model_command(COMMAND_STOP, set);
        poll_enable = 0;
        hclk_cycles(20);
        expect_register(ADDR_STATUS, 32'h3, 32'h3, "STOP waiting for the map end");
        poll_enable = 1;
        wait_status(ARMED, 0, "STOP");
        wait_status(PENDING, 0, "STOP");
        core_cycles(300);
        start(set);
      end
    join

    // START while PENDING, two STARTs during one map and the second decides
    write_settings(set);
    start_idle(set);
    fork
      begin
        core_sync();
        send_map(7);
        fill_map(RAMP, 9, 41);
        send_map(9);
      end
      begin
        core_cycles(300);
        start(make_settings(3, 1, 3, 1, 100, 11));
        write_settings(next);
        poll_enable = 0;
        bus_acquire();
        hclk_sync();
        ahb_count = 2;
        ahb_ops[0] = make_op(1, ADDR_CTRL, CTRL_START);
        ahb_ops[1] = make_op(0, ADDR_STATUS, '0);
        ahb_run();
        bus_release();
        model_command(COMMAND_START, next);
        if (ahb_results[1][PENDING] !== 1'b1) fail("PENDING low after START during a map");
        poll_enable = 1;
      end
    join

    // two STARTs back to back while the core waits for a map, the second held for the crossing
    core_cycles(200);
    bus_acquire();
    hclk_sync();
    ahb_count = 2;
    ahb_ops[0] = make_op(1, ADDR_CTRL, CTRL_START);
    ahb_ops[1] = make_op(1, ADDR_CTRL, CTRL_START);
    ahb_run();
    bus_release();
    model_command(COMMAND_START, next);
    if (ahb_waits[1] == 0) fail("a second START while the crossing is busy took no wait states");
    wait_status(PENDING, 0, "two STARTs");

    // STOP then START within one map, so the core stays armed and takes the new set
    fork
      begin
        core_sync();
        fill_map(NOISE, 9, 3000);
        send_map(9);
        send_map(7);
      end
      begin
        core_cycles(300);
        command(COMMAND_STOP, set);
        write_settings(set);
        command(COMMAND_START, set);
      end
    join
    drain_masks();
    wait_events_settled();
    poll_enable = 0;
    hclk_cycles(100);
    expect_register(ADDR_STATUS, 32'h1F, 32'h01, "STATUS after the maps");
    poll_enable = 1;

    // A START waits in the core and a STOP follows near the map end. A STOP request that reaches the
    // core while it applies the START must stay up until the drain ends, and the core then disarms.
    // Either order is legal near the boundary, so tready is judged again only once both have acted.
    fill_map(NOISE, set.map_rows, 3000);
    for (int delay = 240; delay <= 261; delay += 3) begin
      start_idle(set);
      fork
        begin
          core_sync();
          for (int row = 0; row < set.map_rows; row++) begin
            source_row = row;
            send_row(row, row == 0);
          end
        end
        begin
          core_cycles(300);
          write_settings(next);
          command(COMMAND_START, next);
          wait (source_row == set.map_rows - 2);
          bus_acquire();
          wait (source_row == set.map_rows - 1);
          model_uncertain = 1;
          core_cycles(delay);
          hclk_sync();
          ahb_count = 1;
          ahb_ops[0] = make_op(1, ADDR_CTRL, CTRL_STOP);
          ahb_run();
          bus_release();
          model_command(COMMAND_STOP, next);
        end
      join
      source_row = -1;
      core_cycles(100);
      model_uncertain = 0;
      wait_status(ARMED, 0, $sformatf("STOP %0d cycles into the last row", delay));
      wait_status(PENDING, 0, $sformatf("STOP %0d cycles into the last row", delay));
      drain_masks();
      wait_events_settled();
    end
  endtask

  task automatic test_core_reset();
    settings_t set = make_settings(4, 2, co_max, 4, 0, 12);
    set.scale = scale_for(set, 1.5);
    fill_map(NOISE, 12, 3000);
    start_idle(set);
    for (int round = 0; round < 3; round++) begin
      fork
        begin
          core_sync();
          send_map(12);
          send_map(12);
        end
        begin
          core_cycles(1000 + 700 * round);
          // in round 1 a START waits in the core when the reset comes
          if (round == 1) begin
            ahb_write(ADDR_CTRL, CTRL_START);
            hclk_cycles(10);
          end
          core_reset_pulse(RESET_NS);
          // the reset ends at the second core edge, and the stalled source offers its beat in the next cycle
          @(posedge clk_core);
          @(posedge clk_core);
          bus_acquire();
          hclk_sync();
          ahb_count = round == 2 ? 1 : 2;
          ahb_ops[0] = round == 2 ? make_op(1, ADDR_CTRL, CTRL_START) : make_op(0, ADDR_WINDOW, '0);
          ahb_ops[1] = make_op(0, ADDR_STATUS, '0);
          ahb_run();
          bus_release();
          if (round != 2 && ahb_results[1][1:0] !== 2'b00)
            fail($sformatf("STATUS %h right after core reset", ahb_results[1]));
          if (round == 2) begin
            model_command(COMMAND_START, set);
            wait_status(PENDING, 0, "START right after core reset");
          end else begin
            if (ahb_results[0] !== window_word(set))
              fail($sformatf("WINDOW after core reset reads %h", ahb_results[0]));
            // no arming without a new START
            core_cycles(600);
            expect_register(ADDR_STATUS, 32'h3, 32'h0, "STATUS after core reset");
            start(set);
            wait_status(PENDING, 0, "START after core reset");
          end
        end
      join
      drain_masks();
    end

    // during a core reset a register read takes no wait state and a START is held until the reset ends
    fork
      begin
        core_sync();
        send_map(12);
        send_map(12);
      end
      begin
        realtime start_done;
        core_cycles(1500);
        fork
          core_reset_pulse(RESET_NS);
          begin
            wait (!rst_core_n);
            bus_acquire();
            hclk_sync();
            ahb_count = 2;
            ahb_ops[0] = make_op(0, ADDR_WINDOW, '0);
            ahb_ops[1] = make_op(1, ADDR_CTRL, CTRL_START);
            ahb_run();
            start_done = $realtime;
            bus_release();
          end
        join
        if (ahb_results[0] !== window_word(set)) fail($sformatf("WINDOW during core reset reads %h", ahb_results[0]));
        if (start_done < reset_rise_time) fail("START written during core reset was taken before the reset ended");
        model_command(COMMAND_START, set);
        wait_status(PENDING, 0, "START held through core reset");
      end
    join
    drain_masks();
    core_sync();
    send_map(12);
    drain_masks();
  endtask

  task automatic test_bus_reset();
    settings_t set = make_settings(3, 1, 7, 3, 0, 10);
    settings_t other = make_settings(4, 2, 10, 2, 0, 9);
    settings_t last_set;
    set.scale = scale_for(set, 1.5);
    other.scale = scale_for(other, 1.5);
    fill_map(NOISE, 10, 3000);
    start_idle(set);
    write_settings(other);
    for (int round = 0; round < 2; round++) begin
      fork
        begin
          core_sync();
          send_map(10);
          send_map(10);
        end
        begin
          core_cycles(900 + 800 * round);
          poll_enable = 0;
          bus_acquire();
          fork
            bus_reset_pulse(RESET_NS);
            begin
              // a write whose address phase falls in reset is ignored
              wait (!hresetn);
              hclk_sync();
              ahb_count = 1;
              ahb_ops[0] = make_op(1, ADDR_SCALE, 32'h0000_0BAD);
              ahb_run();
            end
          join
          // the first address phase taken is at the third hclk edge after hresetn rises
          @(posedge hclk);
          @(posedge hclk);
          #(hclk_drive);
          ahb_count = 6;
          ahb_ops[0] = make_op(0, ADDR_WINDOW, '0);
          ahb_ops[1] = make_op(0, ADDR_SCALE, '0);
          ahb_ops[2] = make_op(0, ADDR_MAP_ROWS, '0);
          ahb_ops[3] = make_op(0, ADDR_HIT_COUNT, '0);
          ahb_ops[4] = make_op(1, ADDR_SCALE, 32'h0000_0123);
          ahb_ops[5] = make_op(0, ADDR_SCALE, '0);
          ahb_run();
          if (ahb_results[0] !== WINDOW_DEFAULT || ahb_results[1] !== 32'h0 || ahb_results[2] !== MAP_ROWS_DEFAULT ||
              ahb_results[3] !== 32'h0 || ahb_results[5] !== 32'h123)
            fail($sformatf("after bus reset WINDOW %h SCALE %h MAP_ROWS %h HIT_COUNT %h, SCALE written %h",
                           ahb_results[0], ahb_results[1], ahb_results[2], ahb_results[3], ahb_results[5]));
          bus_release();
          hclk_cycles(12);
          expect_register(ADDR_STATUS, 32'h1F, 32'h01, "STATUS after bus reset");
          poll_enable = 1;
          write_settings(other);
        end
      join
      drain_masks();
      wait_events_settled();
    end
    // the core kept its set, and a new START takes the registers
    start(other);
    wait_status(PENDING, 0, "START after bus reset");
    fill_map(NOISE, other.map_rows, 3000);
    core_sync();
    send_map(other.map_rows);
    drain_masks();
    wait_events_settled();

    // MAP DONE AT THE END OF THE CORE'S VIEW OF THE BUS RESET
    // The last mask beat of a gapless map leaves at a known edge. With hresetn rising just after two edges
    // before it, the core still sees the bus reset at that edge and the map done is lost. Rising one edge
    // earlier, the map done is delivered once bus_reset ends.
    last_set = make_settings(4, 2, co_max, 1, 0, 9);
    last_set.scale = scale_for(last_set, 1.5);
    fill_map(NOISE, 9, 3000);
    start(last_set);
    wait_status(PENDING, 0, "START before the timed bus resets");
    for (int early = 0; early < 2; early++) begin
      int last_edge;
      poll_enable = 0;
      bus_acquire();
      fork
        begin
          core_sync();
          send_map(9);
        end
        begin
          wait (input_state == IN_MAP && model_row == 8 && model_beat == 240);
          last_edge = core_edge + 16 + map_bins_lag + LATENCY;
          wait (core_edge == last_edge - 22 - early);
          #(0.2 * core_period);
          reset_fall_time = $realtime;
          hresetn = 1'b0;
          wait (core_edge == last_edge - 2 - early);
          #(0.2 * core_period);
          hresetn = 1'b1;
          reset_rise_time = $realtime;
        end
      join
      drain_masks();
      hclk_cycles(20);
      ahb_count = 2;
      ahb_ops[0] = make_op(0, ADDR_STATUS, '0);
      ahb_ops[1] = make_op(0, ADDR_HIT_COUNT, '0);
      ahb_run();
      if (early == 0 && (ahb_results[0][MAP_DONE] !== 1'b0 || ahb_results[1] !== 32'h0))
        fail($sformatf("map done at the second core edge after hresetn rises: STATUS %h HIT_COUNT %0d, expected lost",
                       ahb_results[0], ahb_results[1]));
      if (early == 1 && (ahb_results[0][MAP_DONE] !== 1'b1 || ahb_results[1] !== map_hits))
        fail($sformatf("map done at the third core edge after hresetn rises: STATUS %h HIT_COUNT %0d, expected %0d",
                       ahb_results[0], ahb_results[1], map_hits));
      ahb_count = 1;
      ahb_ops[0] = make_op(1, ADDR_STATUS, 1 << MAP_DONE);
      ahb_run();
      bus_release();
      write_settings(last_set);
      poll_enable = 1;
    end

    // SCAN MODE RESET BYPASS
    // With scan_mode high every reset synchronizer follows its pin. The bus reset then ends with
    // hresetn, so the address phase at the first hclk edge after the rise is taken, and the core's
    // view of the bus reset ends too, so a START arms the core.
    poll_enable = 0;
    bus_acquire();
    scan_mode = 1'b1;
    both_reset_pulse(RESET_NS);
    ahb_count = 3;
    ahb_ops[0] = make_op(1, ADDR_SCALE, 32'h0000_0CAB);
    ahb_ops[1] = make_op(0, ADDR_SCALE, '0);
    ahb_ops[2] = make_op(0, ADDR_STATUS, '0);
    ahb_run();
    bus_release();
    if (ahb_results[1] !== 32'h0000_0CAB || ahb_results[2] !== 32'h0)
      fail($sformatf("scan mode, first transfer after hresetn rises: SCALE %h STATUS %h", ahb_results[1],
                     ahb_results[2]));
    poll_enable = 1;
    start_idle(set);
    expect_register(ADDR_STATUS, 32'h3, 32'h1, "START in scan mode");
    core_reset_pulse(RESET_NS);
    hclk_cycles(4);
    expect_register(ADDR_STATUS, 32'h3, 32'h0, "core reset in scan mode");
    expect_register(ADDR_SCALE, '1, set.scale, "SCALE kept through a core reset in scan mode");

    // SYNCHRONIZER STATE UNDER SCAN MODE
    // A reset pin pulsed under scan_mode must leave the synchronizer flops set. scan_mode falls 0.2 ns after
    // the pin rises, before the next hclk edge, and the transfer sampled at that edge must find the domain
    // out of reset. A synchronizer that had been cleared would hold its domain in reset for two more edges.
    poll_enable = 0;
    bus_acquire();
    hclk_sync();
    reset_fall_time = $realtime;
    hresetn = 1'b0;
    #(RESET_NS);
    hresetn = 1'b1;
    reset_rise_time = $realtime;
    #(0.2);
    scan_mode = 1'b0;
    ahb_count = 2;
    ahb_ops[0] = make_op(1, ADDR_SCALE, 32'h0000_0ACE);
    ahb_ops[1] = make_op(0, ADDR_SCALE, '0);
    ahb_run();
    if (ahb_results[1] !== 32'h0000_0ACE)
      fail($sformatf("write at the first hclk edge after scan_mode falls, hresetn pulsed in scan mode: SCALE %h",
                     ahb_results[1]));
    bus_release();
    write_settings(set);

    scan_mode = 1'b1;
    bus_acquire();
    hclk_sync();
    reset_fall_time = $realtime;
    rst_core_n = 1'b0;
    #(RESET_NS);
    rst_core_n = 1'b1;
    reset_rise_time = $realtime;
    #(0.2);
    scan_mode = 1'b0;
    ahb_count = 1;
    ahb_ops[0] = make_op(1, ADDR_CTRL, CTRL_START);
    ahb_run();
    bus_release();
    model_command(COMMAND_START, set);
    if (ahb_waits[0] != 0)
      fail($sformatf("START at the first hclk edge after scan_mode falls, rst_core_n pulsed in scan mode: %0d wait states",
                     ahb_waits[0]));
    wait_status(PENDING, 0, "START after a core reset in scan mode");
    wait_status(ARMED, 1, "START after a core reset in scan mode");
    poll_enable = 1;
    core_sync();
    send_map(set.map_rows);
    drain_masks();
    wait_events_settled();
  endtask

  task automatic reset_of_kind(int kind);
    case (kind)
      0: core_reset_pulse(RESET_NS);
      1: bus_reset_pulse(RESET_NS);
      default: both_reset_pulse(RESET_NS);
    endcase
  endtask

  function automatic settings_t sweep_settings();
    settings_t set = random_settings(7, 9);
    set.map_rows = 2 * set.outer_rows + 1;
    return set;
  endfunction

  // START after a reset whose effect on an earlier command the specification leaves to timing.
  task automatic rearm(settings_t set);
    write_settings(set);
    start(set);
    wait_status(PENDING, 0, "START after reset");
    wait_status(ARMED, 1, "START after reset");
    model_uncertain = 0;
  endtask

  task automatic test_reset_sweep();
    settings_t set = sweep_settings();
    int kind;
    realtime start_done;
    bit start_taken;
    start_idle(set);

    // a reset in each cycle of a command transfer, from a stopped core
    for (int offset = 0; offset < 36; offset++) begin
      kind = (offset + seed) % 3;
      command(COMMAND_STOP, set);
      wait_status(ARMED, 0, "STOP before the reset");
      wait_status(PENDING, 0, "STOP before the reset");
      set = sweep_settings();
      write_settings(set);
      model_uncertain = 1;
      fork
        begin
          ahb_write(ADDR_CTRL, CTRL_START);
          start_done = $realtime;
          start_taken = ahb_ok;
        end
        begin
          hclk_sync();
          #(real'(offset) * core_period);
          reset_of_kind(kind);
        end
      join
      hclk_cycles(4);
      if (kind != 1 && start_taken && start_done < reset_fall_time) begin
        // a START taken before the core reset is lost, and nothing arms without a new one
        model_uncertain = 0;
        core_cycles(300);
        expect_register(ADDR_STATUS, 32'h3, 32'h0, $sformatf("STATUS after reset at offset %0d", offset));
      end else if (kind != 1 && start_taken && start_done > reset_rise_time + 3.0 * HCLK_PERIOD) begin
        // held through the reset and taken after it, so a new START
        wait_status(ARMED, 1, $sformatf("START held through reset at offset %0d", offset));
      end
      rearm(set);
      if (offset % 4 == 0) begin
        fill_map(NOISE, set.map_rows, 3000);
        core_sync();
        send_map(set.map_rows);
        drain_masks();
      end
    end

    // a reset in each cycle of a map-done event transfer
    for (int offset = 0; offset < 30; offset++) begin
      kind = (offset + seed + 1) % 3;
      fill_map(offset % 2 == 0 ? NOISE : SPARSE, set.map_rows, 3000);
      core_sync();
      send_map(set.map_rows);
      while (expect_queue.size() > 0) @(posedge clk_core);
      #(real'(offset) * core_period);
      if (kind != 1) model_uncertain = 1;
      reset_of_kind(kind);
      hclk_cycles(4);
      if (kind == 1) begin
        write_settings(set);
      end else begin
        set = sweep_settings();
        rearm(set);
      end
    end
    fill_map(NOISE, set.map_rows, 3000);
    core_sync();
    send_map(set.map_rows);
    drain_masks();
  endtask

  task automatic test_events();
    settings_t set = make_settings(3, 1, co_max, 2, 0, 7);
    set.scale = scale_for(set, 1.5);
    start_idle(set);
    fill_map(NOISE, 7, 3000);
    // a gap in the next map's first row, before and after the previous map's tlast
    for (int position = 1; position <= 37; position += 4) begin
      core_sync();
      send_map(7);
      send_row(0, 1, BEATS, position, 1);
      send_row(1, 0);
      stream_idle(50);
      wait_events_settled();
    end
    // a row after the last row, right after the map
    core_sync();
    send_map(7);
    send_row(0, 0);
    stream_idle(20);
    send_map(7);
    drain_masks();
  endtask

  task automatic test_random();
    settings_t set = random_settings(7, 16);
    int maps = 14;
    start_idle(set);
    for (int index = 0; index < maps; index++) begin
      settings_t next = random_settings(7, 16);
      pattern_t pattern = pattern_t'(random_range(0, 6));
      int level = pattern == RAMP ? random_range(1, 64) : random_range(1, 40000);
      int gap_high = random_range(0, 3) == 0 ? 0 : random_range(0, 12);
      fill_map(pattern, set.map_rows, level);
      if (random_range(0, 2) != 0 && index < maps - 1) begin
        map_then_start(set.map_rows, next, 0, gap_high, random_range(0, 20));
        set = next;
      end else begin
        core_sync();
        send_map(set.map_rows, 0, gap_high, random_range(0, 20));
      end
    end
    drain_masks();
  endtask

  // MAIN
  initial begin : main
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", core_period));
    verbose = $test$plusargs("verbose");
    core_drive = 0.1 * core_period;
    random_state = random_state ^ (64'(seed) * 64'h2545_F491_4F6C_DD1D);
    for (int index = 0; index < 8; index++) void'(random32());
    // Core rising edges fall at half a period, so hclk edges land 30% to 80% of a period after one,
    // clear of the core edges and of the resets, which change 20% after one.
    hclk_phase = core_period * (0.8 + 0.05 * real'((seed * 7) % 11)) + core_period * real'(seed % 3);
    set_in_use = default_settings();
    set_waiting = default_settings();
    map_set = default_settings();
    foreach (map_first_edges[index]) map_first_edges[index] = 0;
    foreach (word_edge[index]) word_edge[index] = -1000;
    watchdog_ns = test_name == "workload" ? 400000.0 : 300000.0;
    $display("test %s seed %0d core period %0.3f ns hclk phase %0.3f ns", test_name, seed, core_period, hclk_phase);
    run_clocks();

    // both resets from power-up, released apart
    repeat (40) @(posedge clk_core);
    #(0.2 * core_period);
    rst_core_n = 1'b1;
    repeat (3) @(posedge clk_core);
    #(0.2 * core_period);
    hresetn = 1'b1;
    grace_until = 0.0;
    hclk_cycles(4);
    powered_up = 1;
    poll_enable = 1;
    if (test_name != "registers") find_train_span();

    case (test_name)
      "workload": test_workload();
      "extremes_small": test_extremes_small();
      "extremes_wide": test_extremes_wide();
      "bins_sweep": test_bins_sweep();
      "row_gaps": test_row_gaps();
      "framing": test_framing();
      "registers": test_registers();
      "core_reset": test_core_reset();
      "bus_reset": test_bus_reset();
      "reset_sweep": test_reset_sweep();
      "events": test_events();
      "random": test_random();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
