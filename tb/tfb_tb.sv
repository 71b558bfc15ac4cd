// Self-checking top-level testbench of Keszthely-TFB
`timescale 1ns / 1ps

module tfb_tb;
  import tfb_model::*;

  localparam int HISTORY = 1 << 16;
  localparam int ORBIT = 32;
  localparam real SC_PERIOD_NS = 100.0;
  localparam real RESET_NS = 300.0;
  localparam int SELECTORS = 6;

  // Lane views in the frame prediction
  localparam int VIEW_OFF = 0;
  localparam int VIEW_ON = 1;
  localparam int VIEW_EITHER = 2;
  localparam int VIEW_ANY = 3;

  // Lane stream faults
  localparam int FAULT_PARITY = 1;
  localparam int FAULT_SYNC = 2;
  localparam int FAULT_MARKER = 4;
  localparam int FAULT_DEAD = 8;

  // Clocks and ports
  real period_ns = 8.316;
  logic clk = 1'b0;
  logic sc_clk = 1'b0;
  logic rst_n = 1'b0;
  logic sc_rst_n = 1'b0;
  logic [287:0] lane_data = '0;
  logic [287:0] link_data;
  logic reg_req = 1'b0;
  logic reg_write = 1'b0;
  logic [11:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic reg_ack;
  logic reg_error;
  logic [31:0] reg_rdata;
  logic fast_capture = 1'b0;
  logic fast_playback = 1'b0;
  logic fast_realign = 1'b0;
  logic [23:0] scan_in = '0;
  logic [23:0] scan_out;

  tfb_top dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .sc_clk       (sc_clk),
    .sc_rst_n     (sc_rst_n),
    .lane_data    (lane_data),
    .link_data    (link_data),
    .reg_req      (reg_req),
    .reg_write    (reg_write),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_error    (reg_error),
    .reg_rdata    (reg_rdata),
    .fast_capture (fast_capture),
    .fast_playback(fast_playback),
    .fast_realign (fast_realign),
    .scan_en      (1'b0),
    .test_mode    (1'b0),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  logic armed = 1'b0;

  tfb_register_checker u_register_checker (
    .sc_clk   (sc_clk),
    .sc_rst_n (sc_rst_n),
    .rst_n    (rst_n),
    .armed    (armed),
    .reg_req  (reg_req),
    .reg_write(reg_write),
    .reg_addr (reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack  (reg_ack),
    .reg_error(reg_error),
    .reg_rdata(reg_rdata)
  );

  // Run state
  string test_name = "workload";
  int seed = 1;
  logic verbose = 1'b0;
  int errors = 0;
  string first_error = "";
  longint cycle = 0;
  tfb_reference reference;

  int error_kinds [string];
  string error_first [string];

  // Errors are grouped by the text before the first number, and each group prints its first few.
  function automatic void fail(string message);
    string kind;
    int cut;
    errors++;
    if (errors == 1) first_error = message;
    cut = message.len();
    for (int i = 0; i < message.len(); i++) begin
      if (message[i] >= "0" && message[i] <= "9") begin
        cut = i;
        break;
      end
    end
    kind = message.substr(0, cut - 1);
    if (!error_kinds.exists(kind)) begin
      error_kinds[kind] = 0;
      error_first[kind] = message;
    end
    error_kinds[kind]++;
    if (error_kinds[kind] <= 5 || verbose) $display("ERROR %0t ns cycle %0d: %s", $time, cycle, message);
  endfunction

  task automatic finish_run();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("errors: %0d", errors);
      foreach (error_kinds[kind]) $display("  %0d x %s", error_kinds[kind], error_first[kind]);
      $display("BENCH FAIL %s", first_error);
    end
    $finish;
  endtask

  // Clocks
  real sc_phase_ns;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0) clk = ~clk;
    end
  end

  initial begin
    #(sc_phase_ns + 0.5);
    forever begin
      #(SC_PERIOD_NS / 2.0) sc_clk = ~sc_clk;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  longint sc_edges = 0;

  always @(posedge sc_clk) begin
    sc_edges <= sc_edges + 1;
  end

  // Watchdog
  initial begin
    #2ms;
    fail("watchdog: run did not finish");
    finish_run();
  end

  // Lane streams
  int bit_delay [LANE_COUNT];
  longint train_from [LANE_COUNT];
  longint train_until [LANE_COUNT];
  logic silent [LANE_COUNT];
  int fault [longint];
  logic random_drive = 1'b1;
  int ended_crossing [LANE_COUNT][HISTORY];
  logic [31:0] stream_seed;
  logic slip_training = 1'b0;
  longint marker_pause_from = -1;
  longint marker_pause_until = -1;

  // Marker spacings other than the orbit, each from a marker crossing on
  localparam int SPACINGS = 16;
  longint spacing_from [SPACINGS];
  int spacing_period [SPACINGS];
  int spacings = 0;

  function automatic logic [31:0] mix(logic [31:0] a, logic [31:0] b);
    logic [31:0] x;
    x = a ^ (b * 32'h9E37_79B1);
    x = x ^ (x >> 16);
    x = x * 32'h85EB_CA6B;
    x = x ^ (x >> 13);
    x = x * 32'hC2B2_AE35;
    x = x ^ (x >> 16);
    return x;
  endfunction

  function automatic logic [31:0] lane_cells(int lane, longint crossing);
    return mix(stream_seed ^ (32'(lane) * 32'h0100_0193), 32'(crossing));
  endfunction

  function automatic longint fault_key(int lane, longint crossing);
    return crossing * 32 + lane;
  endfunction

  function automatic logic is_marker_crossing(longint crossing);
    if (crossing >= marker_pause_from && crossing < marker_pause_until) return 1'b0;
    if (crossing < 0) return 1'b0;
    /* verilator unroll_disable */
    for (int i = spacings - 1; i >= 0; i--) begin
      if (crossing >= spacing_from[i]) return (crossing - spacing_from[i]) % spacing_period[i] == 0;
    end
    return crossing % ORBIT == 0;
  endfunction

  function automatic logic is_training(int lane, longint crossing);
    return crossing < 0 || (crossing >= train_from[lane] && crossing < train_until[lane]);
  endfunction

  function automatic logic stream_marker(int lane, longint crossing);
    logic marker;
    marker = is_marker_crossing(crossing);
    if (fault.exists(fault_key(lane, crossing))) begin
      if ((fault[fault_key(lane, crossing)] & FAULT_MARKER) != 0) marker = !marker;
    end
    return marker;
  endfunction

  function automatic logic [35:0] stream_frame(int lane, longint crossing);
    logic [35:0] frame;
    int kind;
    if (silent[lane]) return 36'd0;
    kind = fault.exists(fault_key(lane, crossing)) ? fault[fault_key(lane, crossing)] : 0;
    if ((kind & FAULT_DEAD) != 0) return 36'd0;
    if (is_training(lane, crossing)) begin
      // Every other frame comes one bit late after a 0 and shares its last bit with the first bit
      // of the next frame, both 1. The matches then alternate between two neighbouring offsets.
      if (slip_training && crossing % 2 != 0) return {1'b0, TRAINING_FRAME[35:1]};
      return TRAINING_FRAME;
    end
    frame = lane_frame(stream_marker(lane, crossing), lane_cells(lane, crossing));
    if ((kind & FAULT_PARITY) != 0) frame[32] = !frame[32];
    if ((kind & FAULT_SYNC) != 0) frame[35:34] = 2'b01;
    return frame;
  endfunction

  function automatic longint floor_div(longint value, longint divisor);
    if (value >= 0) return value / divisor;
    return -((-value + divisor - 1) / divisor);
  endfunction

  // Clock delay of a lane: crossing k ends at edge 3k + lane_clock_delay
  function automatic int lane_clock_delay(int lane);
    return (35 + bit_delay[lane]) / 12;
  endfunction

  function automatic longint end_edge(int lane, longint crossing);
    return 3 * crossing + lane_clock_delay(lane);
  endfunction

  function automatic int bits_for(int clock_delay, int offset);
    return 12 * (clock_delay - 2 - (offset > 0 ? 1 : 0)) + offset;
  endfunction

  // Crossing whose last word is sampled at the given edge on a lane
  function automatic longint crossing_ending(int lane, longint at_edge);
    if (at_edge < 0 || at_edge > cycle + 1 || at_edge <= cycle + 1 - HISTORY) return -1;
    return ended_crossing[lane][at_edge % HISTORY];
  endfunction

  // Latest crossing a lane has started to send
  function automatic longint crossing_in_flight(int lane);
    return floor_div(12 * (cycle + 1) + 11 - bit_delay[lane], 36);
  endfunction

  function automatic longint newest_crossing();
    longint newest;
    newest = crossing_in_flight(0);
    for (int n = 1; n < LANE_COUNT; n++) begin
      if (crossing_in_flight(n) > newest) newest = crossing_in_flight(n);
    end
    return newest;
  endfunction

  // Random drive before the first reset
  logic [31:0] drive_random;

  always @(negedge clk) begin
    longint next_edge;
    longint start_bit;
    longint first;
    int position;
    logic [71:0] window;
    next_edge = cycle + 1;
    for (int n = 0; n < LANE_COUNT; n++) begin
      if (random_drive) begin
        lane_data[12 * n +: 12] <= 12'($urandom);
        ended_crossing[n][next_edge % HISTORY] = -1;
      end else begin
        start_bit = 12 * next_edge - bit_delay[n];
        first = floor_div(start_bit, 36);
        position = int'(start_bit - 36 * first);
        window = {stream_frame(n, first), stream_frame(n, first + 1)};
        lane_data[12 * n +: 12] <= window[71 - position -: 12];
        ended_crossing[n][next_edge % HISTORY] = position >= 24 ? int'(first) : -1;
      end
    end
    if (random_drive) begin
      drive_random = $urandom;
      fast_capture <= drive_random[0];
      fast_playback <= drive_random[1];
      fast_realign <= drive_random[2];
    end
  end

  // Lane configuration
  function automatic void set_lane(int lane, int clock_delay, int offset);
    bit_delay[lane] = bits_for(clock_delay, offset);
  endfunction

  function automatic int spread_of(logic [23:0] lanes);
    int low;
    int high;
    low = 1 << 20;
    high = -1;
    for (int n = 0; n < LANE_COUNT; n++) begin
      if (lanes[n]) begin
        if (lane_clock_delay(n) < low) low = lane_clock_delay(n);
        if (lane_clock_delay(n) > high) high = lane_clock_delay(n);
      end
    end
    return high - low;
  endfunction

  function automatic int latest_of(logic [23:0] lanes);
    int best;
    best = -1;
    for (int n = 0; n < LANE_COUNT; n++) begin
      if (lanes[n] && (best < 0 || lane_clock_delay(n) > lane_clock_delay(best))) best = n;
    end
    return best;
  endfunction

  // Random lanes: offsets 0..11, clock delays within the spread
  function automatic void randomize_lanes(int spread, int latest);
    int top;
    int low_lane;
    top = 30 + $urandom_range(0, 2);
    low_lane = (latest + 1 + $urandom_range(0, LANE_COUNT - 2)) % LANE_COUNT;
    for (int n = 0; n < LANE_COUNT; n++) begin
      if (n == latest) set_lane(n, top, $urandom_range(0, 11));
      else if (n == low_lane) set_lane(n, top - spread, $urandom_range(0, 11));
      else set_lane(n, top - $urandom_range(1, spread), $urandom_range(0, 11));
    end
  endfunction

  // Switch every lane from training to data at a marker crossing
  function automatic longint start_data();
    longint marker;
    marker = ORBIT * (floor_div(newest_crossing() + 4, ORBIT) + 1);
    for (int n = 0; n < LANE_COUNT; n++) begin
      train_until[n] = marker;
    end
    return marker;
  endfunction

  function automatic void start_training(int lane, longint from);
    train_from[lane] = from;
    train_until[lane] = 64'h7FFF_FFFF_FFFF;
  endfunction

  // Model view of the lanes
  localparam int VIEW_CHANGES = 32;
  longint view_from [LANE_COUNT][VIEW_CHANGES];
  int view_value [LANE_COUNT][VIEW_CHANGES];
  int view_changes [LANE_COUNT];

  // Lane views change at a crossing, so a change reaches the frames with that crossing
  function automatic void set_lane_view(int lane, longint from, int view);
    if (view_changes[lane] == VIEW_CHANGES) begin
      fail("too many lane view changes");
      return;
    end
    view_from[lane][view_changes[lane]] = from;
    view_value[lane][view_changes[lane]] = view;
    view_changes[lane]++;
  endfunction

  function automatic int lane_view_at(int lane, longint crossing);
    for (int i = view_changes[lane] - 1; i >= 0; i--) begin
      if (crossing >= view_from[lane][i]) return view_value[lane][i];
    end
    return VIEW_ON;
  endfunction
  int enable_view [LANE_COUNT];
  int lag [LANE_COUNT];
  int latest_lane = 0;
  logic [23:0] enabled_lanes = 24'hFF_FFFF;

  // Enabled lanes take their cells from a read pointer that only the next realign sets
  logic content_any [LANE_COUNT];

  // A write that enables a lane while every lane then enabled is locked starts a realign, as fast_realign
  // sampled one edge after the write's take clock would. The bench expects that realign and, where the
  // spread lets it succeed, waits for its end, so that a caller's own realign starts from the strobe
  // phase that it left. With an enabled lane unlocked the write starts none yet, but the frames from
  // T + 4 go out invalid until a realign ends, which starts once every enabled lane is locked, so the
  // monitor expects a realign then too. Disabling lanes starts none.
  logic enable_started_realign = 1'b0;

  task automatic lane_enable_write(logic [23:0] value);
    logic [23:0] enabling;
    logic [31:0] locked;
    enabling = value & ~enabled_lanes;
    enable_started_realign = 1'b0;
    if (enabling != 24'd0) begin
      reg_read(ADDR_LANE_LOCKED, locked);
      enable_started_realign = (locked[23:0] & value) == value;
    end
    for (int n = 0; n < LANE_COUNT; n++) begin
      if (value[n] && !enabled_lanes[n]) begin
        enable_view[n] = VIEW_EITHER;
        content_any[n] = 1'b1;
      end else if (!value[n] && enabled_lanes[n]) begin
        enable_view[n] = VIEW_EITHER;
      end
    end
    enabled_lanes = value;
    if (enabling != 24'd0) expect_realign(-1, -1);
    reg_write_check(ADDR_LANE_ENABLE, 32'(value));
    clocks(16);
    for (int n = 0; n < LANE_COUNT; n++) begin
      enable_view[n] = enabled_lanes[n] ? VIEW_ON : VIEW_OFF;
    end
    if (enable_started_realign && spread_of(value) <= DESKEW_MAX_SPREAD) begin
      wait_aligned(3 * 4 * ORBIT + 200, $sformatf("realign of the LANE_ENABLE write of %06h, which enables lanes %06h",
                                                  value, enabling));
      if (alignments == alignments_before) enable_started_realign = 1'b0;
    end
  endtask

  // Lags are taken from the lane delays at the realign that aligned the block
  function automatic void take_lags();
    latest_lane = latest_of(enabled_lanes);
    for (int n = 0; n < LANE_COUNT; n++) begin
      lag[n] = lane_clock_delay(latest_lane) - lane_clock_delay(n);
    end
  endfunction

  // Monitor state
  localparam int MON_IDLE = 0;
  localparam int MON_HUNT = 1;
  localparam int MON_TRACK = 2;

  int monitor_state = MON_IDLE;
  longint hunt_deadline;
  longint frame_start;
  longint next_start;
  int idle_run;
  int idle_since_realign;
  logic [47:0] words [LINKS][3];
  logic [47:0] recent [LINKS][3];
  logic aligned = 1'b0;
  logic last_valid = 1'b0;
  logic [11:0] model_count;
  longint valid_frames = 0;
  longint frames_seen = 0;
  longint first_valid_start [LINKS];
  longint last_valid_start [LINKS];
  longint valid_count [LINKS];
  int measured_latency = -1;
  int last_stretch = -1;
  logic agreement_seen = 1'b0;
  logic lanes_in_flux = 1'b0;

  // Realign expectations
  logic realign_expected = 1'b0;
  longint invalid_deadline = -1;
  longint expected_first_valid = -1;
  logic saw_invalid = 1'b0;
  longint alignments = 0;
  longint last_first_valid = -1;
  logic first_valid_played = 1'b0;
  logic [3:0] first_valid_count = '0;

  // Slot maps
  slot_map_t old_map;
  logic map_window = 1'b0;
  logic map_switched = 1'b0;
  longint map_window_end = -1;

  // Playback and capture
  logic [31:0] row_image [8][512];
  logic row_known [8][512];
  logic playback_on = 1'b0;
  logic playback_stopping = 1'b0;
  longint playback_first_load = -1;
  longint playback_stop_end = -1;
  int playback_index = 0;
  int playback_start_slot = 0;
  int playback_slots = 170;
  int playback_marker_slot = -1;
  longint played_frames = 0;
  logic [767:0] source_cells [longint];
  logic source_restart [longint];

  // Playback trials after a strobe move
  // While a trial watches, the frames from the load before the realign's first crossing on bypass the
  // frame checks and are recorded for the trial's own judgement, so that a miss is reported and the
  // next trial still runs.
  localparam int TRIAL_FRAMES = 16;
  localparam int FROM_LANES = -1;
  localparam int FROM_NEITHER = -2;
  localparam int FROM_NOTHING = -3;
  logic trial_watch = 1'b0;
  longint trial_first_load = -1;
  int trial_start_slot = 0;
  int trial_length = 1;
  longint trial_first_start = -1;
  int trial_first_source = FROM_NOTHING;
  logic [3:0] trial_first_count = '0;
  longint trial_first_played = -1;
  int trial_off_grid = 0;
  int trial_seen_slot [TRIAL_FRAMES];
  logic [3:0] trial_seen_count [TRIAL_FRAMES];

  // Realign trials against playback
  // While a watch runs, every frame loaded in its window is recorded, valid or not, and bypasses the
  // frame checks, so that a trial judges the frames around the realign itself.
  localparam int WATCH_FRAMES = 96;
  logic watch_on = 1'b0;
  longint watch_from = -1;
  longint watch_until = -1;
  int watch_off_grid = 0;
  logic watch_seen [WATCH_FRAMES];
  logic watch_valid [WATCH_FRAMES];
  logic [3:0] watch_count [WATCH_FRAMES];
  int watch_source [WATCH_FRAMES];

  // Lanes not aligned, after rst_n before a realign or after a failed realign
  // Only played frames may be valid then. The tests that drive such a state set and clear the flag, since
  // the monitor cannot tell a failed realign from one still collecting.
  logic lanes_unaligned = 1'b0;

  // Frames recorded by load edge for a trial, while the frame checks go on
  logic record_on = 1'b0;
  logic record_valid [longint];
  int record_source [longint];
  logic [3:0] record_count [longint];

  // With record_lanes set, the crossing that each lane's cells belong to in each recorded frame, or one
  // of the codes below
  localparam longint LANE_ZERO = -1;
  localparam longint LANE_UNKNOWN = -2;
  localparam longint LANE_UNMAPPED = -3;
  logic record_lanes = 1'b0;
  longint record_lane [LANE_COUNT][longint];

  longint alignments_before = 0;

  function automatic void expect_realign(longint deadline, longint first_valid);
    alignments_before = alignments;
    realign_expected = 1'b1;
    invalid_deadline = deadline;
    expected_first_valid = first_valid;
    saw_invalid = 1'b0;
    idle_since_realign = 0;
  endfunction

  // Prediction of the cells the lanes deliver for the frame starting at edge start
  function automatic logic live_source(longint start, output logic [767:0] cells, output logic [95:0] maybe_zero,
                                       output logic [95:0] unchecked, output int markers_low,
                                       output int markers_high, output int enabled_low, output int enabled_high,
                                       output longint crossing);
    longint k;
    logic [31:0] lane_value;
    logic marker;
    cells = '0;
    maybe_zero = '0;
    unchecked = '0;
    markers_low = 0;
    markers_high = 0;
    enabled_low = 0;
    enabled_high = 0;
    crossing = crossing_ending(latest_lane, start - LATENCY);
    if (crossing < 0) return 1'b0;
    /* verilator unroll_disable */
    for (int n = 0; n < LANE_COUNT; n++) begin
      k = crossing_ending(n, start - LATENCY - lag[n]);
      if (enable_view[n] != VIEW_OFF) enabled_high++;
      if (enable_view[n] == VIEW_ON) enabled_low++;
      if (k < 0 || lane_view_at(n, k) == VIEW_ANY || content_any[n]) begin
        unchecked[4 * n +: 4] = 4'hF;
        if (enable_view[n] != VIEW_OFF) markers_high++;
        continue;
      end
      if (is_training(n, k) || silent[n]) begin
        lane_value = silent[n] ? 32'd0 : TRAINING_FRAME[31:0];
        marker = 1'b0;
      end else begin
        lane_value = lane_cells(n, k);
        marker = stream_marker(n, k);
      end
      if (enable_view[n] == VIEW_OFF || lane_view_at(n, k) == VIEW_OFF) begin
        lane_value = 32'd0;
        marker = 1'b0;
      end else if (enable_view[n] == VIEW_EITHER || lane_view_at(n, k) == VIEW_EITHER) begin
        maybe_zero[4 * n +: 4] = 4'hF;
        if (marker) markers_high++;
        marker = 1'b0;
      end
      cells[32 * n +: 32] = lane_value;
      if (marker) begin
        markers_low++;
        markers_high++;
      end
    end
    return 1'b1;
  endfunction

  function automatic logic [767:0] played_cells(int slot);
    logic [767:0] cells;
    for (int n = 0; n < LANE_COUNT; n++) begin
      cells[32 * n +: 32] = row_image[n / 3][3 * slot + n % 3];
    end
    return cells;
  endfunction

  function automatic logic played_known(int slot);
    for (int n = 0; n < LANE_COUNT; n++) begin
      if (!row_known[n / 3][3 * slot + n % 3]) return 1'b0;
    end
    return 1'b1;
  endfunction

  // Slot comparison against one map; returns the number of mismatching slots
  function automatic int compare_slots(frame_bytes_t observed [LINKS], logic [767:0] cells, logic [95:0] maybe_zero,
                                       logic [95:0] unchecked, slot_map_t map, logic report);
    int bad;
    logic [6:0] entry;
    logic [7:0] expected;
    bad = 0;
    /* verilator unroll_disable */
    for (int l = 0; l < LINKS; l++) begin
      /* verilator unroll_disable */
      for (int s = 0; s < SLOTS; s++) begin
        entry = map[l][s];
        expected = slot_value(cells, entry);
        if (entry < 7'd96 && unchecked[entry]) continue;
        if (observed[l][1 + s] === expected) continue;
        if (entry < 7'd96 && maybe_zero[entry] && observed[l][1 + s] === 8'h00) continue;
        bad++;
        if (report && bad <= 4) begin
          $display("  link %0d slot %0d entry %0d: got %02h expected %02h", l, s, entry, observed[l][1 + s], expected);
        end
      end
    end
    return bad;
  endfunction

  // Count check shared by live and played frames
  function automatic void check_count(logic [3:0] observed, logic restart_low, logic restart_high, longint start);
    logic [11:0] counted;
    counted = model_count + 12'd1;
    if (restart_low && observed === 4'd0) begin
      model_count = 12'd0;
    end else if (!restart_high && observed === counted[3:0]) begin
      model_count = counted;
    end else if (restart_high && !restart_low && (observed === 4'd0 || observed === counted[3:0])) begin
      model_count = observed == 4'd0 ? 12'd0 : counted;
    end else begin
      fail($sformatf("frame at %0d carries count %0d, expected %0d", start, observed,
                     restart_low ? 0 : counted[3:0]));
      model_count = {model_count[11:4], observed};
    end
  endfunction

  function automatic void check_first_valid(longint start, frame_bytes_t observed [LINKS], logic [3:0] count);
    logic [767:0] cells;
    logic [95:0] maybe_zero;
    logic [95:0] unchecked;
    int markers_low;
    int markers_high;
    int enabled_low;
    int enabled_high;
    longint crossing;
    int found;
    take_lags();
    /* verilator unroll_disable */
    for (int n = 0; n < LANE_COUNT; n++) content_any[n] = 1'b0;
    found = -1;
    /* verilator unroll_disable */
    for (int latency = 1; latency <= 30 && found < 0; latency++) begin
      crossing = crossing_ending(latest_lane, start - latency);
      if (crossing < 0) continue;
      if (!live_source(start - latency + LATENCY, cells, maybe_zero, unchecked, markers_low, markers_high,
                       enabled_low, enabled_high, crossing)) continue;
      if (compare_slots(observed, cells, maybe_zero, unchecked, reference.active_map, 1'b0) == 0) found = latency;
    end
    alignments++;
    if (found < 0) begin
      fail($sformatf("first valid frame at %0d matches no crossing of the lanes", start));
      crossing = crossing_ending(latest_lane, start - LATENCY);
      void'(live_source(start, cells, maybe_zero, unchecked, markers_low, markers_high, enabled_low,
                        enabled_high, crossing));
      void'(compare_slots(observed, cells, maybe_zero, unchecked, reference.active_map, 1'b1));
      measured_latency = 0;
      model_count = {8'd0, count};
      return;
    end
    measured_latency = found;
    crossing = crossing_ending(latest_lane, start - found);
    $display("aligned: first valid frame at %0d carries crossing %0d, latency %0d clocks, stretch %0d",
             start, crossing, found, idle_since_realign);
    last_stretch = idle_since_realign;
    last_first_valid = crossing;
    if (found != LATENCY) fail($sformatf("latency %0d clocks, expected %0d", found, LATENCY));
    if (!stream_marker(latest_lane, crossing - 2)) begin
      fail($sformatf("first valid crossing %0d is not two after a marker", crossing));
    end
    if (expected_first_valid >= 0 && crossing != expected_first_valid) begin
      fail($sformatf("first valid crossing %0d, expected %0d", crossing, expected_first_valid));
    end
    if (count !== 4'd2) fail($sformatf("first valid frame carries count %0d, expected 2", count));
    if (idle_since_realign > 2) fail($sformatf("crossing stretched by %0d clocks", idle_since_realign));
    model_count = 12'd2;
  endfunction

  // A playback started in the clock after a realign takes the realign's first crossing. The played
  // frame must stand where the lanes' first valid crossing would, and carry count 2 as that would.
  function automatic void check_first_played(longint start, logic [3:0] count);
    longint crossing;
    take_lags();
    /* verilator unroll_disable */
    for (int n = 0; n < LANE_COUNT; n++) content_any[n] = 1'b0;
    alignments++;
    crossing = crossing_ending(latest_lane, start - LATENCY);
    $display("aligned: first valid frame at %0d is played in place of crossing %0d, count %0d, stretch %0d",
             start, crossing, count, idle_since_realign);
    last_stretch = idle_since_realign;
    last_first_valid = crossing;
    if (crossing < 0 || !stream_marker(latest_lane, crossing - 2)) begin
      fail($sformatf("played first valid frame at %0d stands in place of crossing %0d, not two after a marker",
                     start, crossing));
    end
    if (expected_first_valid >= 0 && crossing != expected_first_valid) begin
      fail($sformatf("played first valid frame at %0d stands in place of crossing %0d, expected %0d", start,
                     crossing, expected_first_valid));
    end
    if (count !== 4'd2) fail($sformatf("played first valid frame at %0d carries count %0d, expected 2", start, count));
    if (idle_since_realign > 2) fail($sformatf("crossing stretched by %0d clocks", idle_since_realign));
  endfunction

  function automatic void check_valid_frame(longint start, frame_bytes_t observed [LINKS], logic [3:0] count,
                                           logic first_played = 1'b0);
    logic [767:0] cells;
    logic [95:0] maybe_zero;
    logic [95:0] unchecked;
    int markers_low;
    int markers_high;
    int enabled_low;
    int enabled_high;
    longint crossing;
    logic live_ok;
    logic played;
    logic played_ok;
    int bad_active;
    int bad_old;
    logic restart_low;
    logic restart_high;
    int slot;

    // Source of this frame
    played = 1'b0;
    if (playback_on && start - SOURCE_TO_FRAME >= playback_first_load) played = 1'b1;
    live_ok = live_source(start, cells, maybe_zero, unchecked, markers_low, markers_high, enabled_low,
                          enabled_high, crossing);

    if (played) begin
      slot = (playback_start_slot + playback_index % playback_slots) % CAPTURE_SLOTS;
      played_ok = played_known(slot);
      if (playback_stopping && start - SOURCE_TO_FRAME > playback_stop_end) begin
        played = 1'b0;
        playback_on = 1'b0;
      end else if (playback_stopping && live_ok &&
                   compare_slots(observed, cells, maybe_zero, unchecked, reference.active_map, 1'b0) == 0 &&
                   !(played_ok && compare_slots(observed, played_cells(slot), '0, '0, reference.active_map, 1'b0) == 0)) begin
        played = 1'b0;
        playback_on = 1'b0;
      end
    end

    if (played) begin
      playback_index++;
      played_frames++;
      if (played_ok) begin
        cells = played_cells(slot);
        if (compare_slots(observed, cells, '0, '0, reference.active_map, 1'b1) != 0) begin
          fail($sformatf("played frame at %0d does not carry slot %0d", start, slot));
        end
      end
      if (verbose) $display("played frame %0d: slot %0d count %0d", start, slot, count);
      restart_low = slot == playback_marker_slot && !first_played;
      restart_high = restart_low;
      source_cells[start] = cells;
      source_restart[start] = restart_low;
      if (first_played) model_count = 12'd2;
      else if (played_ok) check_count(count, restart_low, restart_high, start);
      else model_count = {model_count[11:4], count};
      return;
    end

    if (lanes_unaligned) begin
      fail($sformatf("valid frame from the lanes while they are not aligned, at %0d", start));
      return;
    end
    if (lanes_in_flux) return;
    if (!live_ok) begin
      fail($sformatf("valid frame at %0d: latest lane %0d ended no crossing at %0d", start, latest_lane,
                     start - LATENCY));
      return;
    end

    // Slots against the active map, or the old one while a commit may be pending
    bad_active = compare_slots(observed, cells, maybe_zero, unchecked, reference.active_map, 1'b0);
    if (map_window && !map_switched) begin
      bad_old = compare_slots(observed, cells, maybe_zero, unchecked, old_map, 1'b0);
      if (bad_active == 0 && bad_old != 0) map_switched = 1'b1;
      if (bad_active != 0 && bad_old != 0) begin
        fail($sformatf("frame at %0d matches neither the old nor the new slot map", start));
        void'(compare_slots(observed, cells, maybe_zero, unchecked, reference.active_map, 1'b1));
      end
    end else if (bad_active != 0) begin
      fail($sformatf("frame at %0d (crossing %0d) has %0d wrong slots", start, crossing, bad_active));
      void'(compare_slots(observed, cells, maybe_zero, unchecked, reference.active_map, 1'b1));
    end
    if (map_window && start > map_window_end) begin
      map_window = 1'b0;
      if (!map_switched) fail("commit not taken within its window");
    end

    // Counter and lane agreement
    restart_low = 2 * markers_low > enabled_high;
    restart_high = 2 * markers_high > enabled_low;
    if (markers_high > 0 && markers_low < enabled_high) begin
      if (markers_low > 0 || markers_high < enabled_low) agreement_seen = 1'b1;
    end
    source_cells[start] = cells;
    source_restart[start] = restart_low;
    check_count(count, restart_low, restart_high, start);
  endfunction

  // Captured slot that a trial frame plays, FROM_LANES or FROM_NEITHER
  function automatic int frame_source(longint start, frame_bytes_t observed [LINKS]);
    logic [767:0] cells;
    logic [95:0] maybe_zero;
    logic [95:0] unchecked;
    int markers_low;
    int markers_high;
    int enabled_low;
    int enabled_high;
    longint crossing;
    int slot;
    /* verilator unroll_disable */
    for (int j = 0; j < trial_length; j++) begin
      slot = (trial_start_slot + j) % CAPTURE_SLOTS;
      if (!played_known(slot)) continue;
      if (compare_slots(observed, played_cells(slot), '0, '0, reference.active_map, 1'b0) == 0) return slot;
    end
    if (live_source(start, cells, maybe_zero, unchecked, markers_low, markers_high, enabled_low, enabled_high,
                    crossing) &&
        compare_slots(observed, cells, maybe_zero, unchecked, reference.active_map, 1'b0) == 0) begin
      return FROM_LANES;
    end
    return FROM_NEITHER;
  endfunction

  // Each lane's cells looked up among that lane's own crossings near the one that the latest lane ended
  // for this frame
  function automatic void note_lanes(longint start, frame_bytes_t observed [LINKS]);
    logic [31:0] value [LANE_COUNT];
    logic [3:0] mapped [LANE_COUNT];
    logic [31:0] mask;
    longint near;
    longint found;
    int entry;
    /* verilator unroll_disable */
    for (int n = 0; n < LANE_COUNT; n++) begin
      value[n] = '0;
      mapped[n] = '0;
    end
    /* verilator unroll_disable */
    for (int l = 0; l < LINKS; l++) begin
      /* verilator unroll_disable */
      for (int s = 0; s < SLOTS; s++) begin
        entry = int'(reference.active_map[l][s]);
        if (entry >= CELL_COUNT) continue;
        value[entry / 4][8 * (entry % 4) +: 8] = observed[l][1 + s];
        mapped[entry / 4][entry % 4] = 1'b1;
      end
    end
    near = floor_div(start - LATENCY - lane_clock_delay(latest_lane), 3);
    /* verilator unroll_disable */
    for (int n = 0; n < LANE_COUNT; n++) begin
      mask = {{8{mapped[n][3]}}, {8{mapped[n][2]}}, {8{mapped[n][1]}}, {8{mapped[n][0]}}};
      found = LANE_UNKNOWN;
      if (mapped[n] == 4'd0) begin
        found = LANE_UNMAPPED;
      end else if ((value[n] & mask) == 32'd0) begin
        found = LANE_ZERO;
      end else begin
        /* verilator unroll_disable */
        for (longint k = near - 12; k <= near + 12 && found == LANE_UNKNOWN; k++) begin
          if ((lane_cells(n, k) & mask) == (value[n] & mask)) found = k;
        end
      end
      record_lane[n][start - SOURCE_TO_FRAME] = found;
    end
  endfunction

  function automatic void take_trial_alignment();
    take_lags();
    for (int n = 0; n < LANE_COUNT; n++) content_any[n] = 1'b0;
    alignments++;
    last_stretch = idle_since_realign;
  endfunction

  // Frames off the crossing grid of the new phase are only counted. The count is followed, so that
  // the frame checks take over after the trial.
  function automatic void note_trial_frame(longint start, frame_bytes_t observed [LINKS], logic [3:0] count);
    longint load;
    longint index;
    int source;
    load = start - SOURCE_TO_FRAME;
    source = frame_source(start, observed);
    model_count = {model_count[11:4], count};
    if (trial_first_start < 0) begin
      trial_first_start = start;
      trial_first_source = source;
      trial_first_count = count;
    end
    if (source >= 0 && trial_first_played < 0) trial_first_played = load;
    if ((load - trial_first_load) % 3 != 0) begin
      trial_off_grid++;
      return;
    end
    index = (load - trial_first_load) / 3;
    if (index < 0 || index >= TRIAL_FRAMES) return;
    trial_seen_slot[index] = source;
    trial_seen_count[index] = count;
  endfunction

  function automatic void note_watch_frame(longint start, frame_bytes_t observed [LINKS], logic valid,
                                          logic [3:0] count);
    longint load;
    int index;
    load = start - SOURCE_TO_FRAME;
    playback_on = 1'b0;
    if (valid === 1'b1) begin
      if (!aligned) take_trial_alignment();
      aligned = 1'b1;
      realign_expected = 1'b0;
      invalid_deadline = -1;
      expected_first_valid = -1;
      model_count = {model_count[11:4], count};
    end else begin
      aligned = 1'b0;
    end
    last_valid = 1'b0;
    if ((load - watch_from) % 3 != 0) begin
      watch_off_grid++;
      return;
    end
    index = int'((load - watch_from) / 3);
    if (index >= WATCH_FRAMES) return;
    watch_seen[index] = 1'b1;
    watch_valid[index] = valid;
    watch_count[index] = count;
    watch_source[index] = valid === 1'b1 ? frame_source(start, observed) : FROM_NOTHING;
  endfunction

  function automatic void check_frame(longint start, int idle_before);
    frame_bytes_t observed [LINKS];
    logic valid;
    logic [3:0] count;
    logic in_trial;
    frames_seen++;
    if (verbose) $display("frame %0d: %012h %012h %012h", start, words[1][0], words[1][1], words[1][2]);
    /* verilator unroll_disable */
    for (int l = 0; l < LINKS; l++) begin
      observed[l] = words_to_bytes(words[l][0], words[l][1], words[l][2]);
      if (observed[l][17] !== frame_crc(observed[l])) begin
        fail($sformatf("link %0d frame at %0d: CRC %02h, expected %02h", l, start, observed[l][17],
                       frame_crc(observed[l])));
      end
      if (observed[l][0][6:4] !== 3'(l)) begin
        fail($sformatf("link %0d frame at %0d carries link ID %0d", l, start, observed[l][0][6:4]));
      end
      if (observed[l][0][7] !== observed[0][0][7] || observed[l][0][3:0] !== observed[0][0][3:0]) begin
        fail($sformatf("link %0d frame at %0d: header %02h differs from link 0 (%02h)", l, start,
                       observed[l][0], observed[0][0]));
      end
    end
    valid = observed[0][0][7];
    count = observed[0][0][3:0];

    if (record_on) begin
      record_valid[start - SOURCE_TO_FRAME] = valid === 1'b1;
      record_count[start - SOURCE_TO_FRAME] = count;
      record_source[start - SOURCE_TO_FRAME] = valid === 1'b1 ? frame_source(start, observed) : FROM_NOTHING;
      if (record_lanes) note_lanes(start, observed);
    end

    if (watch_on && start - SOURCE_TO_FRAME >= watch_from && start - SOURCE_TO_FRAME <= watch_until) begin
      note_watch_frame(start, observed, valid, count);
      return;
    end

    if (valid !== 1'b1) begin
      if (aligned && !realign_expected) fail($sformatf("frame at %0d invalid without a realign", start));
      if (playback_on && !realign_expected) fail($sformatf("frame at %0d invalid during playback", start));
      if (aligned) saw_invalid = 1'b1;
      aligned = 1'b0;
      last_valid = 1'b0;
      // A frame loaded ahead of the first played load leaves a playback that is still to come.
      if (start - SOURCE_TO_FRAME >= playback_first_load) playback_on = 1'b0;
      return;
    end

    if (last_valid && idle_before != 0) fail($sformatf("idle words between two valid frames at %0d", start));
    if (realign_expected && invalid_deadline >= 0 && start > invalid_deadline && aligned) begin
      fail($sformatf("frame at %0d still valid after the realign", start));
      invalid_deadline = -1;
    end

    in_trial = trial_watch && start - SOURCE_TO_FRAME >= trial_first_load - 3;
    if (!aligned) begin
      lanes_in_flux = 1'b0;
      first_valid_played = playback_on && start - SOURCE_TO_FRAME >= playback_first_load;
      first_valid_count = count;
      if (in_trial) begin
        take_trial_alignment();
        note_trial_frame(start, observed, count);
      end else if (lanes_unaligned) begin
        // Playback while the lanes are not aligned counts on from the held count, which the test has
        // put into model_count.
        if (first_valid_played) check_valid_frame(start, observed, count);
        else fail($sformatf("valid frame from the lanes while they are not aligned, at %0d", start));
      end else if (first_valid_played) begin
        check_first_played(start, count);
        check_valid_frame(start, observed, count, 1'b1);
      end else begin
        check_first_valid(start, observed, count);
        source_restart[start] = 1'b0;
      end
      aligned = 1'b1;
      invalid_deadline = -1;
      if (!lanes_unaligned) begin
        realign_expected = 1'b0;
        expected_first_valid = -1;
      end
    end else if (in_trial) begin
      note_trial_frame(start, observed, count);
    end else begin
      check_valid_frame(start, observed, count);
    end
    last_valid = 1'b1;
    valid_frames++;
    /* verilator unroll_disable */
    for (int l = 0; l < LINKS; l++) begin
      if (valid_count[l] == 0) first_valid_start[l] = start;
      last_valid_start[l] = start;
      valid_count[l]++;
    end
  endfunction

  function automatic logic all_idle(logic [287:0] data);
    return data === 288'd0;
  endfunction

  function automatic logic looks_like_frame(logic [47:0] candidate [LINKS][3]);
    frame_bytes_t bytes;
    /* verilator unroll_disable */
    for (int l = 0; l < LINKS; l++) begin
      bytes = words_to_bytes(candidate[l][0], candidate[l][1], candidate[l][2]);
      if ($isunknown(candidate[l][0]) || $isunknown(candidate[l][1]) || $isunknown(candidate[l][2])) return 1'b0;
      if (bytes[0][6:4] != 3'(l) || bytes[17] != frame_crc(bytes)) return 1'b0;
    end
    return 1'b1;
  endfunction

  // Link monitor
  always @(posedge clk) begin
    logic [287:0] sample;
    longint edge_now;
    sample = link_data;
    edge_now = cycle + 1;
    for (int l = 0; l < LINKS; l++) begin
      recent[l][0] = recent[l][1];
      recent[l][1] = recent[l][2];
      recent[l][2] = sample[48 * l +: 48];
    end
    case (monitor_state)
      MON_HUNT: begin
        if (looks_like_frame(recent)) begin
          monitor_state = MON_TRACK;
          words = recent;
          if (verbose) $display("monitor found frames at %0d", edge_now - 2);
          aligned = 1'b0;
          last_valid = 1'b0;
          idle_run = 0;
          check_frame(edge_now - 2, 0);
          next_start = edge_now + 1;
        end else if (edge_now > hunt_deadline) begin
          fail("no frame on the links after reset");
          monitor_state = MON_IDLE;
        end
      end
      MON_TRACK: begin
        if (edge_now == next_start) begin
          if (all_idle(sample)) begin
            idle_run++;
            idle_since_realign++;
            if (idle_run > 2) fail("more than two idle words in a row");
            if (last_valid) fail("idle word after a valid frame");
            next_start = edge_now + 1;
          end else begin
            frame_start = edge_now;
            for (int l = 0; l < LINKS; l++) words[l][0] = sample[48 * l +: 48];
          end
        end else if (edge_now == frame_start + 1) begin
          for (int l = 0; l < LINKS; l++) words[l][1] = sample[48 * l +: 48];
        end else if (edge_now == frame_start + 2) begin
          for (int l = 0; l < LINKS; l++) words[l][2] = sample[48 * l +: 48];
          check_frame(frame_start, idle_run);
          idle_run = 0;
          next_start = edge_now + 1;
        end
      end
      default: ;
    endcase
  end

  always @(negedge rst_n) begin
    if (armed) monitor_state = MON_IDLE;
  end

  always @(posedge rst_n) begin
    if (armed) after_main_reset();
  end

  task automatic restart_monitor(int hunt_clocks);
    monitor_state = MON_HUNT;
    hunt_deadline = cycle + hunt_clocks;
    aligned = 1'b0;
    last_valid = 1'b0;
    frame_start = -10;
    realign_expected = 1'b1;
    invalid_deadline = -1;
    expected_first_valid = -1;
    playback_on = 1'b0;
  endtask

  // Edges
  task automatic clocks(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_edge(longint at_edge);
    while (cycle < at_edge) @(posedge clk);
  endtask

  task automatic sc_cycles(int count);
    repeat (count) @(posedge sc_clk);
  endtask

  // Fast commands: pulse sampled at the given edge
  task automatic fast_pulse(int which, longint at_edge);
    @(negedge clk);
    while (cycle < at_edge - 1) @(negedge clk);
    case (which)
      0: fast_capture = 1'b1;
      1: fast_playback = 1'b1;
      2: fast_realign = 1'b1;
      default: begin
        fast_capture = 1'b1;
        fast_playback = 1'b1;
      end
    endcase
    @(negedge clk);
    fast_capture = 1'b0;
    fast_playback = 1'b0;
    fast_realign = 1'b0;
  endtask

  // Register host
  longint request_edge;
  longint ack_edge;
  longint request_sc_edge;
  longint ack_sc_edge;
  longint transfers = 0;

  task automatic reg_access(input logic write, input logic [11:0] addr, input logic [31:0] data,
                            output logic [31:0] rdata, output logic error, output logic acked,
                            input logic at_once = 1'b0);
    int waited;
    acked = 1'b0;
    rdata = '0;
    error = 1'b0;
    if (!at_once) @(negedge sc_clk);
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = addr;
    reg_wdata = data;
    request_edge = cycle;
    request_sc_edge = sc_edges;
    waited = 0;
    forever begin
      @(posedge sc_clk);
      if (!sc_rst_n) break;
      if (reg_ack === 1'b1) begin
        acked = 1'b1;
        rdata = reg_rdata;
        error = reg_error;
        break;
      end
      waited++;
      if (waited > 12) begin
        fail($sformatf("no reg_ack for %s of %03h", write ? "write" : "read", addr));
        break;
      end
    end
    ack_edge = cycle;
    if (verbose) $display("transfer %s %03h %08h: rdata %08h error %b ack %b, %0d to %0d", write ? "write" : "read",
                          addr, data, rdata, error, acked, request_edge, ack_edge);
    if (acked && !error && addr == ADDR_SRAM_DATA) reference.sram_addr = reference.sram_addr + 12'd1;
    @(negedge sc_clk);
    ack_sc_edge = sc_edges;
    reg_req = 1'b0;
    if (acked) transfers++;
    @(negedge sc_clk);
  endtask

  task automatic reg_write_check(logic [11:0] addr, logic [31:0] data, logic expect_error = 1'b0,
                                 logic at_once = 1'b0);
    logic [31:0] rdata;
    logic error;
    logic acked;
    reg_access(1'b1, addr, data, rdata, error, acked, at_once);
    if (acked && error !== expect_error) begin
      fail($sformatf("write of %08h to %03h: reg_error %b, expected %b", data, addr, error, expect_error));
    end
    if (acked && !error) reference.register_write(addr, data);
  endtask

  // A read may carry any reg_wdata, which the block must ignore
  task automatic reg_read(logic [11:0] addr, output logic [31:0] rdata, input logic [31:0] wdata = '0);
    logic error;
    logic acked;
    reg_access(1'b0, addr, wdata, rdata, error, acked);
    if (acked && error) fail($sformatf("read of %03h refused", addr));
  endtask

  task automatic reg_read_check(logic [11:0] addr, logic [31:0] expected, logic [31:0] mask = 32'hFFFF_FFFF,
                                logic [31:0] wdata = '0);
    logic [31:0] rdata;
    reg_read(addr, rdata, wdata);
    if ((rdata & mask) !== (expected & mask)) begin
      fail($sformatf("read of %03h gave %08h, expected %08h (mask %08h)", addr, rdata, expected, mask));
    end
  endtask

  task automatic command(int bit_index, logic expect_error = 1'b0);
    reg_write_check(ADDR_COMMAND, 32'd1 << bit_index, expect_error);
  endtask

  task automatic status_check(int bit_index, logic expected, string what);
    logic [31:0] status;
    reg_read(ADDR_STATUS, status);
    if (status[bit_index] !== expected) fail($sformatf("STATUS bit %0d (%s) is %b, expected %b", bit_index, what,
                                                        status[bit_index], expected));
  endtask

  // Bring-up: random start, both resets at their minimum length, training, data
  task automatic random_start();
    int clocks_random;
    clocks_random = $urandom_range(20, 200);
    random_drive = 1'b1;
    fork
      begin
        repeat (clocks_random / 12 + 1) begin
          @(negedge sc_clk);
          reg_req = $urandom_range(0, 1);
          reg_write = $urandom_range(0, 1);
          reg_addr = 12'($urandom);
          reg_wdata = $urandom;
        end
      end
    join
    rst_n = 1'b1;
    sc_rst_n = 1'b1;
    clocks($urandom_range(1, 12));
    #($urandom_range(0, 8000) / 1000.0);
    both_resets(RESET_NS);
  endtask

  task automatic both_resets(real length_ns);
    rst_n = 1'b0;
    sc_rst_n = 1'b0;
    armed = 1'b1;
    #(length_ns - 100.0);
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    random_drive = 1'b0;
    fast_capture = 1'b0;
    fast_playback = 1'b0;
    fast_realign = 1'b0;
    for (int n = 0; n < LANE_COUNT; n++) start_training(n, -1000000);
    #100.0;
    rst_n = 1'b1;
    sc_rst_n = 1'b1;
    if (verbose) $display("both resets released at cycle %0d", cycle);
    clocks(2);
  endtask

  function automatic void after_main_reset();
    reference.reset();
    enabled_lanes = 24'hFF_FFFF;
    for (int n = 0; n < LANE_COUNT; n++) begin
      enable_view[n] = VIEW_ON;
      view_changes[n] = 0;
      content_any[n] = 1'b0;
    end
    map_window = 1'b0;
    monitor_state = MON_HUNT;
    hunt_deadline = cycle + 200;
    aligned = 1'b0;
    last_valid = 1'b0;
    frame_start = -10;
    realign_expected = 1'b1;
    invalid_deadline = -1;
    expected_first_valid = -1;
    playback_on = 1'b0;
  endfunction

  // Training until every lane locks, then data from a marker crossing
  task automatic align_lanes(int train_crossings = 12);
    longint marker;
    longint limit;
    clocks(3 * train_crossings);
    marker = start_data();
    expect_realign(-1, marker + 2);
    limit = cycle + 3 * ORBIT * 3 + 200;
    while (alignments == alignments_before && cycle < limit) @(posedge clk);
    if (alignments == alignments_before) begin
      fail($sformatf("block did not align on marker crossing %0d", marker));
      dump_status();
    end
  endtask

  task automatic dump_status();
    logic [31:0] value;
    reg_read(ADDR_STATUS, value);
    $display("  STATUS %08h", value);
    reg_read(ADDR_LANE_LOCKED, value);
    $display("  LANE_LOCKED %08h", value);
    reg_read(ADDR_LANE_ENABLE, value);
    $display("  LANE_ENABLE %08h", value);
    reg_read(ADDR_DESKEW_SPREAD, value);
    $display("  DESKEW_SPREAD %08h", value);
  endtask

  task automatic wait_aligned(int limit_clocks, string what);
    longint limit;
    limit = cycle + limit_clocks;
    while (alignments == alignments_before && cycle < limit) @(posedge clk);
    if (alignments == alignments_before) begin
      fail($sformatf("block did not align: %s", what));
      dump_status();
    end
  endtask

  // Marker write edges of the enabled lanes for a marker crossing
  function automatic longint first_write(longint crossing);
    longint best;
    best = -1;
    for (int n = 0; n < LANE_COUNT; n++) begin
      if (enabled_lanes[n] && (best < 0 || end_edge(n, crossing) < best)) best = end_edge(n, crossing);
    end
    return best + 3;
  endfunction

  function automatic longint last_write(longint crossing);
    longint best;
    best = -1;
    for (int n = 0; n < LANE_COUNT; n++) begin
      if (enabled_lanes[n] && end_edge(n, crossing) > best) best = end_edge(n, crossing);
    end
    return best + 3;
  endfunction

  function automatic longint next_marker_after(longint at_edge);
    longint marker;
    marker = ORBIT * floor_div(newest_crossing(), ORBIT);
    while (first_write(marker) <= at_edge) marker += ORBIT;
    return marker;
  endfunction

  // Realign by fast_realign well before a marker: that marker is used
  task automatic fast_realign_clean(output longint marker);
    longint at_edge;
    marker = next_marker_after(cycle + 30);
    at_edge = first_write(marker) - 14;
    expect_realign(at_edge + 30, marker + 2);
    fast_pulse(2, at_edge);
  endtask

  // Steady traffic for a number of crossings
  task automatic traffic(int crossings);
    clocks(3 * crossings);
  endtask

  // Figures
  function automatic void print_latency();
    if (measured_latency >= 0) $display("FIGURE latency_clocks %0d", measured_latency);
  endfunction

  //--------------------------------------------------------------------------
  // Tests

  task automatic test_workload();
    logic [6:0] entry;
    longint steady_from;
    real worst;
    real value;
    string mode;
    longint trigger_edge;
    longint trigger_start;
    longint start_request;
    longint first_captured;
    longint played_before;
    logic [31:0] marker_row;
    int marker_slot;
    int missing;
    randomize_lanes($urandom_range(1, 24), $urandom_range(0, LANE_COUNT - 1));
    random_start();

    // Random slot map, written while the lanes train
    for (int i = 0; i < 24; i++) begin
      entry = 7'($urandom_range(0, 127));
      reg_write_check(ADDR_SLOT_MAP + 12'($urandom_range(0, 95)), 32'(entry));
    end
    command(CMD_COMMIT);
    reference.commit();
    align_lanes(4);
    reg_read_check(ADDR_DESKEW_SPREAD, 32'(spread_of(enabled_lanes)), 32'h1F);

    // Steady traffic window
    for (int l = 0; l < LINKS; l++) valid_count[l] = 0;
    steady_from = cycle;
    traffic(400);
    print_latency();
    worst = 0.0;
    for (int l = 0; l < LINKS; l++) begin
      if (valid_count[l] < 2) begin
        fail($sformatf("link %0d sent %0d valid frames", l, valid_count[l]));
        continue;
      end
      value = real'(last_valid_start[l] - first_valid_start[l]) / real'(valid_count[l] - 1);
      if (value > worst) worst = value;
    end
    $display("FIGURE clocks_per_frame %0.3f", worst);
    if (worst != 3.0) fail($sformatf("clocks per frame %0.4f", worst));

    // SRAM variants for power, after the steady window
    // Each prints the window that sign-off's power check counts (power_from_ns, power_to_ns).
    mode = "";
    void'($value$plusargs("workload_mode=%s", mode));
    if (mode == "") return;
    if (mode != "capture" && mode != "playback") begin
      fail($sformatf("unknown workload_mode %s", mode));
      return;
    end

    // Capture with 90 crossings before the trigger and 100 after it
    // The capture wraps the 170 slots, so playback below finds every slot written.
    reg_write_check(ADDR_CAPTURE_POST, 100);
    start_request = cycle;
    command(CMD_CAPTURE_START);
    if (mode == "capture") $display("FIGURE power_from_ns %0.3f", $realtime);
    traffic(90);
    trigger_edge = cycle + 4;
    fast_pulse(0, trigger_edge);
    clocks(20);
    trigger_start = load_after(trigger_edge + SOURCE_TO_FRAME);
    while (cycle < trigger_start + 3 * 100) @(posedge clk);
    if (mode == "capture") $display("FIGURE power_to_ns %0.3f", $realtime);
    traffic(4);
    status_check(ST_CAPTURE_RUNNING, 1'b0, "capture running after its count");
    status_check(ST_CAPTURE_DONE, 1'b1, "capture done");
    check_capture(trigger_start, 100, start_request, trigger_start, first_captured);
    if (mode == "capture") return;

    // Playback over every slot, looping
    missing = 0;
    for (int slot = 0; slot < CAPTURE_SLOTS; slot++) begin
      if (!played_known(slot)) missing++;
    end
    if (missing > 0) fail($sformatf("capture left %0d slots unwritten", missing));
    reg_read(ADDR_MARKER_ROW, marker_row);
    marker_slot = marker_row[8] ? int'(marker_row[7:0]) : -1;
    reg_write_check(ADDR_PLAYBACK_START, 0);
    reg_write_check(ADDR_PLAYBACK_LENGTH, CAPTURE_SLOTS);
    played_before = played_frames;
    start_playback_fast(frame_start - SOURCE_TO_FRAME + 3 * 12 - PLAYBACK_START_DELAY, 0, CAPTURE_SLOTS,
                        marker_slot);
    clocks(3 * 12);
    $display("FIGURE power_from_ns %0.3f", $realtime);
    traffic(200);
    $display("FIGURE power_to_ns %0.3f", $realtime);
    status_check(ST_PLAYBACK_RUNNING, 1'b1, "playback running");
    stop_playback_command();
    status_check(ST_PLAYBACK_RUNNING, 1'b0, "playback after the stop command");
    if (played_frames - played_before < 200) fail($sformatf("only %0d frames played", played_frames - played_before));
  endtask

  // Each lane in turn as the latest, at each frame phase
  task automatic test_latency();
    longint marker;
    int phase;
    random_start();
    align_lanes();
    for (int config_index = 0; config_index < 3 * LANE_COUNT; config_index++) begin
      int latest;
      latest = config_index % LANE_COUNT;
      phase = (config_index / LANE_COUNT + latest) % 3;
      for (int n = 0; n < LANE_COUNT; n++) begin
        if (n == latest) set_lane(n, 33 + phase, $urandom_range(0, 11));
        else set_lane(n, 33 + phase - $urandom_range(1, 24), $urandom_range(0, 11));
      end
      for (int n = 0; n < LANE_COUNT; n++) start_training(n, newest_crossing() - 2);
      lanes_in_flux = 1'b1;
      expect_realign(-1, -1);
      command(CMD_ALIGN_RESTART);
      clocks(30);
      marker = start_data();
      expected_first_valid = marker + 2;
      wait_aligned(3 * 3 * ORBIT + 200, $sformatf("lane %0d latest", latest));
      if (latest_lane != latest) fail($sformatf("lane %0d was meant to be the latest", latest));
      traffic(6);
      $display("lane %0d latest at phase %0d: latency %0d", latest, phase, measured_latency);
    end

    // Align restart in the middle of a match count
    // Lane n+13 gets the stream of lane n, for n up to 10. Each trial trains them for four frames,
    // and the restart comes one clock later against those frames than in the trial before. The two
    // lanes of a pair must end alike, whether the restart cut their count or not. The pair sits at
    // different places in their partitions, since a fault in the partition would repeat in all four.
    // Lanes 11 and 12 send data and stay unlocked, so no realign starts.
    lanes_in_flux = 1'b1;
    for (int n = 0; n < 11; n++) bit_delay[n + 13] = bit_delay[n];
    for (int shift = 0; shift < 32; shift++) begin
      logic [31:0] locked;
      @(negedge sc_clk);
      for (int n = 0; n < 11; n++) begin
        train_from[n] = floor_div(cycle + 4 + shift - lane_clock_delay(n), 3) + 1;
        train_until[n] = train_from[n] + 4;
        train_from[n + 13] = train_from[n];
        train_until[n + 13] = train_until[n];
      end
      reg_write_check(ADDR_COMMAND, 32'd1 << CMD_ALIGN_RESTART, 1'b0, 1'b1);
      traffic(12);
      reg_read(ADDR_LANE_LOCKED, locked);
      if (locked[10:0] !== locked[23:13]) begin
        fail($sformatf("lanes n and n+13 on one stream: LANE_LOCKED %06h, training from %0d clocks after the restart request",
                       locked[23:0], 4 + shift));
      end
      if (verbose) $display("training from %0d clocks after the restart request: LANE_LOCKED %06h", 4 + shift,
                            locked[23:0]);
    end
    for (int n = 0; n < LANE_COUNT; n++) start_training(n, newest_crossing() + 1);
    expect_realign(-1, -1);
    clocks(30);
    marker = start_data();
    expected_first_valid = marker + 2;
    wait_aligned(3 * 3 * ORBIT + 200, "after the restarts against the lane pairs");
    traffic(6);
    print_latency();
  endtask

  task automatic test_deskew();
    longint marker;
    longint k;
    logic [31:0] spread;
    int a;
    int b;
    int c;
    int relocked [3];
    // Lanes a, b and c sit 23, 24 and 25 clocks before the latest lane
    a = 3;
    b = 4;
    c = 19;
    for (int n = 0; n < LANE_COUNT; n++) set_lane(n, 40 - $urandom_range(0, 20), $urandom_range(0, 11));
    set_lane(0, 40, $urandom_range(0, 11));
    set_lane(a, 17, $urandom_range(0, 11));
    set_lane(b, 16, $urandom_range(0, 11));
    set_lane(c, 15, $urandom_range(0, 11));
    random_start();
    lane_enable_write(24'hFF_FFFF & ~(24'd1 << b) & ~(24'd1 << c));
    align_lanes();
    reg_read_check(ADDR_DESKEW_SPREAD, 32'd23, 32'h1F);
    traffic(10);

    // 24 clocks
    lane_enable_write(24'hFF_FFFF & ~(24'd1 << c));
    fast_realign_clean(marker);
    wait_aligned(3 * 3 * ORBIT + 200, "spread 24");
    reg_read_check(ADDR_DESKEW_SPREAD, 32'd24, 32'h1F);
    status_check(ST_DESKEW_ERROR, 1'b0, "deskew error");
    traffic(10);

    // Armed between two lanes' markers: the second collection succeeds
    marker = next_marker_after(cycle + 30);
    expect_realign(first_write(marker) + 30, marker + ORBIT + 2);
    fast_pulse(2, first_write(marker) + 2);
    wait_aligned(3 * 4 * ORBIT + 200, "realign armed between markers");
    status_check(ST_DESKEW_ERROR, 1'b0, "deskew error");
    reg_read_check(ADDR_DESKEW_SPREAD, 32'd24, 32'h1F);
    traffic(10);

    // 25 clocks: deskew error, strobe and spread kept
    lane_enable_write(24'hFF_FFFF);
    marker = next_marker_after(cycle + 30);
    expect_realign(first_write(marker) + 16, -1);
    fast_pulse(2, first_write(marker) - 14);
    traffic(3 * ORBIT + 40);
    if (aligned) fail("block aligned with a spread of 25 clocks");
    if (idle_since_realign != 0) fail($sformatf("failed realign moved the strobe by %0d clocks", idle_since_realign));
    status_check(ST_DESKEW_ERROR, 1'b1, "deskew error");
    reg_read_check(ADDR_DESKEW_SPREAD, 32'd24, 32'h1F);
    reg_write_check(ADDR_STATUS, 32'd1 << ST_DESKEW_ERROR);
    status_check(ST_DESKEW_ERROR, 1'b0, "deskew error after clear");

    // Recovery without lane c
    lane_enable_write(24'hFF_FFFF & ~(24'd1 << c));
    fast_realign_clean(marker);
    wait_aligned(3 * 3 * ORBIT + 200, "recovery after the deskew error");
    traffic(10);

    // Lanes that lock again without a realign keep their crossings
    // A lane writes one entry per crossing, so it reads the crossing it read before, and only its
    // lag changes. Lane 23 sends dead frames, so no realign follows. Lane 0 comes back where it
    // was, lane 1 one clock earlier, and lane b one clock later, which makes its entries 27 clocks
    // old at the read, the last clock of their life.
    k = newest_crossing() + 3;
    for (int i = 0; i < 200; i++) fault[fault_key(23, k + i)] = FAULT_DEAD;
    set_lane_view(23, k, VIEW_OFF);
    k += 10;
    relocked = '{0, 1, b};
    foreach (relocked[i]) begin
      int n;
      n = relocked[i];
      for (int j = 0; j < 6; j++) fault[fault_key(n, k + j)] = FAULT_DEAD;
      train_from[n] = k + 6;
      train_until[n] = k + 16;
      set_lane_view(n, k, VIEW_ANY);
      set_lane_view(n, k + 16, VIEW_ON);
    end
    while (crossing_in_flight(b) < k + 2 || crossing_in_flight(1) < k + 2) @(posedge clk);
    bit_delay[1] -= 12;
    lag[1] += 1;
    bit_delay[b] += 12;
    lag[b] += 2;
    traffic(50);
    reg_read_check(ADDR_LANE_LOCKED, 32'hFF_FFFF & ~(32'd1 << 23), 32'hFF_FFFF);

    // Lane 23 locks again and the block realigns by itself
    k = newest_crossing() + 2;
    for (longint i = k; i < k + 200; i++) fault.delete(fault_key(23, i));
    start_training(23, k);
    set_lane_view(23, k, VIEW_ANY);
    expect_realign(-1, -1);
    traffic(12);
    train_until[23] = ORBIT * (floor_div(newest_crossing() + 4, ORBIT) + 1);
    set_lane_view(23, train_until[23], VIEW_ON);
    wait_aligned(3 * 3 * ORBIT + 300, "after lane 23 locked again");
    traffic(10);
    print_latency();
  endtask

  // Strobe moves of 2, 1, 0 and 2 clocks by changing the latest enabled lane
  task automatic test_realign();
    longint marker;
    int moves [4];
    logic [23:0] masks [4];
    for (int n = 0; n < LANE_COUNT; n++) set_lane(n, 20 + $urandom_range(0, 7), $urandom_range(0, 11));
    set_lane(5, 30, $urandom_range(0, 11));
    set_lane(6, 29, $urandom_range(0, 11));
    set_lane(7, 28, $urandom_range(0, 11));
    random_start();
    align_lanes();
    traffic(10);

    // Enable sets and the strobe move that each gives
    masks[0] = 24'hFF_FFFF & ~(24'd1 << 5);
    moves[0] = 2;
    masks[1] = masks[0] & ~(24'd1 << 6);
    moves[1] = 2;
    masks[2] = 24'hFF_FFFF;
    moves[2] = 2;
    masks[3] = 24'hFF_FFFF;
    moves[3] = 0;
    // A step that enables a lane moves the strobe in the realign that its write starts
    for (int step = 0; step < 4; step++) begin
      enable_started_realign = 1'b0;
      if (masks[step] != enabled_lanes) begin
        lane_enable_write(masks[step]);
      end
      if (!enable_started_realign) begin
        fast_realign_clean(marker);
        wait_aligned(3 * 3 * ORBIT + 200, $sformatf("realign step %0d", step));
      end
      if (last_stretch != moves[step]) fail($sformatf("realign step %0d moved the strobe by %0d, expected %0d",
                                                     step, last_stretch, moves[step]));
      traffic(8);
    end

    // Strobe move of 1: drop lanes 5 and 6 together
    lane_enable_write(24'hFF_FFFF & ~(24'd3 << 5));
    fast_realign_clean(marker);
    wait_aligned(3 * 3 * ORBIT + 200, "realign with a move of one");
    if (last_stretch != 1) fail($sformatf("strobe moved by %0d, expected 1", last_stretch));
    traffic(8);

    // Register-port realign
    expect_realign(-1, -1);
    command(CMD_REALIGN);
    wait_aligned(3 * 3 * ORBIT + 200, "register realign");
    traffic(8);

    // Every lane shows its marker on two crossings in a row, and the realign takes the first
    marker = next_marker_after(cycle + 30);
    for (int n = 0; n < LANE_COUNT; n++) fault[fault_key(n, marker + 1)] = FAULT_MARKER;
    expect_realign(first_write(marker) + 16, marker + 2);
    fast_pulse(2, first_write(marker) - 14);
    wait_aligned(3 * 3 * ORBIT + 200, "with a second marker on every lane");
    traffic(8);
    print_latency();
  endtask

  // Commit, with each frame on one whole map
  task automatic commit_map();
    old_map = reference.active_map;
    reference.commit();
    map_window = 1'b1;
    map_switched = 1'b0;
    map_window_end = 64'h7FFF_FFFF_FFFF;
    command(CMD_COMMIT);
    map_window_end = ack_edge + 5 + 9 + 3;
    traffic(8);
    if (map_window) fail("commit window still open");
  endtask

  // Map entry of the crossbar sweep
  // In word w, selector k of a link sends slot 6w+k-1. In map j of maps 0 to 7, selectors 1 to 4 read
  // lanes j, j+8 and j+16, rotated per link and selector. Selectors 0 and 5 send only two slots, and
  // maps 8 to 11 give them the eight lanes they still miss. Every selector thus reads a cell of every lane.
  function automatic logic [6:0] sweep_entry(int map_index, int link, int slot);
    int selector;
    int word;
    int lane;
    selector = (slot + 1) % SELECTORS;
    word = (slot + 1) / SELECTORS;
    if (map_index < 8) lane = map_index + 8 * word;
    else if (selector == 0) lane = 2 * (map_index - 8) + word - 1;
    else lane = 16 + 2 * (map_index - 8) + word;
    lane = (lane + 3 * link + 5 * selector) % LANE_COUNT;
    return 7'(4 * lane + (map_index + word + link + selector) % 4);
  endfunction

  task automatic test_remap();
    logic [6:0] saved;
    logic [31:0] rdata;
    logic [6:0] entry;
    randomize_lanes($urandom_range(1, 24), $urandom_range(0, LANE_COUNT - 1));
    random_start();
    align_lanes();
    traffic(4);

    // Swap two cells between slots 2 and 9 of link 1, and scatter others
    saved = reference.shadow_map[1][2];
    reg_write_check(ADDR_SLOT_MAP + 12'd18, 32'(reference.shadow_map[1][9]));
    traffic(5);
    reg_write_check(ADDR_SLOT_MAP + 12'd25, 32'(saved));
    for (int i = 0; i < 6; i++) begin
      reg_write_check(ADDR_SLOT_MAP + 12'($urandom_range(0, 95)), 32'($urandom_range(0, 127)));
      traffic($urandom_range(0, 3));
    end
    reg_read_check(ADDR_SLOT_MAP + 12'd18, 32'(reference.shadow_map[1][2]), 32'h7F);
    status_check(ST_COMMIT_PENDING, 1'b0, "commit pending before commit");

    // Commit: every frame uses one whole map
    repeat (3) begin
      commit_map();
      status_check(ST_COMMIT_PENDING, 1'b0, "commit pending after commit");
      for (int i = 0; i < 8; i++) begin
        reg_write_check(ADDR_SLOT_MAP + 12'($urandom_range(0, 95)), 32'($urandom_range(0, 127)));
      end
    end
    traffic(8);

    // Crossbar sweep over twelve maps
    // The reads of the first map carry the complement of each entry as reg_wdata, which must not
    // reach the map.
    for (int map_index = 0; map_index < 12; map_index++) begin
      for (int l = 0; l < LINKS; l++) begin
        for (int s = 0; s < SLOTS; s++) begin
          if (map_index >= 8 && (s + 1) % SELECTORS != 0 && (s + 1) % SELECTORS != SELECTORS - 1) continue;
          reg_write_check(ADDR_SLOT_MAP + 12'(SLOTS * l + s), 32'(sweep_entry(map_index, l, s)), 1'b0, 1'b1);
        end
      end
      if (map_index == 0) begin
        for (int i = 0; i < LINKS * SLOTS; i++) begin
          entry = reference.shadow_map[i / SLOTS][i % SLOTS];
          reg_read_check(ADDR_SLOT_MAP + 12'(i), 32'(entry), 32'h7F, ~32'(entry));
        end
      end
      commit_map();
      traffic(4);
    end
    print_latency();
  endtask

  // Capture, playback and the commands that meet on the SRAMs
  task automatic sram_read_rows(int sram, int row, int count, output logic [31:0] values [$]);
    logic [31:0] value;
    values.delete();
    reg_write_check(ADDR_SRAM_ADDR, {20'd0, 3'(sram), 9'(row)});
    for (int i = 0; i < count; i++) begin
      reg_read(ADDR_SRAM_DATA, value);
      values.push_back(value);
    end
  endtask

  // Loads of the source register, by frame start edge, from first to last
  function automatic longint load_after(longint at_edge);
    longint start;
    start = at_edge + 1;
    while (!source_cells.exists(start) && start < at_edge + 60) start++;
    return start;
  endfunction

  task automatic check_capture(longint trigger_start, int post, longint earliest, longint latest_start,
                               output longint first_captured, input int marker_before = -1);
    logic [31:0] values [$];
    logic [31:0] oldest;
    logic [31:0] marker_row;
    longint loads [$];
    longint start;
    int trigger_index;
    int last_index;
    int slot;
    int expected_marker;
    logic wrapped;

    // Row 0 of SRAM 0 names the first captured crossing, or one 170 loads later after a wrap
    sram_read_rows(0, 0, 1, values);
    first_captured = -1;
    for (start = earliest; start <= latest_start + 3 * 2 * CAPTURE_SLOTS; start++) begin
      // Nested so that no entry is read, and created, for an edge without a load
      if (source_cells.exists(start)) begin
        if (source_cells[start][31:0] == values[0]) begin
          first_captured = start;
          break;
        end
      end
    end
    if (first_captured < 0) begin
      fail($sformatf("row 0 of SRAM 0 (%08h) holds no crossing loaded while capture ran", values[0]));
      return;
    end
    forever begin
      int back;
      longint earlier;
      back = 0;
      earlier = first_captured;
      while (back < CAPTURE_SLOTS && earlier > earliest) begin
        earlier--;
        if (source_cells.exists(earlier)) back++;
      end
      if (back < CAPTURE_SLOTS) break;
      first_captured = earlier;
    end
    for (start = first_captured; loads.size() < 2000 && start < first_captured + 6000; start++) begin
      if (source_cells.exists(start)) loads.push_back(start);
      if (start == trigger_start) break;
    end
    trigger_index = loads.size() - 1;
    if (loads[trigger_index] != trigger_start) begin
      fail("trigger crossing not found among the captured loads");
      return;
    end
    while (loads.size() < trigger_index + 1 + post) begin
      start++;
      if (source_cells.exists(start)) loads.push_back(start);
      if (start > trigger_start + 3 * post + 60) break;
    end
    last_index = trigger_index + post;
    wrapped = last_index >= CAPTURE_SLOTS;

    // Image of what capture wrote, and the marker row it recorded
    expected_marker = marker_before;
    for (int i = 0; i <= last_index && i < loads.size(); i++) begin
      slot = i % CAPTURE_SLOTS;
      for (int n = 0; n < LANE_COUNT; n++) begin
        row_image[n / 3][3 * slot + n % 3] = source_cells[loads[i]][32 * n +: 32];
        row_known[n / 3][3 * slot + n % 3] = 1'b1;
      end
      if (source_restart[loads[i]]) expected_marker = slot;
      else if (slot == expected_marker) expected_marker = -2 - slot;
    end

    reg_read(ADDR_CAPTURE_OLDEST, oldest);
    if (oldest[8] !== wrapped) fail($sformatf("CAPTURE_OLDEST wrapped bit %b, expected %b", oldest[8], wrapped));
    if (oldest[7:0] !== 8'(wrapped ? (last_index + 1) % CAPTURE_SLOTS : 0)) begin
      fail($sformatf("CAPTURE_OLDEST slot %0d, expected %0d", oldest[7:0],
                     wrapped ? (last_index + 1) % CAPTURE_SLOTS : 0));
    end
    reg_read(ADDR_MARKER_ROW, marker_row);
    if (expected_marker >= 0 && marker_row[8:0] !== {1'b1, 8'(expected_marker)}) begin
      fail($sformatf("MARKER_ROW %03h, expected slot %0d valid", marker_row[8:0], expected_marker));
    end
    if (expected_marker < -1 && marker_row[8] !== 1'b0) begin
      fail($sformatf("MARKER_ROW %03h still valid after slot %0d was overwritten", marker_row[8:0],
                     -2 - expected_marker));
    end

    // Pre-trigger, trigger and last post-trigger slots on two SRAMs
    foreach (loads[i]) begin
      if (!(i == trigger_index - 1 || i == trigger_index || i == last_index)) continue;
      slot = i % CAPTURE_SLOTS;
      for (int sram = 0; sram < 8; sram += 7) begin
        sram_read_rows(sram, 3 * slot, 3, values);
        for (int j = 0; j < 3; j++) begin
          if (values[j] !== row_image[sram][3 * slot + j]) begin
            fail($sformatf("SRAM %0d row %0d (slot %0d, load %0d of the trigger): %08h, expected %08h", sram,
                           3 * slot + j, slot, i - trigger_index, values[j], row_image[sram][3 * slot + j]));
          end
        end
      end
    end

    // Capture stops after the last post-trigger crossing, so the next load is not written
    if (!wrapped) begin
      longint next_load;
      next_load = loads[last_index] + 1;
      while (!source_cells.exists(next_load) && next_load < loads[last_index] + 12) next_load++;
      if (source_cells.exists(next_load)) begin
        slot = (last_index + 1) % CAPTURE_SLOTS;
        sram_read_rows(0, 3 * slot, 1, values);
        if (values[0] === source_cells[next_load][31:0]) begin
          fail($sformatf("capture wrote the crossing after its last post-trigger crossing into slot %0d", slot));
        end
      end
    end
  endtask

  task automatic start_playback_fast(longint at_edge, int start_slot, int slots, int marker_slot);
    playback_start_slot = start_slot;
    playback_slots = slots;
    playback_marker_slot = marker_slot;
    playback_index = 0;
    playback_first_load = at_edge + PLAYBACK_START_DELAY;
    playback_stopping = 1'b0;
    playback_on = 1'b1;
    if (verbose) $display("fast_playback sampled at %0d, first played load at %0d or later", at_edge,
                          playback_first_load);
    fast_pulse(1, at_edge);
  endtask

  task automatic stop_playback_command();
    playback_stopping = 1'b1;
    playback_stop_end = 64'h7FFF_FFFF_FFFF;
    command(CMD_PLAYBACK_STOP);
    playback_stop_end = ack_edge + 12;
    traffic(8);
    playback_on = 1'b0;
    playback_stopping = 1'b0;
  endtask

  // Capture with a trigger, returning the trigger load
  task automatic capture_around_trigger(int post, int untriggered, output longint trigger_start,
                                        output longint start_request);
    longint trigger_edge;
    reg_write_check(ADDR_CAPTURE_POST, post);
    start_request = cycle;
    command(CMD_CAPTURE_START);
    traffic(untriggered);
    trigger_edge = cycle + 4;
    fast_pulse(0, trigger_edge);
    clocks(20);
    trigger_start = load_after(trigger_edge + SOURCE_TO_FRAME);
  endtask

  task automatic test_capture();
    longint trigger_start;
    longint start_request;
    longint first_captured;
    longint played_before;
    logic [31:0] rdata;
    logic [31:0] marker_row;
    int length;
    int first_slot;
    int marker_slot;
    longint load;
    randomize_lanes($urandom_range(1, 24), $urandom_range(0, LANE_COUNT - 1));
    random_start();
    align_lanes();
    traffic(4);

    // Capture around fast_capture, with a marker crossing in the window
    capture_around_trigger(20, 24, trigger_start, start_request);
    status_check(ST_CAPTURE_TRIGGERED, 1'b1, "capture triggered");
    traffic(26);
    status_check(ST_CAPTURE_RUNNING, 1'b0, "capture running after its count");
    status_check(ST_CAPTURE_DONE, 1'b1, "capture done");
    check_capture(trigger_start, 20, start_request, trigger_start, first_captured);

    // Playback around the marker row, started at each strobe phase against fast_playback
    reg_read(ADDR_MARKER_ROW, marker_row);
    if (verbose) $display("MARKER_ROW %03h", marker_row);
    if (marker_row[8] !== 1'b1) fail("no marker row recorded by capture");
    marker_slot = marker_row[8] ? int'(marker_row[7:0]) : -1;
    first_slot = marker_slot >= 4 ? marker_slot - 4 : 0;
    length = 0;
    while (length < 12 && played_known((first_slot + length) % CAPTURE_SLOTS)) length++;
    if (length < 8) fail($sformatf("only %0d captured slots from slot %0d", length, first_slot));
    reg_write_check(ADDR_PLAYBACK_START, first_slot);
    reg_write_check(ADDR_PLAYBACK_LENGTH, length);
    for (int phase = 0; phase < 3; phase++) begin
      played_before = played_frames;
      load = frame_start - SOURCE_TO_FRAME + 3 * 12;
      start_playback_fast(load - PLAYBACK_START_DELAY - phase, first_slot, length, marker_slot);
      traffic(2 * length + 4);
      status_check(ST_PLAYBACK_RUNNING, 1'b1, "playback running");
      stop_playback_command();
      status_check(ST_PLAYBACK_RUNNING, 1'b0, "playback after the stop command");
      if (played_frames - played_before < 2 * length) begin
        fail($sformatf("only %0d frames played", played_frames - played_before));
      end
    end

    // The port writes MARKER_ROW for a stream it loaded itself
    reg_write_check(ADDR_MARKER_ROW, {23'd0, 1'b1, 8'd77});
    reg_read_check(ADDR_MARKER_ROW, {23'd0, 1'b1, 8'd77});

    // Marker row overwritten by a later crossing: markers are left out of the
    // stream until capture has wrapped past the recorded slot
    begin
      longint marker;
      longint limit;
      for (int slot = 0; slot < CAPTURE_SLOTS; slot++) begin
        for (int n = 0; n < LANE_COUNT; n++) row_known[n / 3][3 * slot + n % 3] = 1'b0;
      end
      marker = ORBIT * (floor_div(newest_crossing(), ORBIT) + 2);
      for (longint crossing = marker + ORBIT; crossing < marker + 7 * ORBIT; crossing += ORBIT) begin
        for (int n = 0; n < LANE_COUNT; n++) fault[fault_key(n, crossing)] = FAULT_MARKER;
      end
      reg_write_check(ADDR_CAPTURE_POST, 169);
      start_request = cycle;
      command(CMD_CAPTURE_START);
      limit = end_edge(latest_lane, marker + 4);
      while (cycle < limit) @(posedge clk);
      limit = cycle + 3;
      fast_pulse(0, limit);
      clocks(20);
      trigger_start = load_after(limit + SOURCE_TO_FRAME);
      traffic(180);
      status_check(ST_CAPTURE_DONE, 1'b1, "capture done after wrapping");
      check_capture(trigger_start, 169, start_request, trigger_start, first_captured, 77);
      reg_read(ADDR_MARKER_ROW, marker_row);
      if (marker_row[8] !== 1'b0) fail($sformatf("MARKER_ROW %03h still valid after its slot was overwritten", marker_row));
      marker_slot = int'(marker_row[7:0]);
    end

    // Playback over the overwritten marker slot regenerates no marker
    first_slot = marker_slot >= 2 ? marker_slot - 2 : 0;
    reg_write_check(ADDR_PLAYBACK_START, first_slot);
    reg_write_check(ADDR_PLAYBACK_LENGTH, 5);
    start_playback_fast(frame_start - SOURCE_TO_FRAME + 3 * 12 - PLAYBACK_START_DELAY - 1, first_slot, 5, -1);
    traffic(20);
    stop_playback_command();
    print_latency();
  endtask

  // Commands that meet on the SRAMs
  task automatic test_sram_rules();
    longint trigger_start;
    longint start_request;
    longint trigger_edge;
    longint realign_edge;
    longint first_captured;
    int post;
    int captured_post;
    logic [31:0] rdata;
    logic [31:0] values [$];
    logic [11:0] address;
    logic error;
    logic acked;
    randomize_lanes($urandom_range(1, 24), $urandom_range(0, LANE_COUNT - 1));
    random_start();
    align_lanes();
    traffic(4);

    // Register-port SRAM rows 510 and 511 and the address roll-over
    reg_write_check(ADDR_SRAM_ADDR, {20'd0, 3'd2, 9'd510});
    reg_write_check(ADDR_SRAM_DATA, 32'hA5A5_0510);
    reg_write_check(ADDR_SRAM_DATA, 32'h5A5A_0511);
    reg_read_check(ADDR_SRAM_ADDR, {20'd0, 3'd3, 9'd0});
    sram_read_rows(2, 510, 2, values);
    if (values[0] !== 32'hA5A5_0510 || values[1] !== 32'h5A5A_0511) fail("SRAM rows 510 and 511 read back wrong");
    reg_write_check(ADDR_SRAM_ADDR, {20'd0, 3'd7, 9'd511});
    reg_write_check(ADDR_SRAM_DATA, 32'h0000_7511);
    reg_read_check(ADDR_SRAM_ADDR, 32'd0);

    // fast_playback from the trigger until capture stops is refused, and so is the
    // register playback start; SRAM access is refused while capture runs
    reg_write_check(ADDR_SRAM_ADDR, 32'h123);
    capture_around_trigger(169, 6, trigger_start, start_request);
    fast_pulse(1, cycle + 3);
    traffic(4);
    command(CMD_PLAYBACK_START, 1'b1);
    reg_access(1'b1, ADDR_SRAM_DATA, 32'hDEAD_0001, rdata, error, acked);
    if (!error) fail("SRAM_DATA write during capture not refused");
    status_check(ST_CAPTURE_RUNNING, 1'b1, "capture after the refused playback start");
    status_check(ST_PLAYBACK_REFUSED, 1'b1, "playback refused after the trigger");
    status_check(ST_PLAYBACK_RUNNING, 1'b0, "playback after fast_playback past the trigger");
    reg_write_check(ADDR_STATUS, 32'd1 << ST_PLAYBACK_REFUSED);
    reg_read_check(ADDR_SRAM_ADDR, 32'h123);
    status_check(ST_PLAYBACK_RUNNING, 1'b0, "playback after the register start past the trigger");
    command(CMD_CAPTURE_STOP);
    status_check(ST_CAPTURE_RUNNING, 1'b0, "capture after the stop command");
    reg_write_check(ADDR_STATUS, 32'd1 << ST_PLAYBACK_REFUSED);

    // fast_playback while capture runs untriggered: capture stops, playback starts
    for (int slot = 0; slot < CAPTURE_SLOTS; slot++) begin
      for (int n = 0; n < LANE_COUNT; n++) row_known[n / 3][3 * slot + n % 3] = 1'b0;
    end
    reg_write_check(ADDR_PLAYBACK_START, 0);
    reg_write_check(ADDR_PLAYBACK_LENGTH, 4);
    command(CMD_CAPTURE_START);
    traffic(10);
    start_playback_fast(cycle + 5, 0, 4, -1);
    traffic(8);
    status_check(ST_CAPTURE_RUNNING, 1'b0, "capture after fast_playback");
    status_check(ST_PLAYBACK_RUNNING, 1'b1, "playback after fast_playback");
    status_check(ST_PLAYBACK_REFUSED, 1'b0, "playback refused after fast_playback");

    // While playback runs: SRAM access and capture start refused, fast_capture ignored
    reg_access(1'b0, ADDR_SRAM_DATA, '0, rdata, error, acked);
    if (!error) fail("SRAM_DATA read during playback not refused");
    reg_read_check(ADDR_SRAM_ADDR, 32'h123);
    command(CMD_CAPTURE_START, 1'b1);
    fast_pulse(0, cycle + 3);
    traffic(4);
    status_check(ST_CAPTURE_RUNNING, 1'b0, "capture after fast_capture in playback");
    status_check(ST_PLAYBACK_RUNNING, 1'b1, "playback after fast_capture");
    stop_playback_command();

    // Both fast commands in one clock while capture runs
    post = 150;
    reg_write_check(ADDR_CAPTURE_POST, post);
    start_request = cycle;
    command(CMD_CAPTURE_START);
    traffic(6);
    trigger_edge = cycle + 3;
    fast_pulse(3, trigger_edge);
    traffic(6);
    trigger_start = load_after(trigger_edge + SOURCE_TO_FRAME);
    status_check(ST_CAPTURE_TRIGGERED, 1'b1, "capture triggered by the joint command");
    status_check(ST_PLAYBACK_REFUSED, 1'b1, "playback refused by the joint command");
    status_check(ST_PLAYBACK_RUNNING, 1'b0, "playback after the joint command");

    // A realign stops capture and sets CAPTURE_OLDEST, and refuses starts while it runs.
    // It is armed just after every lane's marker, so that it collects the next orbit's markers
    // and stays open long enough for a register request to reach it.
    begin
      longint marker;
      marker = next_marker_after(cycle + 30);
      realign_edge = last_write(marker) + 2;
      expect_realign(last_write(marker) + 30, marker + ORBIT + 2);
      fast_pulse(2, realign_edge);
      command(CMD_CAPTURE_START, 1'b1);
      status_check(ST_CAPTURE_RUNNING, 1'b0, "capture after fast_realign");
      status_check(ST_CAPTURE_DONE, 1'b1, "capture done after fast_realign");
      wait_aligned(3 * 4 * ORBIT + 200, "realign during capture");
    end

    // The realign ends the capture as its count would: the last crossing written is the last one
    // loaded up to two edges after the edge that samples fast_realign, since those loads still go out
    // as valid frames, unless the count ended first. CAPTURE_OLDEST then follows from the number of
    // crossings written since the capture start, wrapped or not.
    captured_post = 0;
    for (longint start = trigger_start + 1; start <= realign_edge + REALIGN_OLD_LOADS + SOURCE_TO_FRAME;
         start++) begin
      if (source_cells.exists(start)) captured_post++;
    end
    if (captured_post > post) captured_post = post;
    if (verbose) $display("capture stopped %0d crossings after the trigger at %0d, %s", captured_post, trigger_start,
                          captured_post < post ? "by the realign" : "by its count");
    check_capture(trigger_start, captured_post, start_request, trigger_start, first_captured);

    // The first crossing loaded after those is not written. The strobe keeps its phase until the
    // realign collects, so that load comes three clocks after the last one written.
    if (captured_post < post) begin
      logic [767:0] cells;
      logic [95:0] maybe_zero;
      logic [95:0] unchecked;
      int markers_low;
      int markers_high;
      int enabled_low;
      int enabled_high;
      longint crossing;
      longint written;
      longint next_start;
      written = 0;
      next_start = -1;
      for (longint start = first_captured; start <= realign_edge + REALIGN_OLD_LOADS + SOURCE_TO_FRAME; start++) begin
        if (source_cells.exists(start)) begin
          written++;
          next_start = start + 3;
        end
      end
      if (live_source(next_start, cells, maybe_zero, unchecked, markers_low, markers_high, enabled_low,
                      enabled_high, crossing) && unchecked[3:0] == 4'h0 && maybe_zero[3:0] == 4'h0) begin
        sram_read_rows(0, 3 * int'(written % CAPTURE_SLOTS), 1, values);
        if (values[0] === cells[31:0]) begin
          fail($sformatf("capture wrote the first crossing loaded in the realign into slot %0d",
                         written % CAPTURE_SLOTS));
        end
      end else begin
        fail($sformatf("no crossing known for the first load in the realign at %0d", next_start));
      end
    end
    traffic(8);
    print_latency();
  endtask

  // COMMAND writes that meet a fast command
  // The write takes effect a fixed number of clocks after the request, give or take one as sc_clk
  // drifts against clk, so each case pulses its fast command at every clock of a window around it.
  task automatic meet_command(int fast, int command_bit, int offset, output logic error);
    logic [31:0] rdata;
    logic acked;
    longint start;
    @(negedge sc_clk);
    start = cycle;
    fork
      reg_access(1'b1, ADDR_COMMAND, 32'd1 << command_bit, rdata, error, acked, 1'b1);
      fast_pulse(fast, start + offset);
    join
    if (verbose) $display("command bit %0d against fast command %0d at +%0d: reg_error %b", command_bit, fast,
                          offset, error);
  endtask

  // A long capture leaves CAPTURE_OLDEST wrapped, and only a capture start clears that bit.
  task automatic wrap_capture();
    logic [31:0] oldest;
    command(CMD_CAPTURE_START);
    traffic(CAPTURE_SLOTS + 6);
    command(CMD_CAPTURE_STOP);
    reg_read(ADDR_CAPTURE_OLDEST, oldest);
    if (oldest[8] !== 1'b1) fail($sformatf("CAPTURE_OLDEST %03h after a capture of %0d crossings", oldest[8:0],
                                           CAPTURE_SLOTS + 6));
  endtask

  // Capture start against fast_playback or fast_realign: a write without reg_error started capture
  task automatic meet_capture_start(int fast, int offset);
    logic [31:0] status;
    logic [31:0] oldest;
    logic error;
    logic started;
    string name;
    name = fast == 1 ? "fast_playback" : "fast_realign";
    if (fast == 2) expect_realign(-1, -1);
    meet_command(fast, CMD_CAPTURE_START, offset, error);
    reg_read(ADDR_STATUS, status);
    reg_read(ADDR_CAPTURE_OLDEST, oldest);
    started = !oldest[8];
    if (!error && !started) begin
      fail($sformatf("capture start with %s %0d clocks after the request: no reg_error, but capture never started (STATUS %03h, CAPTURE_OLDEST %03h)",
                     name, offset, status[10:0], oldest[8:0]));
    end else if (error && started) begin
      fail($sformatf("capture start with %s %0d clocks after the request: reg_error, but capture started",
                     name, offset));
    end else if (error && fast == 1 && !status[ST_PLAYBACK_RUNNING]) begin
      fail($sformatf("capture start with %s %0d clocks after the request: reg_error without playback running",
                     name, offset));
    end
    if (fast == 2) wait_aligned(3 * 4 * ORBIT + 200, $sformatf("realign met by a capture start at +%0d", offset));
    if (status[ST_PLAYBACK_RUNNING]) command(CMD_PLAYBACK_STOP);
    command(CMD_CAPTURE_STOP);
    reg_write_check(ADDR_STATUS, 32'd1 << ST_PLAYBACK_REFUSED);
    if (started) wrap_capture();
  endtask

  task automatic test_command_race();
    logic [31:0] status;
    logic error;
    int taken_from;
    randomize_lanes($urandom_range(1, 24), $urandom_range(0, LANE_COUNT - 1));
    random_start();
    align_lanes();
    traffic(4);

    // Playback may start in any trial, so live frames go unchecked until a realign
    lanes_in_flux = 1'b1;
    reg_write_check(ADDR_CAPTURE_POST, 32'd169);

    // Playback start against fast_capture while capture runs untriggered
    taken_from = -1;
    for (int offset = 2; offset <= 50; offset++) begin
      command(CMD_CAPTURE_START);
      meet_command(0, CMD_PLAYBACK_START, offset, error);
      reg_read(ADDR_STATUS, status);
      if (!error && !status[ST_PLAYBACK_RUNNING]) begin
        fail($sformatf("playback start with fast_capture %0d clocks after the request: no reg_error, but playback is not running (STATUS %03h)",
                       offset, status[10:0]));
      end else if (error && (status[ST_PLAYBACK_RUNNING] || !status[ST_CAPTURE_TRIGGERED])) begin
        fail($sformatf("playback start with fast_capture %0d clocks after the request: reg_error, but STATUS %03h",
                       offset, status[10:0]));
      end
      if (taken_from < 0 && status[ST_PLAYBACK_RUNNING]) taken_from = offset;
      if (status[ST_PLAYBACK_RUNNING]) command(CMD_PLAYBACK_STOP);
      command(CMD_CAPTURE_STOP);
    end
    reg_write_check(ADDR_STATUS, 32'd1 << ST_PLAYBACK_REFUSED);
    if (taken_from < 0) begin
      fail("no playback start was taken ahead of fast_capture");
      taken_from = 30;
    end
    $display("playback start taken ahead of fast_capture from %0d clocks after the request", taken_from);

    // Capture start against fast_playback, then against fast_realign, around the same clock
    wrap_capture();
    for (int offset = taken_from - 6; offset <= taken_from + 2; offset++) begin
      if (offset >= 2) meet_capture_start(1, offset);
    end
    for (int offset = taken_from - 6; offset <= taken_from + 2; offset++) begin
      if (offset >= 2) meet_capture_start(2, offset);
    end
    traffic(8);
    print_latency();
  endtask

  // A ?: between two string literals of unequal length comes out padded under Verilator, so texts are
  // chosen here.
  function automatic string either(logic condition, string yes, string no);
    if (condition) return yes;
    return no;
  endfunction

  // SRAM_DATA access against fast_playback
  // The edge that raises access_valid (A) is worked out from the handshake: the front end flips its
  // request toggle at the second sc_clk edge that sees reg_req, and the toggle passes three clk flops
  // before access_valid loads, so A is the third clk edge after the first one past that toggle. The
  // bench does not reach into the block for it. A fast_playback sampled at A meets the access in the
  // clock in which the register file takes it.
  task automatic sram_access_meets_playback(string name, logic write, int alignment, logic [31:0] data,
                                            logic [31:0] previous, inout int missed, inout int trials);
    logic [31:0] rdata;
    logic [31:0] row;
    logic [31:0] address;
    logic [31:0] status;
    logic error;
    logic acked;
    logic refused;
    logic performed;
    logic advanced;
    logic early;
    logic miss;
    longint access_edge;

    reg_write_check(ADDR_SRAM_ADDR, {20'd0, 3'd0, 9'd510});
    reg_write_check(ADDR_SRAM_DATA, previous);
    reg_write_check(ADDR_SRAM_ADDR, {20'd0, 3'd0, 9'd510});

    // Access and pulse
    access_edge = -1;
    fork
      reg_access(write, ADDR_SRAM_DATA, write ? data : 32'hA5A5_5A5A, rdata, error, acked);
      begin
        @(posedge reg_req);
        repeat (2) @(posedge sc_clk);
        @(posedge clk);
        @(negedge clk);
        access_edge = cycle + 3;
        while (cycle < access_edge + alignment - 1) @(negedge clk);
        fast_playback = 1'b1;
        @(negedge clk);
        fast_playback = 1'b0;
      end
    join

    // Outcome at the ports
    reg_read(ADDR_STATUS, status);
    if (status[ST_PLAYBACK_RUNNING]) command(CMD_PLAYBACK_STOP);
    reg_read(ADDR_SRAM_ADDR, address);
    reg_write_check(ADDR_SRAM_ADDR, {20'd0, 3'd0, 9'd510});
    reg_read(ADDR_SRAM_DATA, row);
    refused = status[ST_PLAYBACK_REFUSED];
    if (refused) reg_write_check(ADDR_STATUS, 32'd1 << ST_PLAYBACK_REFUSED);
    performed = write ? row === data : rdata === previous;
    advanced = address[11:0] === {3'd0, 9'd511};

    // Playback already running refuses the access, otherwise the access wins
    early = alignment < 0;
    miss = !acked || error !== early || status[ST_PLAYBACK_RUNNING] !== early || refused !== !early ||
           advanced !== !early || performed !== !early;
    if (acked && !error && !performed) miss = 1'b1;
    $display("TRIAL %s: %s of SRAM 0 row 510, access taken at %0d, fast_playback at %0d | expected: reg_error %b, %s, playback %s, STATUS[9] %b, address %s | seen: reg_error %b, %s, playback %s, STATUS[9] %b, address %03h | %s",
             name, either(write, "write", "read"), access_edge, access_edge + alignment, early,
             either(early, "not performed", "performed"), either(early, "runs", "refused"), !early,
             either(early, "unchanged", "advanced"), error, either(performed, "performed", "not performed"),
             either(status[ST_PLAYBACK_RUNNING], "runs", "refused"), refused, address[11:0],
             either(miss, "MISS", "PASS"));
    trials++;
    if (miss) missed++;
  endtask

  task automatic test_sram_meets_playback();
    int missed;
    int trials;
    string kind;
    reg_write_check(ADDR_PLAYBACK_START, 32'd0);
    reg_write_check(ADDR_PLAYBACK_LENGTH, 32'd4);
    reg_write_check(ADDR_STATUS, 32'd1 << ST_PLAYBACK_REFUSED);
    // Playback may start in any trial, so live frames go unchecked
    lanes_in_flux = 1'b1;
    missed = 0;
    trials = 0;
    for (int write = 1; write >= 0; write--) begin
      for (int alignment = -2; alignment <= 2; alignment++) begin
        if (alignment < 0) kind = $sformatf("%0d_before", -alignment);
        else if (alignment > 0) kind = $sformatf("%0d_after", alignment);
        else kind = "same_clock";
        sram_access_meets_playback($sformatf("sram_%s_meets_playback_%s", either(write[0], "write", "read"), kind),
                                   write[0], alignment, mix(32'(seed), 32'(trials)), mix(32'(trials), 32'h0BAD_F00D),
                                   missed, trials);
      end
    end
    if (missed > 0) fail($sformatf("SRAM access against fast_playback: %0d of %0d trials missed", missed, trials));
  endtask

  // Fast commands against a realign
  // A register read takes about 60 clocks, too long for STATUS[1] to place a pulse, so the window
  // comes from the bench's own marker timing. The realign refuses a playback start sampled from the
  // edge that samples fast_realign on, and ignores fast_capture from two edges after that, in both
  // cases up to last_write(marker) + 1, after which the collection ends the realign. The "before" and
  // "after" pulses check both ends of that window, and later moves the pulse that many clocks past the
  // named position.
  task automatic realign_meets_fast(int which, string position, output longint command_edge, input int later = 0);
    longint marker;
    longint realign_edge;
    longint first;
    longint last;
    marker = next_marker_after(cycle + 30);
    realign_edge = first_write(marker) - 14;
    first = which == 0 ? realign_edge + 2 : realign_edge;
    last = last_write(marker) + 1;
    case (position)
      "before": command_edge = first - 1;
      "first": command_edge = first;
      "middle": command_edge = (first + last) / 2;
      "last": command_edge = last;
      "after": command_edge = last + 1;
      default: fail($sformatf("no realign position %s", position));
    endcase
    command_edge += later;
    if (verbose) $display("realign sampled at %0d, seen from %0d to %0d, %s command at %0d", realign_edge, first,
                          last, which == 0 ? "fast_capture" : "fast_playback", command_edge);
    expect_realign(realign_edge + 30, marker + 2);
    if (which == 1 && command_edge > last) begin
      playback_index = 0;
      playback_first_load = command_edge + PLAYBACK_START_DELAY;
      playback_stopping = 1'b0;
      playback_on = 1'b1;
    end

    // Both pulses from one loop, since fast_pulse would clear the other command's pulse
    @(negedge clk);
    while (cycle < command_edge || cycle < realign_edge) begin
      fast_realign = cycle == realign_edge - 1;
      if (which == 0) fast_capture = cycle == command_edge - 1;
      else fast_playback = cycle == command_edge - 1;
      @(negedge clk);
    end
    fast_realign = 1'b0;
    fast_capture = 1'b0;
    fast_playback = 1'b0;
  endtask

  // After another test (fresh = 0) the lanes are aligned already, so the start is left out.
  task automatic test_playback_realign(bit fresh);
    longint trigger_start;
    longint start_request;
    longint first_captured;
    longint command_edge;
    longint played_before;
    longint marker;
    logic [31:0] marker_row;
    int first_slot;
    int length;
    string positions [3] = '{"first", "middle", "last"};
    if (fresh) begin
      randomize_lanes($urandom_range(1, 24), $urandom_range(0, LANE_COUNT - 1));
      random_start();
      align_lanes();
    end
    traffic(4);

    // fast_capture in the first clock of a realign that stops a capture
    command(CMD_CAPTURE_START);
    traffic(6);
    realign_meets_fast(0, "first", command_edge);
    wait_aligned(3 * 3 * ORBIT + 200, "realign with fast_capture");
    status_check(ST_CAPTURE_RUNNING, 1'b0, "capture after the realign");
    status_check(ST_CAPTURE_DONE, 1'b1, "capture done after the realign");
    status_check(ST_PLAYBACK_REFUSED, 1'b0, "playback refused after fast_capture in a realign");

    // Known rows for the playback at the end
    capture_around_trigger(20, 24, trigger_start, start_request);
    traffic(26);
    status_check(ST_CAPTURE_DONE, 1'b1, "capture done");
    check_capture(trigger_start, 20, start_request, trigger_start, first_captured);

    // fast_playback in the clock before the realign starts playback, which the realign stops
    traffic(4);
    realign_meets_fast(1, "before", command_edge);
    wait_aligned(3 * 3 * ORBIT + 200, "realign after fast_playback");
    status_check(ST_PLAYBACK_RUNNING, 1'b0, "playback after the realign");
    status_check(ST_PLAYBACK_REFUSED, 1'b0, "playback refused by fast_playback before a realign");

    // fast_playback in the first, a middle and the last clock of a realign
    foreach (positions[i]) begin
      traffic(4);
      realign_meets_fast(1, positions[i], command_edge);
      wait_aligned(3 * 3 * ORBIT + 200, $sformatf("realign with fast_playback in its %s clock", positions[i]));
      status_check(ST_PLAYBACK_RUNNING, 1'b0,
                   $sformatf("playback after fast_playback in the %s clock of a realign", positions[i]));
      status_check(ST_PLAYBACK_REFUSED, 1'b1,
                   $sformatf("playback refused by fast_playback in the %s clock of a realign", positions[i]));
      reg_write_check(ADDR_STATUS, 32'd1 << ST_PLAYBACK_REFUSED);
      status_check(ST_PLAYBACK_REFUSED, 1'b0,
                   $sformatf("playback refused after its clear, %s clock", positions[i]));
    end

    // A register playback start during a realign is refused and sets the bit as well. This realign
    // is armed just after the lanes' markers, so it runs for an orbit and the request meets it.
    marker = next_marker_after(cycle + 30);
    expect_realign(last_write(marker) + 30, marker + ORBIT + 2);
    fast_pulse(2, last_write(marker) + 2);
    command(CMD_PLAYBACK_START, 1'b1);
    wait_aligned(3 * 4 * ORBIT + 200, "realign with a register playback start");
    status_check(ST_PLAYBACK_RUNNING, 1'b0, "playback after a register start in a realign");
    status_check(ST_PLAYBACK_REFUSED, 1'b1, "playback refused by a register start in a realign");
    reg_write_check(ADDR_STATUS, 32'd1 << ST_PLAYBACK_REFUSED);

    // fast_playback in the clock after the realign is taken
    reg_read(ADDR_MARKER_ROW, marker_row);
    first_slot = 2;
    length = 0;
    while (length < 8 && played_known(first_slot + length)) length++;
    if (length < 4) fail($sformatf("only %0d captured slots from slot %0d", length, first_slot));
    reg_write_check(ADDR_PLAYBACK_START, first_slot);
    reg_write_check(ADDR_PLAYBACK_LENGTH, length);
    playback_start_slot = first_slot;
    playback_slots = length;
    playback_marker_slot = marker_row[8] ? int'(marker_row[7:0]) : -1;
    played_before = played_frames;
    traffic(4);
    realign_meets_fast(1, "after", command_edge);
    wait_aligned(3 * 3 * ORBIT + 200, "realign before fast_playback");
    traffic(2 * length + 4);
    status_check(ST_PLAYBACK_RUNNING, 1'b1, "playback after fast_playback in the clock after a realign");
    status_check(ST_PLAYBACK_REFUSED, 1'b0, "playback refused by fast_playback after a realign");
    stop_playback_command();
    if (played_frames - played_before < 2 * length) begin
      fail($sformatf("only %0d frames played after the realign", played_frames - played_before));
    end
    traffic(8);
    print_latency();
  endtask

  // Realign started between a collection and the first strobe of its new phase
  // The collection of the first realign ends at last_write(marker) + 2 and the new phase strobes
  // five clocks later. A fast_realign sampled at edge E starts its realign at E + 2, so E from
  // last_write(marker) + 1 to + 5 lands in each of those clocks. The crossing that would have been
  // the first valid one is then loaded inside the second realign, so the frames stay invalid until
  // the crossing two after the next marker, which must carry count 2.
  task automatic test_realign_after_collection();
    longint marker;
    longint realign_edge;
    longint second_edge;
    for (int offset = 1; offset <= 5; offset++) begin
      traffic(4);
      marker = next_marker_after(cycle + 30);
      realign_edge = first_write(marker) - 14;
      second_edge = last_write(marker) + offset;
      if (verbose) $display("realign sampled at %0d, collection at %0d, second realign sampled at %0d", realign_edge,
                            last_write(marker) + 2, second_edge);
      expect_realign(realign_edge + 30, marker + ORBIT + 2);
      fast_pulse(2, realign_edge);
      fast_pulse(2, second_edge);
      wait_aligned(3 * 4 * ORBIT + 200, $sformatf("realign %0d clocks after a collection", offset));
      if (last_stretch != 0) fail($sformatf("realign %0d clocks after a collection moved the strobe by %0d",
                                            offset, last_stretch));
      traffic(8);
    end
    print_latency();
  endtask

  // fast_playback from the last clock of a realign to one clock past the load of its first crossing
  // The pulse in the last clock is refused. One clock later it starts playback in the phase-0 clock
  // that fetches for the realign's first crossing, so that frame is played and must carry count 2.
  // From two clocks later on the first valid frame comes from the lanes. The lanes stay as they are,
  // so these realigns do not move the strobe.
  task automatic test_playback_after_realign();
    longint command_edge;
    longint first_load;
    longint played_before;
    logic [31:0] marker_row;
    logic [31:0] status;
    logic expect_played;
    int first_slot;
    int length;

    // Known captured slots, not starting at the marker slot
    reg_read(ADDR_MARKER_ROW, marker_row);
    first_slot = marker_row[8] && marker_row[7:0] == 8'd2 ? 3 : 2;
    length = 0;
    while (length < 8 && played_known(first_slot + length)) length++;
    if (length < 4) fail($sformatf("only %0d captured slots from slot %0d", length, first_slot));
    reg_write_check(ADDR_PLAYBACK_START, first_slot);
    reg_write_check(ADDR_PLAYBACK_LENGTH, length);
    playback_start_slot = first_slot;
    playback_slots = length;
    playback_marker_slot = marker_row[8] ? int'(marker_row[7:0]) : -1;

    for (int later = 0; later <= 7; later++) begin
      traffic(4);
      played_before = played_frames;
      realign_meets_fast(1, "last", command_edge, later);
      wait_aligned(3 * 3 * ORBIT + 200, $sformatf("realign with fast_playback %0d clocks after its last clock",
                                                  later));
      first_load = end_edge(latest_lane, last_first_valid) + LATENCY - SOURCE_TO_FRAME;
      expect_played = later > 0 && command_edge + PLAYBACK_START_DELAY <= first_load;
      traffic(2 * length + 4);
      reg_read(ADDR_STATUS, status);
      $display("fast_playback at the realign's last clock + %0d (edge %0d): first valid load at %0d %s, count %0d, STATUS[6] %b, STATUS[9] %b",
               later, command_edge, first_load, first_valid_played ? "played" : "live", first_valid_count,
               status[ST_PLAYBACK_RUNNING], status[ST_PLAYBACK_REFUSED]);

      // Source of the first valid frame, playback and its refused bit
      if (first_valid_played !== expect_played) begin
        fail($sformatf("fast_playback %0d clocks after a realign's last clock: first valid frame %s, expected %s",
                       later, first_valid_played ? "played" : "live", expect_played ? "played" : "live"));
      end
      if (status[ST_PLAYBACK_RUNNING] !== (later > 0)) begin
        fail($sformatf("STATUS bit %0d (playback running) is %b with fast_playback %0d clocks after a realign's last clock",
                       ST_PLAYBACK_RUNNING, status[ST_PLAYBACK_RUNNING], later));
      end
      if (status[ST_PLAYBACK_REFUSED] !== (later == 0)) begin
        fail($sformatf("STATUS bit %0d (playback refused) is %b with fast_playback %0d clocks after a realign's last clock",
                       ST_PLAYBACK_REFUSED, status[ST_PLAYBACK_REFUSED], later));
      end
      if (later == 0) begin
        reg_write_check(ADDR_STATUS, 32'd1 << ST_PLAYBACK_REFUSED);
        status_check(ST_PLAYBACK_REFUSED, 1'b0, "playback refused after its clear, last clock of a realign");
      end else begin
        stop_playback_command();
        status_check(ST_PLAYBACK_RUNNING, 1'b0, "playback after the stop command");
        if (played_frames - played_before < 2 * length) begin
          fail($sformatf("only %0d frames played with fast_playback %0d clocks after a realign's last clock",
                         played_frames - played_before, later));
        end
      end
    end
    traffic(8);
    print_latency();
  endtask

  // fast_playback after a realign that moves the strobe
  // Lanes 5, 6 and 7 end 30, 29 and 28 clocks late, so the enable set chooses the latest lane and
  // with it the move. A latest lane one clock earlier than before moves the strobe by 2, and one two
  // clocks earlier by 1. The realign's first crossing is loaded at last_write(marker) + 8 whatever the
  // move, and fast_playback sampled at last_write(marker) + 1 + later plays from the first load six
  // or more clocks after it.
  function automatic int strobe_move_to(logic [23:0] mask);
    return ((lane_clock_delay(latest_of(mask)) - lane_clock_delay(latest_lane)) % 3 + 3) % 3;
  endfunction

  // Enable set for a strobe move in the next realign
  // A write that enables a lane starts a realign of its own, so the move comes from disabling lanes
  // alone. Where that cannot give it, every lane is enabled first and its realign waited for.
  function automatic logic [23:0] move_mask(int move, output logic found);
    logic [23:0] masks [3];
    logic [23:0] mask;
    masks = '{24'hFF_FFFF, 24'hFF_FFFF & ~(24'd1 << 5), 24'hFF_FFFF & ~(24'd3 << 5)};
    found = 1'b0;
    mask = enabled_lanes;
    foreach (masks[i]) begin
      if (!found && (masks[i] & ~enabled_lanes) == 24'd0 && strobe_move_to(masks[i]) == move) begin
        mask = masks[i];
        found = 1'b1;
      end
    end
    return mask;
  endfunction

  task automatic set_strobe_move(int move, string name);
    logic [23:0] mask;
    logic found;
    mask = move_mask(move, found);
    if (!found) begin
      lane_enable_write(24'hFF_FFFF);
      traffic(4);
      mask = move_mask(move, found);
    end
    if (!found) fail($sformatf("%s: no enable set gives a strobe move of %0d", name, move));
    if (mask != enabled_lanes) lane_enable_write(mask);
  endtask

  function automatic string trial_entry(int source, logic [3:0] count);
    case (source)
      FROM_NOTHING: return "-";
      FROM_LANES: return $sformatf("L:%0d", count);
      FROM_NEITHER: return $sformatf("?:%0d", count);
      default: return $sformatf("s%0d:%0d", source, count);
    endcase
  endfunction

  function automatic string source_name(int source);
    case (source)
      FROM_NOTHING: return "none";
      FROM_LANES: return "lanes";
      FROM_NEITHER: return "neither";
      default: return $sformatf("played slot %0d", source);
    endcase
  endfunction

  task automatic playback_move_trial(int trial, int move, int later, int start_slot, int length, int marker_slot,
                                     inout int missed, inout string missed_trials);
    longint marker;
    longint expected_edge;
    longint command_edge;
    longint first_load;
    longint played_load;
    longint load;
    logic [31:0] status;
    int frames;
    int expect_slot [TRIAL_FRAMES];
    logic [3:0] expect_count [TRIAL_FRAMES];
    logic [3:0] count;
    logic restart;
    logic miss;
    string expected_frames;
    string seen_frames;
    string slot_note;

    set_strobe_move(move, $sformatf("playback trial %0d", trial));
    traffic(4);

    // Expected frames, from the marker that realign_meets_fast takes in this same clock
    marker = next_marker_after(cycle + 30);
    expected_edge = last_write(marker) + 1 + later;
    first_load = end_edge(latest_of(enabled_lanes), marker + 2) + LATENCY - SOURCE_TO_FRAME;
    played_load = first_load;
    while (played_load < expected_edge + PLAYBACK_START_DELAY) played_load += 3;
    frames = 2 * length + 2;
    count = 4'd2;
    for (int k = 0; k < frames; k++) begin
      load = first_load + 3 * k;
      if (load >= played_load) begin
        expect_slot[k] = (start_slot + int'((load - played_load) / 3) % length) % CAPTURE_SLOTS;
        restart = expect_slot[k] == marker_slot;
      end else begin
        expect_slot[k] = FROM_LANES;
        restart = is_marker_crossing(marker + 2 + k);
      end
      if (k > 0) count = restart ? 4'd0 : count + 4'd1;
      expect_count[k] = count;
    end

    // Realign and fast_playback, with the trial watching the frames
    trial_first_load = first_load;
    trial_start_slot = start_slot;
    trial_length = length;
    trial_first_start = -1;
    trial_first_source = FROM_NOTHING;
    trial_first_played = -1;
    trial_off_grid = 0;
    for (int k = 0; k < TRIAL_FRAMES; k++) trial_seen_slot[k] = FROM_NOTHING;
    playback_start_slot = start_slot;
    playback_slots = length;
    playback_marker_slot = marker_slot;
    trial_watch = 1'b1;
    realign_meets_fast(1, "last", command_edge, later);
    if (command_edge != expected_edge) begin
      fail($sformatf("playback trial %0d: fast_playback sampled at %0d, planned for %0d", trial, command_edge,
                     expected_edge));
    end
    wait_aligned(3 * 3 * ORBIT + 200, $sformatf("playback trial %0d", trial));
    wait_edge(first_load + 3 * frames + 6);
    reg_read(ADDR_STATUS, status);
    command(CMD_PLAYBACK_STOP);
    traffic(8);
    trial_watch = 1'b0;
    playback_on = 1'b0;

    // Judgement
    miss = last_stretch != move || trial_first_start != first_load + SOURCE_TO_FRAME ||
           trial_first_source != expect_slot[0] || trial_first_count !== 4'd2 || trial_first_played != played_load ||
           trial_off_grid != 0 || status[ST_PLAYBACK_RUNNING] !== 1'b1 || status[ST_PLAYBACK_REFUSED] !== 1'b0;
    expected_frames = "";
    seen_frames = "";
    for (int k = 0; k < frames; k++) begin
      expected_frames = {expected_frames, " ", trial_entry(expect_slot[k], expect_count[k])};
      seen_frames = {seen_frames, " ", trial_entry(trial_seen_slot[k], trial_seen_count[k])};
      if (trial_seen_slot[k] != expect_slot[k] || trial_seen_count[k] !== expect_count[k]) miss = 1'b1;
    end
    slot_note = "";
    if (start_slot == marker_slot) slot_note = " (marker slot)";
    $display("playback trial %0d: move %0d, fast_playback at %0d (realign's last clock + %0d), start slot %0d%s, length %0d | expected: first played load %0d, first valid frame at %0d from %s, count 2, frames%s | seen: move %0d, first played load %0d, first valid frame at %0d from %s, count %0d, frames%s, %0d off the grid, STATUS[6] %b [9] %b | %s",
             trial, move, command_edge, later, start_slot, slot_note, length,
             played_load, first_load + SOURCE_TO_FRAME, source_name(expect_slot[0]), expected_frames,
             last_stretch, trial_first_played, trial_first_start, source_name(trial_first_source), trial_first_count,
             seen_frames, trial_off_grid, status[ST_PLAYBACK_RUNNING], status[ST_PLAYBACK_REFUSED],
             miss ? "MISS" : "pass");
    if (miss) begin
      missed++;
      missed_trials = {missed_trials, $sformatf(" %0d", trial)};
    end
  endtask

  // Nine trials start playback at a slot that is not the marker slot and nine at the marker slot,
  // where a played first crossing must carry 2 and the counter restart at the slot's next turn.
  task automatic test_playback_after_strobe_move();
    longint trigger_start;
    longint start_request;
    longint first_captured;
    logic [31:0] marker_row;
    int marker_slot;
    int start_slot;
    int length;
    int trial;
    int missed;
    string missed_trials;

    // Every slot captured, and the marker row
    traffic(4);
    capture_around_trigger(169, 6, trigger_start, start_request);
    traffic(180);
    status_check(ST_CAPTURE_DONE, 1'b1, "capture done before the strobe move trials");
    check_capture(trigger_start, 169, start_request, trigger_start, first_captured);
    reg_read(ADDR_MARKER_ROW, marker_row);
    if (marker_row[8] !== 1'b1) fail($sformatf("MARKER_ROW %03h after a wrapped capture", marker_row[8:0]));
    marker_slot = int'(marker_row[7:0]);

    trial = 0;
    missed = 0;
    missed_trials = "";
    for (int at_marker = 0; at_marker < 2; at_marker++) begin
      start_slot = at_marker ? marker_slot : (marker_slot + 5) % CAPTURE_SLOTS;
      length = at_marker ? 4 : 6;
      reg_write_check(ADDR_PLAYBACK_START, start_slot);
      reg_write_check(ADDR_PLAYBACK_LENGTH, length);
      for (int later = 1; later <= 3; later++) begin
        for (int move = 0; move < 3; move++) begin
          trial++;
          playback_move_trial(trial, move, later, start_slot, length, marker_slot, missed, missed_trials);
        end
      end
    end
    if (missed > 0) begin
      fail($sformatf("playback after a strobe move: %0d of %0d trials missed (trials%s)", missed, trial,
                     missed_trials));
    end
    traffic(8);
    print_latency();
  endtask

  // Realign against a played crossing
  // realigning rises two edges after the edge that samples fast_realign, so a source load at edge L
  // meets a realign sampled at L - 3 in the clock in which realigning rises. A load at or before the
  // rise edge still belongs to the old crossings, every later load up to the realign's first crossing
  // must be sent invalid, and the realign stops playback. The lanes stay as they are, so the strobe
  // does not move.
  function automatic longint load_on_or_after(longint at_edge);
    longint base;
    base = end_edge(latest_of(enabled_lanes), 0) + LATENCY - SOURCE_TO_FRAME;
    return at_edge + ((base - at_edge) % 3 + 3) % 3;
  endfunction

  function automatic string watch_entry(logic valid, int source, int count);
    string text;
    if (!valid) return "x";
    text = source == FROM_LANES ? "L" : source == FROM_NEITHER ? "?" : $sformatf("s%0d", source);
    return count < 0 ? {text, ":*"} : $sformatf("%s:%0d", text, count);
  endfunction

  function automatic string watch_seen_entry(int index);
    if (!watch_seen[index]) return "-";
    return watch_entry(watch_valid[index] === 1'b1, watch_source[index], int'(watch_count[index]));
  endfunction

  task automatic realign_play_trial(string name, logic steady, int alignment, int start_slot, int length,
                                    int marker_slot, inout int missed, inout int trials);
    longint marker;
    longint target_load;
    longint realign_edge;
    longint rise_edge;
    longint first_load;
    longint play_edge;
    longint played_from;
    longint load;
    logic [31:0] status;
    int frames;
    int count;
    logic expect_valid [WATCH_FRAMES];
    int expect_source [WATCH_FRAMES];
    int expect_count [WATCH_FRAMES];
    logic miss;
    string expected_frames;
    string seen_frames;

    // Timing
    traffic(4);
    marker = next_marker_after(cycle + 60);
    target_load = load_on_or_after(first_write(marker) - 13);
    realign_edge = target_load - 3 + alignment;
    rise_edge = realign_edge + 2;
    first_load = end_edge(latest_of(enabled_lanes), marker + 2) + LATENCY - SOURCE_TO_FRAME;
    play_edge = steady ? target_load - 36 : target_load - 7;
    played_from = load_on_or_after(play_edge + PLAYBACK_START_DELAY);
    if (!steady && played_from != target_load) fail($sformatf("%s: first played load %0d, planned %0d", name,
                                                             played_from, target_load));

    // Expected frames from two loads ahead of the target on
    frames = int'((first_load - target_load) / 3) + 2 + 5;
    if (frames > WATCH_FRAMES) frames = WATCH_FRAMES;
    count = 2;
    for (int k = 0; k < frames; k++) begin
      load = target_load - 6 + 3 * k;
      expect_count[k] = -1;
      if (load <= rise_edge) begin
        expect_valid[k] = 1'b1;
        expect_source[k] = load < played_from ? FROM_LANES :
                           (start_slot + int'((load - played_from) / 3) % length) % CAPTURE_SLOTS;
      end else if (load < first_load) begin
        expect_valid[k] = 1'b0;
        expect_source[k] = FROM_NOTHING;
      end else begin
        expect_valid[k] = 1'b1;
        expect_source[k] = FROM_LANES;
        if (load > first_load) count = is_marker_crossing(marker + 2 + (load - first_load) / 3) ? 0 : count + 1;
        expect_count[k] = count;
      end
    end

    // Playback, then the realign
    trial_start_slot = start_slot;
    trial_length = length;
    watch_off_grid = 0;
    for (int k = 0; k < WATCH_FRAMES; k++) watch_seen[k] = 1'b0;
    watch_from = target_load - 6;
    watch_until = target_load - 6 + 3 * (frames - 1);
    if (steady) start_playback_fast(play_edge, start_slot, length, marker_slot);
    else fast_pulse(1, play_edge);
    watch_on = 1'b1;
    expect_realign(-1, -1);
    fast_pulse(2, realign_edge);
    wait_aligned(3 * 3 * ORBIT + 200, name);
    wait_edge(watch_until + SOURCE_TO_FRAME + 6);
    watch_on = 1'b0;
    reg_read(ADDR_STATUS, status);
    if (status[ST_PLAYBACK_RUNNING]) command(CMD_PLAYBACK_STOP);
    if (status[ST_PLAYBACK_REFUSED]) reg_write_check(ADDR_STATUS, 32'd1 << ST_PLAYBACK_REFUSED);
    playback_on = 1'b0;
    traffic(4);

    // Judgement
    miss = watch_off_grid != 0 || status[ST_PLAYBACK_RUNNING] !== 1'b0 || status[ST_PLAYBACK_REFUSED] !== 1'b0;
    expected_frames = "";
    seen_frames = "";
    for (int k = 0; k < frames; k++) begin
      expected_frames = {expected_frames, " ", watch_entry(expect_valid[k], expect_source[k], expect_count[k])};
      seen_frames = {seen_frames, " ", watch_seen_entry(k)};
      if (!watch_seen[k] || (watch_valid[k] === 1'b1) !== expect_valid[k]) miss = 1'b1;
      else if (expect_valid[k] && watch_source[k] != expect_source[k]) miss = 1'b1;
      else if (expect_count[k] >= 0 && int'(watch_count[k]) != expect_count[k]) miss = 1'b1;
    end
    $display("TRIAL %s: %s playback, fast_realign at %0d, realigning from %0d, load at %0d | expected: frames from load %0d%s, STATUS[6] 0 [9] 0 | seen: frames%s, %0d off the grid, STATUS[6] %b [9] %b | %s",
             name, steady ? "steady" : "staged", realign_edge, rise_edge, target_load, watch_from, expected_frames,
             seen_frames, watch_off_grid, status[ST_PLAYBACK_RUNNING], status[ST_PLAYBACK_REFUSED],
             miss ? "MISS" : "PASS");
    trials++;
    if (miss) missed++;
  endtask

  // Steady playback and a playback whose first crossing is staged, each against realigns that start
  // in the clock before a load, the clock of the load and the clock after it
  task automatic test_realign_against_playback();
    logic [31:0] marker_row;
    int marker_slot;
    int start_slot;
    int missed;
    int trials;
    string name;
    string names [3] = '{"before_load", "at_load", "after_load"};

    reg_read(ADDR_MARKER_ROW, marker_row);
    marker_slot = marker_row[8] ? int'(marker_row[7:0]) : -1;
    start_slot = (int'(marker_row[7:0]) + 5) % CAPTURE_SLOTS;
    for (int k = 0; k < 6; k++) begin
      if (!played_known((start_slot + k) % CAPTURE_SLOTS)) fail($sformatf("slot %0d not captured", start_slot + k));
    end
    reg_write_check(ADDR_PLAYBACK_START, start_slot);
    reg_write_check(ADDR_PLAYBACK_LENGTH, 6);

    missed = 0;
    trials = 0;
    for (int steady = 1; steady >= 0; steady--) begin
      for (int alignment = -1; alignment <= 1; alignment++) begin
        name = $sformatf("realign_%s_%s_playback", names[alignment + 1], either(steady[0], "steady", "staged"));
        realign_play_trial(name, steady[0], alignment, start_slot, 6, marker_slot, missed, trials);
      end
    end
    if (missed > 0) fail($sformatf("realign against playback: %0d of %0d trials missed", missed, trials));
    traffic(8);
  endtask

  // Playback that stops a capture of the stretched crossing
  // The register file judges a capture start in the clock that raises access_valid (edge A) and the
  // capture unit takes it one clock later. The start is refused while the realign still runs, so the
  // earliest accepted start has A one clock after the collection (c = A - 1). That start takes the
  // crossing loaded at c + 3, which only a strobe move of 1 leaves unloaded so late, and a fast_playback
  // at c + 4 then meets the capture's write. A move of 2 would need the start one clock earlier, which
  // the port refuses.
  // The request is placed from the clk and sc_clk edge times: the front end flips its toggle at the
  // second sc_clk edge that sees reg_req, and access_valid loads at the third clk edge after the first
  // one past that toggle. Orbit markers do not recur often enough for a request placed on sc_clk edges
  // to meet one, so every lane marks an extra crossing halfway between two orbit markers, and the
  // realign takes that one.
  // Simulation time in picoseconds. $realtime goes through a variable, since Verilator drops its
  // fraction of a nanosecond when it stands inside the conversion.
  function automatic longint time_ps();
    realtime now;
    now = $realtime;
    return longint'(now * 1000.0);
  endfunction

  function automatic longint access_edge_for(longint raise_ps);
    longint period_ps;
    longint toggle_ps;
    period_ps = longint'(period_ns * 1000.0);
    toggle_ps = raise_ps + longint'(1.5 * SC_PERIOD_NS * 1000.0);
    if ((toggle_ps + period_ps / 2) % period_ps == 0) return -1;
    return (toggle_ps + period_ps / 2) / period_ps + 1 + 3;
  endfunction

  task automatic capture_stretch_trial(string name, int move, int start_slot, int length, int marker_slot,
                                       inout int missed, inout int trials);
    longint now_ps;
    longint raise_ps;
    longint access_edge;
    longint marker;
    longint collection;
    longint play_edge;
    longint first_load;
    longint rule_load;
    longint played_load;
    longint load;
    logic [31:0] status;
    logic [31:0] rdata;
    logic error;
    logic acked;
    int latest_delay;
    int frames;
    int expect_slot [TRIAL_FRAMES];
    logic [3:0] expect_count [TRIAL_FRAMES];
    logic [3:0] count;
    logic restart;
    logic rewritten;
    logic [31:0] rows [$];
    logic miss;
    string expected_frames;
    string seen_frames;

    set_strobe_move(move, name);
    traffic(4);

    // Request time, and the extra marker that puts the collection on its access edge
    latest_delay = lane_clock_delay(latest_of(enabled_lanes));
    @(negedge sc_clk);
    now_ps = time_ps();
    access_edge = -1;
    for (int j = 6; j < 200 && access_edge < 0; j++) begin
      raise_ps = now_ps + longint'(j * SC_PERIOD_NS * 1000.0);
      access_edge = access_edge_for(raise_ps);
      if (access_edge < 0) continue;
      marker = access_edge - 5 - latest_delay;
      if (marker % 3 != 0 || (marker / 3) % ORBIT < 12 || (marker / 3) % ORBIT > 20) access_edge = -1;
    end
    marker = marker / 3;
    collection = last_write(marker) + 1;
    for (int n = 0; n < LANE_COUNT; n++) fault[fault_key(n, marker)] = FAULT_MARKER;
    play_edge = collection + 5 - move;
    first_load = collection + 7;
    rule_load = first_load;
    while (rule_load < play_edge + PLAYBACK_START_DELAY) rule_load += 3;
    played_load = rule_load + 3;

    // Expected frames from the realign's first crossing on
    frames = 2 * length + 2;
    count = 4'd2;
    for (int k = 0; k < frames; k++) begin
      load = first_load + 3 * k;
      if (load >= played_load) begin
        expect_slot[k] = (start_slot + int'((load - played_load) / 3) % length) % CAPTURE_SLOTS;
        restart = expect_slot[k] == marker_slot;
      end else begin
        expect_slot[k] = FROM_LANES;
        restart = stream_marker(latest_of(enabled_lanes), marker + 2 + k);
      end
      if (k > 0) count = restart ? 4'd0 : count + 4'd1;
      expect_count[k] = count;
    end

    // Realign, capture start in the clock after the collection, fast_playback while capture writes
    trial_first_load = first_load;
    trial_start_slot = start_slot;
    trial_length = length;
    trial_first_start = -1;
    trial_first_source = FROM_NOTHING;
    trial_first_played = -1;
    trial_off_grid = 0;
    for (int k = 0; k < TRIAL_FRAMES; k++) trial_seen_slot[k] = FROM_NOTHING;
    playback_start_slot = start_slot;
    playback_slots = length;
    playback_marker_slot = marker_slot;
    trial_watch = 1'b1;
    expect_realign(-1, marker + 2);
    fork
      fast_pulse(2, first_write(marker) - 14);
      begin
        while (time_ps() < raise_ps) @(negedge sc_clk);
        reg_access(1'b1, ADDR_COMMAND, 32'd1 << CMD_CAPTURE_START, rdata, error, acked, 1'b1);
      end
      begin
        wait_edge(play_edge - 3);
        fast_pulse(1, play_edge);
      end
    join
    wait_aligned(3 * 3 * ORBIT + 200, name);
    wait_edge(first_load + 3 * frames + 6);
    reg_read(ADDR_STATUS, status);
    command(CMD_PLAYBACK_STOP);
    traffic(8);
    trial_watch = 1'b0;
    playback_on = 1'b0;
    sram_read_rows(0, 0, 1, rows);
    rewritten = !row_known[0][0] || rows[0] !== row_image[0][0];
    for (int n = 0; n < 8; n++) begin
      for (int r = 0; r < 3; r++) row_known[n][r] = 1'b0;
    end

    // Judgement
    miss = !acked || error !== 1'b0 || !rewritten || last_stretch != move ||
           trial_first_start != first_load + SOURCE_TO_FRAME || trial_first_played != played_load ||
           trial_off_grid != 0 || status[ST_PLAYBACK_RUNNING] !== 1'b1 || status[ST_PLAYBACK_REFUSED] !== 1'b0 ||
           status[ST_CAPTURE_RUNNING] !== 1'b0;
    expected_frames = "";
    seen_frames = "";
    for (int k = 0; k < frames; k++) begin
      expected_frames = {expected_frames, " ", trial_entry(expect_slot[k], expect_count[k])};
      seen_frames = {seen_frames, " ", trial_entry(trial_seen_slot[k], trial_seen_count[k])};
      if (trial_seen_slot[k] != expect_slot[k] || trial_seen_count[k] !== expect_count[k]) miss = 1'b1;
    end
    $display("TRIAL %s: move %0d, collection at %0d, capture start taken at %0d, fast_playback at %0d | expected: capture start without reg_error, slot 0 rewritten, first played load %0d (six-clock rule %0d), frames%s, STATUS[3] 0 [6] 1 [9] 0 | seen: reg_error %b, slot 0 %s, move %0d, first played load %0d, frames%s, %0d off the grid, STATUS[3] %b [6] %b [9] %b | %s",
             name, move, collection, access_edge, play_edge, played_load, rule_load, expected_frames, error,
             either(rewritten, "rewritten", "unchanged"), last_stretch, trial_first_played, seen_frames, trial_off_grid,
             status[ST_CAPTURE_RUNNING], status[ST_PLAYBACK_RUNNING], status[ST_PLAYBACK_REFUSED],
             either(miss, "MISS", "PASS"));
    trials++;
    if (miss) missed++;
  endtask

  task automatic test_capture_in_stretch();
    logic [31:0] marker_row;
    int marker_slot;
    int start_slot;
    int missed;
    int trials;
    reg_read(ADDR_MARKER_ROW, marker_row);
    marker_slot = marker_row[8] ? int'(marker_row[7:0]) : -1;
    start_slot = (int'(marker_row[7:0]) + 5) % CAPTURE_SLOTS;
    if (start_slot < 3) start_slot = 3;
    reg_write_check(ADDR_PLAYBACK_START, start_slot);
    reg_write_check(ADDR_PLAYBACK_LENGTH, 6);
    missed = 0;
    trials = 0;
    capture_stretch_trial("capture_in_stretch_move1", 1, start_slot, 6, marker_slot, missed, trials);
    if (missed > 0) fail($sformatf("playback after a capture of the stretched crossing: %0d of %0d trials missed",
                                   missed, trials));
    traffic(8);
  endtask

  // Playback while the lanes are not aligned
  // Played frames are valid then, with the crossing count going on from the value that CROSSING_COUNT
  // holds and restarting at the marker slot when MARKER_ROW is valid. Frames from the lanes stay
  // invalid, before playback and after its stop. The load grid is taken from the monitor, since after
  // rst_n the strobe runs at its reset phase.
  function automatic longint load_on_grid(longint at_edge);
    longint base;
    base = frame_start - SOURCE_TO_FRAME;
    return at_edge + ((base - at_edge) % 3 + 3) % 3;
  endfunction

  function automatic string record_entry(longint load);
    if (!record_valid.exists(load)) return "-";
    return watch_entry(record_valid[load], record_source[load], int'(record_count[load]));
  endfunction

  task automatic unaligned_play_trial(string name, string setting, string expected_before, string seen_before,
                                      logic before_ok, int expected_held, int start_slot, int length,
                                      int marker_slot, inout int missed, inout int trials);
    logic [31:0] held;
    logic [31:0] status;
    logic [31:0] stopped;
    longint alignments_then;
    longint play_edge;
    longint first_load;
    longint stop_request;
    longint after_stop;
    longint load;
    int frames;
    int slot;
    int invalid_played;
    logic [3:0] count;
    logic miss;
    string expected_frames;
    string seen_frames;
    string expected_after;
    string seen_after;
    string entry;

    reg_write_check(ADDR_PLAYBACK_START, start_slot);
    reg_write_check(ADDR_PLAYBACK_LENGTH, length);
    for (int k = 0; k < length; k++) begin
      if (!played_known((start_slot + k) % CAPTURE_SLOTS)) begin
        fail($sformatf("%s: slot %0d not captured", name, (start_slot + k) % CAPTURE_SLOTS));
      end
    end
    reg_read(ADDR_CROSSING_COUNT, held);
    if (monitor_state != MON_TRACK) fail($sformatf("%s: monitor does not track the frames", name));

    // Playback, every frame recorded by its load
    alignments_then = alignments;
    play_edge = cycle + 12;
    first_load = load_on_grid(play_edge + PLAYBACK_START_DELAY);
    frames = 2 * length + 2;
    trial_start_slot = start_slot;
    trial_length = length;
    record_valid.delete();
    record_source.delete();
    record_count.delete();
    record_on = 1'b1;
    model_count = held[11:0];
    start_playback_fast(play_edge, start_slot, length, marker_slot);
    wait_edge(first_load + 3 * frames + SOURCE_TO_FRAME + 3);
    reg_read(ADDR_STATUS, status);

    // Stop, then frames from the lanes again
    stop_playback_command();
    stop_request = request_edge;
    after_stop = load_on_grid(cycle + 3);
    wait_edge(after_stop + 3 * 6 + SOURCE_TO_FRAME + 3);
    record_on = 1'b0;
    reg_read(ADDR_STATUS, stopped);

    // Judgement
    miss = !before_ok || (expected_held >= 0 && int'(held[11:0]) != expected_held) ||
           alignments != alignments_then || status[ST_ALIGNED] !== 1'b0 ||
           status[ST_PLAYBACK_RUNNING] !== 1'b1 || status[ST_PLAYBACK_REFUSED] !== 1'b0 ||
           stopped[ST_ALIGNED] !== 1'b0 || stopped[ST_PLAYBACK_RUNNING] !== 1'b0;
    expected_frames = " x x";
    seen_frames = {" ", record_entry(first_load - 6), " ", record_entry(first_load - 3)};
    if (record_entry(first_load - 6) != "x" || record_entry(first_load - 3) != "x") miss = 1'b1;
    count = held[3:0];
    for (int k = 0; k < frames; k++) begin
      load = first_load + 3 * k;
      slot = (start_slot + k % length) % CAPTURE_SLOTS;
      count = slot == marker_slot ? 4'd0 : count + 4'd1;
      entry = watch_entry(1'b1, slot, int'(count));
      expected_frames = {expected_frames, " ", entry};
      seen_frames = {seen_frames, " ", record_entry(load)};
      if (record_entry(load) != entry) miss = 1'b1;
    end
    invalid_played = 0;
    for (load = first_load; load < stop_request; load += 3) begin
      if (!record_valid.exists(load) || !record_valid[load]) invalid_played++;
    end
    if (invalid_played != 0) miss = 1'b1;
    expected_after = "";
    seen_after = "";
    for (int k = 0; k < 6; k++) begin
      expected_after = {expected_after, " x"};
      seen_after = {seen_after, " ", record_entry(after_stop + 3 * k)};
      if (record_entry(after_stop + 3 * k) != "x") miss = 1'b1;
    end
    $display("TRIAL %s: %s, fast_playback at %0d, start slot %0d, length %0d, marker slot %s | expected: %s, CROSSING_COUNT %s, frames from load %0d%s, none invalid or missing up to the stop request at %0d, frames after the stop from load %0d%s, no alignment, STATUS[0] 0 [6] 1 [9] 0 while playing, [0] 0 [6] 0 after the stop | seen: %s, CROSSING_COUNT %0d, frames%s, %0d invalid or missing up to the stop request, frames after the stop%s, %0d alignments, STATUS[0] %b [6] %b [9] %b while playing, [0] %b [6] %b after the stop | %s",
             name, setting, play_edge, start_slot, length, marker_slot < 0 ? "none" : $sformatf("%0d", marker_slot),
             expected_before, expected_held < 0 ? "any" : $sformatf("%0d", expected_held), first_load - 6,
             expected_frames, stop_request, after_stop, expected_after, seen_before, held[11:0], seen_frames,
             invalid_played, seen_after, alignments - alignments_then, status[ST_ALIGNED], status[ST_PLAYBACK_RUNNING],
             status[ST_PLAYBACK_REFUSED], stopped[ST_ALIGNED], stopped[ST_PLAYBACK_RUNNING], either(miss, "MISS", "PASS"));
    trials++;
    if (miss) missed++;
  endtask

  // A failed realign, then rst_n, each followed by a playback and its stop. The block then trains and
  // realigns again.
  task automatic test_playback_unaligned();
    logic [31:0] marker_row;
    logic [31:0] status;
    logic [31:0] locked;
    logic [31:0] rdata;
    logic error;
    logic acked;
    longint marker;
    longint k;
    longint alignments_then;
    int early;
    int early_delay;
    int marker_slot;
    int start_slot;
    int missed;
    int trials;
    logic before_ok;
    string seen_before;

    // Six known slots around the stored marker slot, away from slot 0, which capture_in_stretch wrote again
    reg_read(ADDR_MARKER_ROW, marker_row);
    marker_slot = marker_row[8] ? int'(marker_row[7:0]) : -1;
    if (marker_slot < 0) start_slot = 5;
    else if (marker_slot < 3) start_slot = 1;
    else if (marker_slot > CAPTURE_SLOTS - 4) start_slot = CAPTURE_SLOTS - 6;
    else start_slot = marker_slot - 2;
    missed = 0;
    trials = 0;

    // Lane 12 moves to 26 clocks ahead of lane 5 while it is disabled, and locks again there
    early = 12;
    early_delay = bit_delay[early];
    lane_enable_write(24'hFF_FFFF & ~(24'd1 << early));
    k = newest_crossing() + 3;
    for (int i = 0; i < 16; i++) fault[fault_key(early, k + i)] = FAULT_DEAD;
    train_from[early] = k + 16;
    train_until[early] = k + 40;
    while (crossing_in_flight(early) < k + 2) @(posedge clk);
    set_lane(early, lane_clock_delay(5) - 26, $urandom_range(0, 11));
    while (crossing_in_flight(early) < k + 44) @(posedge clk);
    reg_read(ADDR_LANE_LOCKED, locked);
    if (locked[early] !== 1'b1) fail($sformatf("lane %0d did not lock again 26 clocks ahead of lane 5", early));
    lane_enable_write(24'hFF_FFFF);

    // Realign that fails on the spread, with strobe and read pointers kept
    alignments_then = alignments;
    marker = next_marker_after(cycle + 30);
    expect_realign(first_write(marker) + 16, -1);
    fast_pulse(2, first_write(marker) - 14);
    wait_edge(last_write(marker + ORBIT) + 60);
    reg_read(ADDR_STATUS, status);
    lanes_unaligned = 1'b1;
    before_ok = status[ST_ALIGNED] === 1'b0 && status[ST_REALIGNING] === 1'b0 && status[ST_DESKEW_ERROR] === 1'b1 &&
                alignments == alignments_then && !aligned && idle_since_realign == 0;
    seen_before = $sformatf("realign with spread %0d: STATUS[0] %b [1] %b [7] %b, %0d alignments, strobe moved by %0d",
                            spread_of(enabled_lanes), status[ST_ALIGNED], status[ST_REALIGNING],
                            status[ST_DESKEW_ERROR], alignments - alignments_then, idle_since_realign);
    unaligned_play_trial("playback_unaligned_failed_realign", "after a failed realign",
                         "realign with spread 26: STATUS[0] 0 [1] 0 [7] 1, 0 alignments, strobe moved by 0",
                         seen_before, before_ok, -1, start_slot, 6, marker_slot, missed, trials);

    // rst_n alone while the lanes send data, so that no lane locks and no realign starts. The SRAMs
    // keep their rows, and MARKER_ROW resets, so the old marker slot must not restart the count.
    @(negedge sc_clk);
    rst_n = 1'b0;
    #(RESET_NS);
    rst_n = 1'b1;
    bit_delay[early] = early_delay;
    sc_cycles(4);
    error = 1'b1;
    for (int i = 0; i < 8 && error; i++) reg_access(1'b0, ADDR_ID, '0, rdata, error, acked);
    if (error) fail("register port still refuses requests after rst_n");
    reg_read(ADDR_MARKER_ROW, marker_row);
    reg_read(ADDR_LANE_LOCKED, locked);
    reg_read(ADDR_STATUS, status);
    before_ok = marker_row[8] === 1'b0 && locked[23:0] === 24'd0 && status[ST_ALIGNED] === 1'b0 &&
                status[ST_REALIGNING] === 1'b0;
    seen_before = $sformatf("MARKER_ROW %03h, LANE_LOCKED %06h, STATUS[0] %b [1] %b", marker_row[8:0], locked[23:0],
                            status[ST_ALIGNED], status[ST_REALIGNING]);
    unaligned_play_trial("playback_unaligned_after_reset", "after rst_n before any realign",
                         "MARKER_ROW valid bit 0, LANE_LOCKED 000000, STATUS[0] 0 [1] 0", seen_before, before_ok, 0,
                         start_slot, 6, -1, missed, trials);

    // Training and a realign from the reset state
    lanes_unaligned = 1'b0;
    for (int n = 0; n < LANE_COUNT; n++) start_training(n, newest_crossing() + 1);
    align_lanes(8);
    traffic(8);
    if (missed > 0) fail($sformatf("playback while the lanes are not aligned: %0d of %0d trials missed", missed,
                                   trials));
  endtask

  // Register port: requests in flight across a reset of one domain
  task automatic reset_request(logic main_domain, int offset_clocks, int parity);
    logic [31:0] rdata;
    logic [31:0] address;
    logic error;
    logic acked;
    logic [11:0] base;
    longint plain_latency;
    longint release_sc_edge;
    base = 12'($urandom_range(0, 1000));
    reg_write_check(ADDR_SRAM_ADDR, 32'(base));
    plain_latency = ack_sc_edge - request_sc_edge;
    if (parity) reg_read_check(ADDR_ID, BLOCK_ID);
    fork
      begin
        reg_access(1'b1, ADDR_SRAM_DATA, 32'hC0DE_0000 | offset_clocks, rdata, error, acked);
        if (main_domain && acked && !error && cycle > request_edge + 2 * 12 + offset_clocks) begin
          // acknowledged before the reset reached it
        end
      end
      begin
        @(posedge sc_clk);
        clocks(offset_clocks);
        #1.0;
        if (main_domain) rst_n = 1'b0;
        else sc_rst_n = 1'b0;
        if (verbose) $display("%s asserted at %0t, offset %0d", main_domain ? "rst_n" : "sc_rst_n", $time, offset_clocks);
        #(RESET_NS);
        if (main_domain) rst_n = 1'b1;
        else sc_rst_n = 1'b1;
        release_sc_edge = sc_edges;
      end
    join
    while (!(main_domain ? rst_n : sc_rst_n)) @(posedge sc_clk);

    // Access in the first sc_clk cycle after the reset ends
    reg_access(1'b0, ADDR_SRAM_ADDR, '0, address, error, acked, 1'b1);
    if (!acked) fail("no acknowledge for the first access after reset");
    if (!main_domain && error) fail("first access after sc_rst_n refused");

    // The release passes two flops, so the third sc_clk edge after it is the first to sample reg_req.
    if (!main_domain && acked && ack_sc_edge != release_sc_edge + 2 + plain_latency) begin
      fail($sformatf("first access after sc_rst_n acknowledged %0d sc_clk edges after the release, expected %0d",
                     ack_sc_edge - release_sc_edge, 2 + plain_latency));
    end
    if (main_domain) begin
      while (error) reg_access(1'b0, ADDR_SRAM_ADDR, '0, address, error, acked);
      if (address[11:0] !== 12'd0) fail($sformatf("SRAM_ADDR %03h after the main reset, expected 0", address[11:0]));
      reg_read_check(ADDR_LANE_ENABLE, 32'hFF_FFFF);
      reg_read_check(ADDR_CAPTURE_POST, 32'd85);
    end else begin
      if (address[11:0] !== base && address[11:0] !== base + 12'd1) begin
        fail($sformatf("SRAM_ADDR %03h after sc_rst_n at offset %0d, expected %03h or %03h", address[11:0],
                       offset_clocks, base, base + 12'd1));
      end
      reg_read_check(ADDR_ID, BLOCK_ID);
    end
  endtask

  task automatic test_sc_reset();
    randomize_lanes($urandom_range(1, 24), $urandom_range(0, LANE_COUNT - 1));
    random_start();
    align_lanes();
    reg_write_check(ADDR_CAPTURE_POST, 32'd33);
    for (int offset = 0; offset < 80; offset += (offset < 16 ? 1 : 5)) begin
      reset_request(1'b0, offset, offset % 2);
    end
    reg_read_check(ADDR_CAPTURE_POST, 32'd33);
    reg_read_check(ADDR_LANE_ENABLE, 32'hFF_FFFF);
    if (!aligned) fail("traffic disturbed by sc_rst_n");
    print_latency();
  endtask

  task automatic test_main_reset();
    randomize_lanes($urandom_range(1, 24), $urandom_range(0, LANE_COUNT - 1));
    random_start();
    align_lanes();
    reg_write_check(ADDR_CAPTURE_POST, 32'd33);
    for (int offset = 0; offset < 80; offset += (offset < 16 ? 1 : 5)) begin
      reset_request(1'b1, offset, offset % 2);
    end
    // Realign from training once more
    for (int n = 0; n < LANE_COUNT; n++) start_training(n, newest_crossing() + 1);
    align_lanes(8);
    traffic(10);
    print_latency();
  endtask

  // Both resets at their minimum length at each sc_clk cycle of a transfer
  task automatic test_both_reset();
    logic [31:0] rdata;
    logic error;
    logic acked;
    randomize_lanes($urandom_range(1, 24), $urandom_range(0, LANE_COUNT - 1));
    random_start();
    align_lanes();
    for (int step = 0; step < 10; step++) begin
      reg_write_check(ADDR_CAPTURE_POST, 32'd40 + step);
      if (step % 2) reg_read_check(ADDR_ID, BLOCK_ID);
      fork
        reg_access(1'b1, ADDR_SRAM_ADDR, 32'h155, rdata, error, acked);
        begin
          @(posedge sc_clk);
          sc_cycles(step);
          #($urandom_range(1, 90) * 1.0);
          rst_n = 1'b0;
          sc_rst_n = 1'b0;
          #(RESET_NS);
          rst_n = 1'b1;
          sc_rst_n = 1'b1;
        end
      join
      while (!sc_rst_n) @(posedge sc_clk);
      reg_access(1'b0, ADDR_CAPTURE_POST, '0, rdata, error, acked, 1'b1);
      if (!acked) fail("no acknowledge for the first access after both resets");
      while (acked && error) reg_access(1'b0, ADDR_CAPTURE_POST, '0, rdata, error, acked);
      if (rdata !== 32'd85) fail($sformatf("CAPTURE_POST %0d after both resets, expected 85", rdata));
      reg_read_check(ADDR_SRAM_ADDR, 32'd0);
    end
    for (int n = 0; n < LANE_COUNT; n++) start_training(n, newest_crossing() + 1);
    align_lanes(8);
    traffic(10);
    print_latency();
  endtask

  // Markers on the given lanes at a crossing away from the orbit markers
  task automatic extra_markers(logic [23:0] lanes);
    longint k;
    k = newest_crossing() + 4;
    if (k % ORBIT < 2 || k % ORBIT > ORBIT - 2) k += 4;
    for (int n = 0; n < LANE_COUNT; n++) begin
      if (lanes[n]) fault[fault_key(n, k)] = FAULT_MARKER;
    end
    traffic(int'(k - newest_crossing()) + 10);
  endtask

  // Two crossings with markers on runs of (enabled + 1) / 2 enabled lanes. With an odd number of
  // enabled lanes every lane is once a marked lane without which the counter would not restart,
  // and with an even number once an unmarked lane without which it would.
  task automatic marker_majority();
    logic [23:0] lanes;
    int size;
    int lane;
    size = ($countones(enabled_lanes) + 1) / 2;
    lane = 0;
    repeat (2) begin
      lanes = '0;
      while ($countones(lanes) < size) begin
        if (enabled_lanes[lane]) lanes[lane] = 1'b1;
        lane = (lane + 1) % LANE_COUNT;
      end
      extra_markers(lanes);
    end
  endtask

  // Read CROSSING_COUNT while a realign holds the counter
  // The realign starts the given number of crossings after a marker crossing of count 0. Markers are
  // held back for three orbits from there, so that the count stands until the read is done.
  task automatic read_held_count(longint marker, int distance, output longint resumed);
    longint at_edge;
    longint limit;
    logic [31:0] value;
    resumed = ORBIT * (floor_div(marker + distance, ORBIT) + 3);
    marker_pause_from = marker + 1;
    marker_pause_until = resumed;
    at_edge = end_edge(latest_lane, marker + distance);
    expect_realign(at_edge + 30, resumed + 2);
    fast_pulse(2, at_edge);
    limit = cycle + 60;
    while (aligned && cycle < limit) @(posedge clk);
    reg_read(ADDR_CROSSING_COUNT, value);
    if (value !== 32'(model_count)) begin
      fail($sformatf("CROSSING_COUNT %03h while a realign holds it, expected %03h", value, model_count));
    end
    wait_aligned(3 * 4 * ORBIT + 200, $sformatf("after holding count %0d", model_count));
  endtask

  // Parity, loss of lock, a lane that never locks, wrong markers, the marker majority and the counter
  task automatic test_errors();
    longint k;
    longint marker;
    logic [31:0] rdata;
    int bad_lane;
    int silent_lane;
    randomize_lanes($urandom_range(1, 24), $urandom_range(0, LANE_COUNT - 1));

    // Lane that never locks
    silent_lane = $urandom_range(0, LANE_COUNT - 1);
    silent[silent_lane] = 1'b1;
    random_start();
    clocks(3 * 40);
    reg_read_check(ADDR_LANE_LOCKED, 32'hFF_FFFF & ~(32'd1 << silent_lane), 32'hFF_FFFF);
    void'(start_data());
    traffic(2 * ORBIT);
    if (aligned) fail("block aligned with a lane that never locks");
    expect_realign(-1, -1);
    lane_enable_write(24'hFF_FFFF & ~(24'd1 << silent_lane));
    wait_aligned(3 * 3 * ORBIT + 300, "after disabling the lane that never locks");
    traffic(4);

    // Parity errors: sticky bits, data unchanged
    bad_lane = (silent_lane + 1 + $urandom_range(0, 22)) % LANE_COUNT;
    k = newest_crossing() + 3;
    fault[fault_key(bad_lane, k)] = FAULT_PARITY;
    fault[fault_key(bad_lane, k + 5)] = FAULT_PARITY;
    traffic(12);
    reg_read_check(ADDR_PARITY_ERROR, 32'd1 << bad_lane, 32'hFF_FFFF);
    status_check(ST_PARITY_ANY, 1'b1, "any parity error");
    reg_write_check(ADDR_PARITY_ERROR, 32'd1 << bad_lane);
    reg_read_check(ADDR_PARITY_ERROR, 32'd0, 32'hFF_FFFF);
    status_check(ST_PARITY_ANY, 1'b0, "any parity error after clear");

    // Three bad sync headers keep the lock, four lose it
    k = newest_crossing() + 3;
    for (int i = 0; i < 3; i++) fault[fault_key(bad_lane, k + i)] = FAULT_SYNC;
    if (verbose) $display("three bad sync headers on lane %0d from crossing %0d", bad_lane, k);
    set_lane_view(bad_lane, k, VIEW_ANY);
    set_lane_view(bad_lane, k + 3, VIEW_ON);
    traffic(20);
    reg_read_check(ADDR_LANE_LOCKED, 32'hFF_FFFF & ~(32'd1 << silent_lane), 32'hFF_FFFF);
    k = newest_crossing() + 3;
    if (k % ORBIT > ORBIT - 8) k += 8;
    for (int i = 0; i < 4; i++) fault[fault_key(bad_lane, k + i)] = FAULT_SYNC;
    if (verbose) $display("four bad sync headers on lane %0d from crossing %0d", bad_lane, k);
    set_lane_view(bad_lane, k, VIEW_ANY);
    set_lane_view(bad_lane, k + 5, VIEW_OFF);
    traffic(20);
    reg_read_check(ADDR_LANE_LOCKED, 32'hFF_FFFF & ~(32'd1 << silent_lane) & ~(32'd1 << bad_lane), 32'hFF_FFFF);
    traffic(ORBIT + 4);
    status_check(ST_AGREEMENT_ERROR, 1'b1, "agreement error with an unlocked lane");

    // Relock on training: the block realigns by itself
    k = newest_crossing() + 2;
    start_training(bad_lane, k);
    set_lane_view(bad_lane, k, VIEW_ANY);
    expect_realign(-1, -1);
    traffic(12);
    train_until[bad_lane] = ORBIT * (floor_div(newest_crossing() + 4, ORBIT) + 1);
    set_lane_view(bad_lane, train_until[bad_lane], VIEW_ON);
    wait_aligned(3 * 3 * ORBIT + 300, "after the lane relocked");
    reg_write_check(ADDR_STATUS, 32'd1 << ST_AGREEMENT_ERROR);
    traffic(ORBIT + 4);
    status_check(ST_AGREEMENT_ERROR, 1'b0, "agreement error on clean traffic");

    // One lane with its marker on the wrong crossing
    k = ORBIT * (floor_div(newest_crossing(), ORBIT) + 1);
    for (int i = 0; i < 3; i++) begin
      fault[fault_key(bad_lane, k + i * ORBIT)] = FAULT_MARKER;
      fault[fault_key(bad_lane, k + i * ORBIT + 7)] = FAULT_MARKER;
    end
    traffic(3 * ORBIT);
    status_check(ST_AGREEMENT_ERROR, 1'b1, "agreement error with one wrong marker");

    // Marker majority with the silent lane disabled
    marker_majority();

    // The silent lane comes up and joins
    silent[silent_lane] = 1'b0;
    start_training(silent_lane, newest_crossing() + 1);
    traffic(12);
    train_until[silent_lane] = ORBIT * (floor_div(newest_crossing() + 4, ORBIT) + 1);
    while (newest_crossing() < train_until[silent_lane] + 2) @(posedge clk);
    lane_enable_write(24'hFF_FFFF);
    fast_realign_clean(marker);
    wait_aligned(3 * 3 * ORBIT + 200, "with every lane enabled");
    marker_majority();

    // Three dead frames on every lane keep every lock
    k = newest_crossing() + 3;
    if (k % ORBIT < 2 || k % ORBIT > ORBIT - 8) k += 8;
    for (int n = 0; n < LANE_COUNT; n++) begin
      for (int i = 0; i < 3; i++) fault[fault_key(n, k + i)] = FAULT_DEAD;
      set_lane_view(n, k, VIEW_ANY);
      set_lane_view(n, k + 3, VIEW_ON);
    end
    traffic(16);
    reg_read_check(ADDR_LANE_LOCKED, 32'hFF_FFFF, 32'hFF_FFFF);

    // Marker majority once more with another lane disabled
    lane_enable_write(24'hFF_FFFF & ~(24'd1 << ((silent_lane + 12) % LANE_COUNT)));
    marker_majority();
    lane_enable_write(24'hFF_FFFF);

    // Four dead frames on every lane drop every lock
    lanes_in_flux = 1'b1;
    expect_realign(-1, -1);
    k = newest_crossing() + 3;
    for (int n = 0; n < LANE_COUNT; n++) begin
      for (int i = 0; i < 4; i++) fault[fault_key(n, k + i)] = FAULT_DEAD;
    end
    traffic(16);
    reg_read_check(ADDR_LANE_LOCKED, 32'd0, 32'hFF_FFFF);
    reg_read_check(ADDR_PARITY_ERROR, 32'd0, 32'hFF_FFFF);

    // Training that slips by one bit every other frame never locks
    // Lane offsets 11, 9 and so on down to 1 put the matches at window offsets 1 and 0, 3 and 2, up to
    // 11 and 10. From window offset 0 the slipped frame would match in the next clock instead.
    slip_training = 1'b1;
    for (int n = 0; n < LANE_COUNT; n++) start_training(n, newest_crossing() + 1);
    for (int pair = 0; pair < 6; pair++) begin
      for (int n = 0; n < LANE_COUNT; n++) set_lane(n, lane_clock_delay(n), 11 - 2 * pair);
      traffic(10);
    end
    reg_read_check(ADDR_LANE_LOCKED, 32'd0, 32'hFF_FFFF);
    reg_read_check(ADDR_PARITY_ERROR, 32'd0, 32'hFF_FFFF);
    slip_training = 1'b0;
    clocks(30);
    marker = start_data();
    expected_first_valid = marker + 2;
    wait_aligned(3 * 3 * ORBIT + 200, "after the slipping training");
    traffic(4);

    // Crossing counter held near zero, then near the top of its twelve bits
    marker = next_marker_after(cycle + 30);
    read_held_count(marker, 4, marker);
    read_held_count(marker, 4090, marker);
    traffic(8);

    // Lock on exactly four training frames
    // Every lane loses lock on four bad sync headers and gets three training frames straight after
    // them, which leave it unlocked, and later exactly four, which lock it and start a realign.
    lanes_in_flux = 1'b1;
    expect_realign(-1, -1);
    k = newest_crossing() + 3;
    for (int n = 0; n < LANE_COUNT; n++) begin
      for (int i = 0; i < 4; i++) fault[fault_key(n, k + i)] = FAULT_SYNC;
      train_from[n] = k + 4;
      train_until[n] = k + 7;
    end
    traffic(24);
    reg_read_check(ADDR_LANE_LOCKED, 32'd0, 32'hFF_FFFF);
    k = newest_crossing() + 3;
    for (int n = 0; n < LANE_COUNT; n++) begin
      train_from[n] = k;
      train_until[n] = k + 4;
    end
    traffic(16);
    reg_read_check(ADDR_LANE_LOCKED, 32'hFF_FFFF, 32'hFF_FFFF);
    wait_aligned(3 * 3 * ORBIT + 200, "after four training frames");
    traffic(4);
    print_latency();
  endtask

  //--------------------------------------------------------------------------
  // Take clock of a register request

  // Register access with its take clock T measured from the port edges, as access_edge_for computes it
  task automatic timed_access(input logic write, input logic [11:0] addr, input logic [31:0] data,
                              output logic [31:0] rdata, output logic error, output logic acked,
                              output longint take_edge, input logic at_once = 1'b0);
    longint measured;
    measured = -1;
    fork
      reg_access(write, addr, data, rdata, error, acked, at_once);
      begin
        wait (reg_req === 1'b1);
        repeat (2) @(posedge sc_clk);
        @(posedge clk);
        @(negedge clk);
        measured = cycle + 3;
      end
    join
    take_edge = measured;
  endtask

  function automatic void start_record(logic lanes);
    record_valid.delete();
    record_source.delete();
    record_count.delete();
    /* verilator unroll_disable */
    for (int n = 0; n < LANE_COUNT; n++) record_lane[n].delete();
    record_lanes = lanes;
    record_on = 1'b1;
  endfunction

  function automatic string frame_state(longint load);
    if (!record_valid.exists(load)) return "missing";
    if (record_valid[load]) return "valid";
    return "invalid";
  endfunction

  function automatic int recorded_count(longint load);
    if (!record_count.exists(load)) return -1;
    return int'(record_count[load]);
  endfunction

  function automatic string load_name(longint load);
    if (load < 0) return "unknown";
    return $sformatf("%0d", load);
  endfunction

  function automatic string lane_name(longint found);
    if (found == LANE_ZERO) return "zero";
    if (found == LANE_UNKNOWN) return "unknown";
    if (found == LANE_UNMAPPED) return "unmapped";
    return $sformatf("%0d", found);
  endfunction

  // Load whose lane 0 cells an SRAM 0 row holds, among the valid frames loaded between two edges
  function automatic longint load_of_row(logic [31:0] value, longint from_edge, longint to_edge);
    for (longint start = to_edge + SOURCE_TO_FRAME; start >= from_edge + SOURCE_TO_FRAME; start--) begin
      if (source_cells.exists(start)) begin
        if (source_cells[start][31:0] == value) return start - SOURCE_TO_FRAME;
      end
    end
    return -1;
  endfunction

  //--------------------------------------------------------------------------
  // Realign against a running capture
  // A fast_realign sampled at edge s leaves the loads up to s + 2 to the crossings before it. Their frames
  // go out valid and capture writes them, and from s + 3 on frames are invalid and capture has stopped.
  // Each trial runs capture past a wrap and samples fast_realign two, one and zero edges ahead of a load,
  // which must then be the last valid frame and the newest slot, the one before CAPTURE_OLDEST, with the
  // 169 loads before it in the slots before that.
  task automatic realign_capture_trial(string name, int lead, inout int missed, inout int trials);
    logic [31:0] status;
    logic [31:0] oldest;
    logic [31:0] values [$];
    longint marker;
    longint last_load;
    longint realign_edge;
    longint expected_load [3];
    longint seen_load [3];
    int slots [3];
    logic miss;

    command(CMD_CAPTURE_START);
    traffic(200);
    marker = next_marker_after(cycle + 40);
    last_load = load_on_grid(first_write(marker) - 16);
    realign_edge = last_load - lead;
    start_record(1'b0);
    expect_realign(last_load + SOURCE_TO_FRAME, marker + 2);
    fast_pulse(2, realign_edge);
    wait_aligned(3 * 3 * ORBIT + 200, name);
    record_on = 1'b0;
    reg_read(ADDR_STATUS, status);
    reg_read(ADDR_CAPTURE_OLDEST, oldest);

    // Newest slot, the one before it and the oldest, each named by the load whose lane 0 cells it holds
    slots[0] = (int'(oldest[7:0]) + 2 * CAPTURE_SLOTS - 1) % CAPTURE_SLOTS;
    slots[1] = (int'(oldest[7:0]) + 2 * CAPTURE_SLOTS - 2) % CAPTURE_SLOTS;
    slots[2] = int'(oldest[7:0]) % CAPTURE_SLOTS;
    expected_load[0] = last_load;
    expected_load[1] = last_load - 3;
    expected_load[2] = last_load - 3 * (CAPTURE_SLOTS - 1);
    /* verilator unroll_disable */
    for (int i = 0; i < 3; i++) begin
      sram_read_rows(0, 3 * slots[i], 1, values);
      seen_load[i] = load_of_row(values[0], last_load - 3 * (CAPTURE_SLOTS + 40), last_load + 30);
    end

    miss = oldest[8] !== 1'b1 || status[ST_CAPTURE_RUNNING] !== 1'b0 || status[ST_CAPTURE_DONE] !== 1'b1 ||
           frame_state(last_load) != "valid" || frame_state(last_load + 3) != "invalid";
    for (int i = 0; i < 3; i++) begin
      if (seen_load[i] != expected_load[i]) miss = 1'b1;
    end
    $display("TRIAL %s: capture wrapped, fast_realign at %0d, last load of the old crossings at %0d | expected: frame of load %0d valid, of load %0d invalid, CAPTURE_OLDEST wrapped, newest slot load %0d, slot before it load %0d, oldest slot load %0d, STATUS[3] 0 [5] 1 | seen: frames %s and %s, CAPTURE_OLDEST %03h, slot %0d load %s, slot %0d load %s, slot %0d load %s, STATUS[3] %b [5] %b | %s",
             name, realign_edge, last_load, last_load, last_load + 3, expected_load[0], expected_load[1],
             expected_load[2], frame_state(last_load), frame_state(last_load + 3), oldest[8:0], slots[0],
             load_name(seen_load[0]), slots[1], load_name(seen_load[1]), slots[2], load_name(seen_load[2]),
             status[ST_CAPTURE_RUNNING], status[ST_CAPTURE_DONE], either(miss, "MISS", "PASS"));
    trials++;
    if (miss) missed++;
  endtask

  task automatic test_realign_ends_capture();
    int missed;
    int trials;
    missed = 0;
    trials = 0;
    /* verilator unroll_disable */
    for (int lead = 2; lead >= 0; lead--) begin
      realign_capture_trial($sformatf("realign_ends_capture_last_load_at_s_plus_%0d", lead), lead, missed,
                            trials);
    end
    if (missed > 0) fail($sformatf("realign against a running capture: %0d of %0d trials missed", missed, trials));
    traffic(8);
  endtask

  //--------------------------------------------------------------------------
  // Capture started again while it runs
  // The restart is a capture start sampled at T + 1, so the first load after that edge goes to slot 0 and
  // the next one to slot 1, and CAPTURE_OLDEST and MARKER_ROW count the restarted capture alone. The stop
  // is written 150 clocks after the restart is acknowledged, long before the buffer wraps.
  task automatic capture_restart_trial(string name, int running, inout int missed, inout int trials);
    logic [31:0] rdata;
    logic [31:0] oldest;
    logic [31:0] marker_row;
    logic [31:0] values [$];
    logic error;
    logic acked;
    logic stop_error;
    logic stop_acked;
    logic rows_ok [2];
    longint take_edge;
    longint stop_edge;
    longint first_load;
    longint seen_load [2];
    int slot;
    int expected_marker;
    int late_marker;
    logic miss;
    string marker_text;

    command(CMD_CAPTURE_START);
    clocks(running);
    timed_access(1'b1, ADDR_COMMAND, 32'd1 << CMD_CAPTURE_START, rdata, error, acked, take_edge);
    clocks(150);
    timed_access(1'b1, ADDR_COMMAND, 32'd1 << CMD_CAPTURE_STOP, rdata, stop_error, stop_acked, stop_edge);
    traffic(4);
    reg_read(ADDR_CAPTURE_OLDEST, oldest);
    reg_read(ADDR_MARKER_ROW, marker_row);
    sram_read_rows(0, 0, 6, values);

    // Loads of the restarted capture and the slot of its last marker crossing. A marker crossing loaded
    // within three clocks of the stop's take clock may or may not be written, so its slot counts as well.
    first_load = load_after(take_edge + WRITE_TO_COMMAND_EDGE + SOURCE_TO_FRAME) - SOURCE_TO_FRAME;
    expected_marker = -1;
    late_marker = -1;
    slot = 0;
    for (longint load = first_load; load <= stop_edge + 3; load++) begin
      if (!source_cells.exists(load + SOURCE_TO_FRAME)) continue;
      if (source_restart[load + SOURCE_TO_FRAME]) begin
        if (load < stop_edge) expected_marker = slot;
        else late_marker = slot;
      end
      slot++;
    end
    /* verilator unroll_disable */
    for (int i = 0; i < 2; i++) begin
      seen_load[i] = load_of_row(values[3 * i], take_edge - running - 60, stop_edge + 30);
      rows_ok[i] = source_cells.exists(first_load + 3 * i + SOURCE_TO_FRAME);
      for (int j = 0; j < 3 && rows_ok[i]; j++) begin
        if (values[3 * i + j] !== source_cells[first_load + 3 * i + SOURCE_TO_FRAME][32 * j +: 32]) begin
          rows_ok[i] = 1'b0;
        end
      end
    end

    miss = !acked || !stop_acked || error !== 1'b0 || stop_error !== 1'b0 || oldest[8:0] !== 9'd0 || !rows_ok[0] ||
           !rows_ok[1];
    if (expected_marker >= 0 || late_marker >= 0) begin
      if (marker_row[8] !== 1'b1 ||
          (int'(marker_row[7:0]) != expected_marker && int'(marker_row[7:0]) != late_marker)) miss = 1'b1;
    end
    if (expected_marker >= 0 && late_marker >= 0) marker_text = $sformatf("%0d or %0d", expected_marker, late_marker);
    else if (expected_marker >= 0) marker_text = $sformatf("%0d", expected_marker);
    else if (late_marker >= 0) marker_text = $sformatf("%0d", late_marker);
    else marker_text = "any";
    $display("TRIAL %s: capture running for %0d clocks, started again at take clock %0d, stopped at take clock %0d | expected: reg_error 0, CAPTURE_OLDEST 000, slot 0 load %0d, slot 1 load %0d, MARKER_ROW slot %s valid | seen: reg_error %b, CAPTURE_OLDEST %03h, slot 0 load %s, slot 1 load %s, rows %s, MARKER_ROW %03h | %s",
             name, running, take_edge, stop_edge, first_load, first_load + 3, marker_text, error, oldest[8:0],
             load_name(seen_load[0]), load_name(seen_load[1]), either(rows_ok[0] && rows_ok[1], "equal", "differ"),
             marker_row[8:0], either(miss, "MISS", "PASS"));
    trials++;
    if (miss) missed++;
  endtask

  task automatic test_capture_restart();
    int missed;
    int trials;
    for (int slot = 0; slot < CAPTURE_SLOTS; slot++) begin
      for (int n = 0; n < LANE_COUNT; n++) row_known[n / 3][3 * slot + n % 3] = 1'b0;
    end
    missed = 0;
    trials = 0;
    /* verilator unroll_disable */
    for (int i = 0; i < 10; i++) begin
      capture_restart_trial($sformatf("capture_restart_after_%0d_clocks", 100 + 40 * i), 100 + 40 * i, missed,
                            trials);
    end
    if (missed > 0) fail($sformatf("capture started again while it runs: %0d of %0d trials missed", missed, trials));
    traffic(8);
  endtask

  //--------------------------------------------------------------------------
  // Register starts against a realign
  // A realign refuses every start whose edge is the one that samples fast_realign or a later one, and a
  // written start counts at T + 1. With fast_realign sampled at T - 1, T or T + 1 the start must be
  // answered with reg_error, a playback start must set STATUS[9], and nothing may start. At T + 2 the start
  // is taken and the realign stops it again, a capture after writing the one load from T + 2 to T + 4 into
  // slot 0. A write that sets the realign bit with the start is refused as well.
  task automatic start_realign_trial(string name, int command_bit, int offset, logic joint, inout logic wrapped,
                                     inout int missed, inout int trials);
    logic [31:0] rdata;
    logic [31:0] status;
    logic [31:0] oldest_before;
    logic [31:0] oldest;
    logic [31:0] values [$];
    logic error;
    logic acked;
    logic capture;
    logic refused;
    logic rows_ok;
    logic miss;
    longint take_edge;
    longint realign_edge;
    longint load;
    string realign_text;
    string expected_oldest;
    string seen_oldest;

    capture = command_bit == CMD_CAPTURE_START;
    if (capture && !wrapped) wrap_capture();
    reg_read(ADDR_CAPTURE_OLDEST, oldest_before);
    traffic(4);
    expect_realign(-1, -1);
    take_edge = -1;
    realign_edge = -1;
    if (joint) begin
      timed_access(1'b1, ADDR_COMMAND, (32'd1 << command_bit) | (32'd1 << CMD_REALIGN), rdata, error, acked,
                   take_edge);
      realign_edge = take_edge + WRITE_TO_COMMAND_EDGE;
    end else begin
      fork
        reg_access(1'b1, ADDR_COMMAND, 32'd1 << command_bit, rdata, error, acked);
        begin
          wait (reg_req === 1'b1);
          repeat (2) @(posedge sc_clk);
          @(posedge clk);
          @(negedge clk);
          take_edge = cycle + 3;
          realign_edge = take_edge + offset;
          while (cycle < realign_edge - 1) @(negedge clk);
          fast_realign = 1'b1;
          @(negedge clk);
          fast_realign = 1'b0;
        end
      join
    end
    wait_aligned(3 * 4 * ORBIT + 200, name);
    reg_read(ADDR_STATUS, status);
    reg_read(ADDR_CAPTURE_OLDEST, oldest);
    refused = realign_edge <= take_edge + WRITE_TO_COMMAND_EDGE;

    // A capture start that was taken has written the one load up to s + 2 into slot 0
    miss = !acked || error !== refused || status[ST_CAPTURE_RUNNING] !== 1'b0 ||
           status[ST_PLAYBACK_RUNNING] !== 1'b0 || status[ST_PLAYBACK_REFUSED] !== (!capture && refused);
    expected_oldest = "";
    seen_oldest = "";
    if (capture && refused) begin
      expected_oldest = $sformatf(", CAPTURE_OLDEST %03h as before", oldest_before[8:0]);
      seen_oldest = $sformatf(", CAPTURE_OLDEST %03h", oldest[8:0]);
      if (oldest[8:0] !== oldest_before[8:0]) miss = 1'b1;
    end else if (capture) begin
      load = load_after(take_edge + WRITE_TO_COMMAND_EDGE + SOURCE_TO_FRAME) - SOURCE_TO_FRAME;
      sram_read_rows(0, 0, 3, values);
      rows_ok = load <= realign_edge + REALIGN_OLD_LOADS && source_cells.exists(load + SOURCE_TO_FRAME);
      for (int j = 0; j < 3 && rows_ok; j++) begin
        if (values[j] !== source_cells[load + SOURCE_TO_FRAME][32 * j +: 32]) rows_ok = 1'b0;
      end
      expected_oldest = $sformatf(", CAPTURE_OLDEST 000 with load %0d in slot 0", load);
      seen_oldest = $sformatf(", CAPTURE_OLDEST %03h with load %s in slot 0%s", oldest[8:0],
                              load_name(load_of_row(values[0], take_edge - 60, realign_edge + 30)),
                              either(rows_ok, "", " (rows differ)"));
      if (oldest[8:0] !== 9'd0 || !rows_ok) miss = 1'b1;
    end
    if (joint) realign_text = "its own realign bit, acting at T + 1";
    else if (offset < 0) realign_text = $sformatf("fast_realign at T - %0d", -offset);
    else if (offset == 0) realign_text = "fast_realign at T";
    else realign_text = $sformatf("fast_realign at T + %0d", offset);
    $display("TRIAL %s: %s start taken at T = %0d, %s (edge %0d) | expected: reg_error %b, STATUS[3] 0 [6] 0 [9] %b%s | seen: reg_error %b, STATUS[3] %b [6] %b [9] %b%s | %s",
             name, either(capture, "capture", "playback"), take_edge, realign_text, realign_edge, refused,
             !capture && refused, expected_oldest, error, status[ST_CAPTURE_RUNNING], status[ST_PLAYBACK_RUNNING],
             status[ST_PLAYBACK_REFUSED], seen_oldest, either(miss, "MISS", "PASS"));
    trials++;
    if (miss) missed++;

    if (status[ST_PLAYBACK_RUNNING]) command(CMD_PLAYBACK_STOP);
    if (status[ST_CAPTURE_RUNNING]) command(CMD_CAPTURE_STOP);
    if (status[ST_PLAYBACK_REFUSED]) reg_write_check(ADDR_STATUS, 32'd1 << ST_PLAYBACK_REFUSED);
    if (capture) begin
      reg_read(ADDR_CAPTURE_OLDEST, oldest);
      wrapped = oldest[8] === 1'b1;
    end
  endtask

  task automatic test_start_meets_realign();
    int bits [2];
    string kinds [2];
    string offsets [4];
    logic wrapped;
    int missed;
    int trials;
    bits = '{CMD_CAPTURE_START, CMD_PLAYBACK_START};
    kinds = '{"capture", "playback"};
    offsets = '{"take_minus_1", "take", "take_plus_1", "take_plus_2"};
    reg_write_check(ADDR_STATUS, 32'd1 << ST_PLAYBACK_REFUSED);
    wrapped = 1'b0;
    missed = 0;
    trials = 0;
    /* verilator unroll_disable */
    for (int k = 0; k < 2; k++) begin
      /* verilator unroll_disable */
      for (int offset = -1; offset <= 2; offset++) begin
        start_realign_trial($sformatf("%s_start_realign_at_%s", kinds[k], offsets[offset + 1]), bits[k], offset,
                            1'b0, wrapped, missed, trials);
      end
      start_realign_trial($sformatf("%s_start_with_realign_bit", kinds[k]), bits[k], 1, 1'b1, wrapped, missed,
                          trials);
    end
    if (missed > 0) fail($sformatf("register starts against a realign: %0d of %0d trials missed", missed, trials));
    traffic(8);
  endtask

  //--------------------------------------------------------------------------
  // Playback start at the end of a triggered capture
  // With CAPTURE_POST 4 capture writes its last crossing from the load Ls, 12 clocks after the trigger
  // load. fast_playback sampled at Ls + 1 starts playback, so a written start with T + 1 = Ls + 1 must as
  // well, with its first played load six or more clocks after T + 1. The request time is chosen so that T
  // falls on a load, and fast_capture is sampled 13 clocks before T, so that the trigger load is T - 12.
  task automatic playback_after_capture_trial(string name, inout int missed, inout int trials);
    logic [31:0] rdata;
    logic [31:0] status;
    logic error;
    logic acked;
    logic start_error;
    logic start_acked;
    longint start_take;
    longint first_captured;
    longint now_ps;
    longint raise_ps;
    longint planned;
    longint take_edge;
    longint last_load;
    longint played_load;
    longint load;
    int frames;
    int expect_source [WATCH_FRAMES];
    logic miss;
    string expected_frames;
    string seen_frames;

    reg_write_check(ADDR_CAPTURE_POST, 32'd4);
    reg_write_check(ADDR_PLAYBACK_START, 32'd0);
    reg_write_check(ADDR_PLAYBACK_LENGTH, 32'd4);
    reg_write_check(ADDR_STATUS, 32'd1 << ST_PLAYBACK_REFUSED);

    // Request time with T on a load. T keeps its phase against the loads for about 40 sc_clk cycles at a
    // time, so the search may run far ahead, and capture starts only twelve cycles before the request.
    @(negedge sc_clk);
    now_ps = time_ps();
    planned = -1;
    raise_ps = now_ps;
    for (int j = 14; j < 200 && planned < 0; j++) begin
      raise_ps = now_ps + longint'(j * SC_PERIOD_NS * 1000.0);
      planned = access_edge_for(raise_ps);
      if (planned >= 0 && load_on_grid(planned) != planned) planned = -1;
    end
    last_load = planned;
    played_load = load_on_grid(planned + WRITE_TO_COMMAND_EDGE + PLAYBACK_START_DELAY);

    // Capture from idle, whose first four slots take the first four loads after T + 1 of its start
    while (time_ps() < raise_ps - longint'(12 * SC_PERIOD_NS * 1000.0)) @(negedge sc_clk);
    timed_access(1'b1, ADDR_COMMAND, 32'd1 << CMD_CAPTURE_START, rdata, start_error, start_acked, start_take, 1'b1);
    first_captured = load_after(start_take + WRITE_TO_COMMAND_EDGE + SOURCE_TO_FRAME) - SOURCE_TO_FRAME;
    for (int slot = 0; slot < CAPTURE_SLOTS; slot++) begin
      for (int n = 0; n < LANE_COUNT; n++) row_known[n / 3][3 * slot + n % 3] = 1'b0;
    end
    for (int slot = 0; slot < 4; slot++) begin
      if (!source_cells.exists(first_captured + 3 * slot + SOURCE_TO_FRAME)) continue;
      for (int n = 0; n < LANE_COUNT; n++) begin
        row_image[n / 3][3 * slot + n % 3] = source_cells[first_captured + 3 * slot + SOURCE_TO_FRAME][32 * n +: 32];
        row_known[n / 3][3 * slot + n % 3] = 1'b1;
      end
    end
    frames = int'((played_load - last_load) / 3) + 2 + 10;
    for (int k = 0; k < frames; k++) begin
      load = last_load - 6 + 3 * k;
      expect_source[k] = load < played_load ? FROM_LANES : int'((load - played_load) / 3) % 4;
    end

    // Trigger and playback start, every frame from two loads before Ls watched
    trial_start_slot = 0;
    trial_length = 4;
    watch_off_grid = 0;
    for (int k = 0; k < WATCH_FRAMES; k++) watch_seen[k] = 1'b0;
    watch_from = last_load - 6;
    watch_until = 64'h7FFF_FFFF_FFFF;
    watch_on = 1'b1;
    take_edge = -1;
    fork
      begin
        while (time_ps() < raise_ps) @(negedge sc_clk);
        timed_access(1'b1, ADDR_COMMAND, 32'd1 << CMD_PLAYBACK_START, rdata, error, acked, take_edge, 1'b1);
      end
      fast_pulse(0, last_load - 13);
    join
    wait_edge(played_load + 3 * 10 + SOURCE_TO_FRAME + 3);
    reg_read(ADDR_STATUS, status);
    command(CMD_PLAYBACK_STOP);
    traffic(8);
    watch_on = 1'b0;
    playback_on = 1'b0;
    if (status[ST_PLAYBACK_REFUSED]) reg_write_check(ADDR_STATUS, 32'd1 << ST_PLAYBACK_REFUSED);

    // Judgement
    miss = !start_acked || start_error !== 1'b0 || !acked || take_edge != planned || error !== 1'b0 ||
           watch_off_grid != 0 || status[ST_CAPTURE_RUNNING] !== 1'b0 || status[ST_PLAYBACK_RUNNING] !== 1'b1 ||
           status[ST_PLAYBACK_REFUSED] !== 1'b0;
    expected_frames = "";
    seen_frames = "";
    for (int k = 0; k < frames; k++) begin
      expected_frames = {expected_frames, " ", watch_entry(1'b1, expect_source[k], -1)};
      seen_frames = {seen_frames, " ", watch_seen_entry(k)};
      if (!watch_seen[k] || watch_valid[k] !== 1'b1 || watch_source[k] != expect_source[k]) miss = 1'b1;
    end
    $display("TRIAL %s: CAPTURE_POST 4, fast_capture at %0d, last load Ls %0d, playback start planned at T = %0d (T + 1 = Ls + 1) | expected: reg_error 0, first played load %0d, frames from load %0d%s, STATUS[3] 0 [6] 1 [9] 0 | seen: take clock %0d, reg_error %b, frames%s, %0d off the grid, STATUS[3] %b [6] %b [9] %b | %s",
             name, last_load - 13, last_load, planned, played_load, watch_from, expected_frames, take_edge, error,
             seen_frames, watch_off_grid, status[ST_CAPTURE_RUNNING], status[ST_PLAYBACK_RUNNING],
             status[ST_PLAYBACK_REFUSED], either(miss, "MISS", "PASS"));
    trials++;
    if (miss) missed++;
  endtask

  task automatic test_playback_after_capture_end();
    int missed;
    int trials;
    missed = 0;
    trials = 0;
    playback_after_capture_trial("register_playback_start_after_capture_end", missed, trials);
    if (missed > 0) fail($sformatf("register playback start at the end of a capture: %0d of %0d trials missed", missed,
                                   trials));
    traffic(8);
  endtask

  //--------------------------------------------------------------------------
  // Register starts at the end of a realign
  // A written start counts as a fast command sampled at T + 1, so it follows the table of playback at the
  // end of a realign with T + 1 in place of the pulse's edge: refused with reg_error and STATUS[9] at
  // F - 10, playing the realign's first crossing with count 2 at F - 9, and playing from F at F - 8. A
  // capture start is refused at F - 10 and taken at F - 9, and the first load after F - 9 goes to slot 0.
  // The request is placed as in capture_in_stretch, with an extra marker on every lane that puts the
  // collection where T needs it (F - 9 is last_write(marker) + 2), for strobe moves of 0, 1 and 2.
  task automatic realign_end_start_trial(string name, logic capture, int move, int offset, int start_slot,
                                         int length, int marker_slot, inout int missed, inout int trials);
    logic [31:0] rdata;
    logic [31:0] status;
    logic [31:0] values [$];
    logic [767:0] cells;
    logic [95:0] maybe_zero;
    logic [95:0] unchecked;
    int markers_low;
    int markers_high;
    int enabled_low;
    int enabled_high;
    longint crossing;
    logic error;
    logic acked;
    logic refused;
    logic rows_ok;
    logic miss;
    longint now_ps;
    longint raise_ps;
    longint planned;
    longint take_edge;
    longint marker;
    longint edge_f;
    longint start_edge;
    longint first_load;
    longint played_load;
    longint load;
    int latest_delay;
    int before_first;
    int frames;
    int expect_slot [TRIAL_FRAMES];
    logic [3:0] expect_count [TRIAL_FRAMES];
    logic [3:0] count;
    logic restart;
    string expected_frames;
    string seen_frames;
    string expected_start;
    string seen_start;

    set_strobe_move(move, name);
    traffic(4);

    // Request time and the extra marker
    latest_delay = lane_clock_delay(latest_of(enabled_lanes));
    @(negedge sc_clk);
    now_ps = time_ps();
    planned = -1;
    marker = 0;
    raise_ps = now_ps;
    for (int j = 6; j < 200 && planned < 0; j++) begin
      raise_ps = now_ps + longint'(j * SC_PERIOD_NS * 1000.0);
      planned = access_edge_for(raise_ps);
      if (planned < 0) continue;
      marker = planned - 4 - offset - latest_delay;
      if (marker % 3 != 0 || (marker / 3) % ORBIT < 12 || (marker / 3) % ORBIT > 20) planned = -1;
    end
    marker = marker / 3;
    for (int n = 0; n < LANE_COUNT; n++) fault[fault_key(n, marker)] = FAULT_MARKER;
    edge_f = last_write(marker) + 11;
    start_edge = planned + WRITE_TO_COMMAND_EDGE;
    first_load = edge_f - 3;
    refused = start_edge <= edge_f - 10;
    played_load = first_load;
    while (played_load < start_edge + PLAYBACK_START_DELAY) played_load += 3;

    // Expected frames from the realign's first crossing on
    frames = 2 * length + 2;
    count = 4'd2;
    for (int k = 0; k < frames; k++) begin
      load = first_load + 3 * k;
      if (!capture && !refused && load >= played_load) begin
        expect_slot[k] = (start_slot + int'((load - played_load) / 3) % length) % CAPTURE_SLOTS;
        restart = expect_slot[k] == marker_slot;
      end else begin
        expect_slot[k] = FROM_LANES;
        restart = stream_marker(latest_of(enabled_lanes), marker + 2 + k);
      end
      if (k > 0) count = restart ? 4'd0 : count + 4'd1;
      expect_count[k] = count;
    end

    // Realign and the written start, with the trial watching the frames
    trial_first_load = first_load;
    trial_start_slot = start_slot;
    trial_length = length;
    trial_first_start = -1;
    trial_first_source = FROM_NOTHING;
    trial_first_played = -1;
    trial_off_grid = 0;
    for (int k = 0; k < TRIAL_FRAMES; k++) trial_seen_slot[k] = FROM_NOTHING;
    playback_start_slot = start_slot;
    playback_slots = length;
    playback_marker_slot = marker_slot;
    trial_watch = 1'b1;
    start_record(1'b0);
    expect_realign(-1, marker + 2);
    take_edge = -1;
    fork
      fast_pulse(2, first_write(marker) - 14);
      begin
        while (time_ps() < raise_ps) @(negedge sc_clk);
        timed_access(1'b1, ADDR_COMMAND, 32'd1 << (capture ? CMD_CAPTURE_START : CMD_PLAYBACK_START), rdata, error,
                     acked, take_edge, 1'b1);
      end
    join
    wait_aligned(3 * 3 * ORBIT + 200, name);
    wait_edge(first_load + 3 * frames + 6);
    record_on = 1'b0;
    reg_read(ADDR_STATUS, status);
    command(capture ? CMD_CAPTURE_STOP : CMD_PLAYBACK_STOP);
    traffic(8);
    trial_watch = 1'b0;
    playback_on = 1'b0;
    if (status[ST_PLAYBACK_REFUSED]) reg_write_check(ADDR_STATUS, 32'd1 << ST_PLAYBACK_REFUSED);

    // A capture taken at F - 9 writes the loads after F - 9 from slot 0, so F - 3 follows the ones between
    rows_ok = 1'b1;
    before_first = 0;
    if (capture && !refused) begin
      foreach (record_valid[recorded]) begin
        if (recorded > start_edge && recorded < first_load) before_first++;
      end
      sram_read_rows(0, 3 * before_first, 6, values);
      for (int i = 0; i < 2; i++) begin
        if (!live_source(first_load + 3 * i + SOURCE_TO_FRAME, cells, maybe_zero, unchecked, markers_low, markers_high,
                         enabled_low, enabled_high, crossing)) rows_ok = 1'b0;
        for (int j = 0; j < 3; j++) begin
          if (values[3 * i + j] !== cells[32 * j +: 32]) rows_ok = 1'b0;
        end
      end
      for (int slot = 0; slot < CAPTURE_SLOTS; slot++) begin
        for (int n = 0; n < LANE_COUNT; n++) row_known[n / 3][3 * slot + n % 3] = 1'b0;
      end
    end

    // Judgement
    miss = !acked || take_edge != planned || error !== refused || last_stretch != move || trial_off_grid != 0 ||
           trial_first_start != first_load + SOURCE_TO_FRAME || trial_first_count !== 4'd2 || !rows_ok;
    if (capture) begin
      if (status[ST_CAPTURE_RUNNING] !== !refused || status[ST_PLAYBACK_REFUSED] !== 1'b0) miss = 1'b1;
      expected_start = either(refused, "capture refused, STATUS[3] 0 [9] 0",
                              $sformatf("capture taken, loads F - 3 and F in slots %0d and %0d after the %0d loads from T + 2, STATUS[3] 1 [9] 0",
                                        before_first, before_first + 1, before_first));
      seen_start = $sformatf("slots %0d and %0d %s, STATUS[3] %b [9] %b", before_first, before_first + 1,
                             either(rows_ok, "hold loads F - 3 and F", "hold other rows"), status[ST_CAPTURE_RUNNING],
                             status[ST_PLAYBACK_REFUSED]);
    end else begin
      if (status[ST_PLAYBACK_RUNNING] !== !refused || status[ST_PLAYBACK_REFUSED] !== refused ||
          trial_first_played != (refused ? -1 : played_load)) miss = 1'b1;
      expected_start = either(refused, "playback refused, STATUS[6] 0 [9] 1",
                              $sformatf("first played load %0d, STATUS[6] 1 [9] 0", played_load));
      seen_start = $sformatf("first played load %s, STATUS[6] %b [9] %b", load_name(trial_first_played),
                             status[ST_PLAYBACK_RUNNING], status[ST_PLAYBACK_REFUSED]);
    end
    expected_frames = "";
    seen_frames = "";
    for (int k = 0; k < frames; k++) begin
      expected_frames = {expected_frames, " ", trial_entry(expect_slot[k], expect_count[k])};
      seen_frames = {seen_frames, " ", trial_entry(trial_seen_slot[k], trial_seen_count[k])};
      if (trial_seen_slot[k] != expect_slot[k] || trial_seen_count[k] !== expect_count[k]) miss = 1'b1;
    end
    $display("TRIAL %s: move %0d, %s start planned at T = %0d, T + 1 = F - %0d, F = %0d | expected: reg_error %b, %s, first valid frame at %0d, frames%s | seen: take clock %0d, reg_error %b, move %0d, %s, first valid frame at %0d, frames%s, %0d off the grid | %s",
             name, move, either(capture, "capture", "playback"), planned, edge_f - start_edge, edge_f, refused,
             expected_start, first_load + SOURCE_TO_FRAME, expected_frames, take_edge, error, last_stretch, seen_start,
             trial_first_start, seen_frames, trial_off_grid, either(miss, "MISS", "PASS"));
    trials++;
    if (miss) missed++;
  endtask

  task automatic test_register_start_after_realign();
    logic [31:0] marker_row;
    int marker_slot;
    int start_slot;
    int missed;
    int trials;
    reg_read(ADDR_MARKER_ROW, marker_row);
    marker_slot = marker_row[8] ? int'(marker_row[7:0]) : -1;
    start_slot = 5;
    while (start_slot < CAPTURE_SLOTS - 4 &&
           !(played_known(start_slot) && played_known(start_slot + 1) && played_known(start_slot + 2) &&
             played_known(start_slot + 3))) start_slot++;
    reg_write_check(ADDR_PLAYBACK_START, start_slot);
    reg_write_check(ADDR_PLAYBACK_LENGTH, 4);
    reg_write_check(ADDR_STATUS, 32'd1 << ST_PLAYBACK_REFUSED);
    missed = 0;
    trials = 0;
    /* verilator unroll_disable */
    for (int trial = 0; trial < 15; trial++) begin
      int move;
      int offset;
      logic capture;
      capture = trial >= 9;
      move = capture ? (trial - 9) / 2 : trial / 3;
      offset = capture ? (trial - 9) % 2 - 1 : trial % 3 - 1;
      realign_end_start_trial($sformatf("register_%s_start_at_f_minus_%0d_move%0d", either(capture, "capture", "playback"),
                                        9 - offset, move), capture, move, offset, start_slot, 4, marker_slot, missed,
                              trials);
    end
    if (missed > 0) fail($sformatf("register starts at the end of a realign: %0d of %0d trials missed", missed, trials));
    traffic(8);
  endtask

  //--------------------------------------------------------------------------
  // A lane enabled again after a realign that it took no part in
  // Enabling a lane while every enabled lane is locked starts a realign, as fast_realign sampled at T + 1,
  // so the loads from T + 4 on go out invalid until the realign's first crossing, and from there every lane
  // carries the same crossing. Lane a ends its frames one clock after lane b and every other lane at or
  // before b. The trial on lane a, the latest, spaces the markers 36 crossings apart, and the trial on
  // another lane 40, for both realigns of the trial.
  function automatic void spacing_at(longint from, int period);
    if (spacings == SPACINGS) begin
      fail("too many marker spacings");
      return;
    end
    spacing_from[spacings] = from;
    spacing_period[spacings] = period;
    spacings++;
  endfunction

  task automatic space_markers(int period);
    longint from;
    from = newest_crossing() + 4;
    while (!is_marker_crossing(from) && from < newest_crossing() + 200) from++;
    spacing_at(from, period);
  endtask

  task automatic realign_on_spaced_marker(string what);
    longint marker;
    longint at_edge;
    marker = newest_crossing();
    while (!is_marker_crossing(marker) || first_write(marker) <= cycle + 30) marker++;
    at_edge = first_write(marker) - 14;
    expect_realign(at_edge + 30, marker + 2);
    fast_pulse(2, at_edge);
    wait_aligned(3 * 3 * ORBIT + 200, what);
  endtask

  task automatic lane_enable_trial(string name, int lane, int other, int period, inout int missed, inout int trials);
    logic [31:0] rdata;
    logic error;
    logic acked;
    logic miss;
    longint take_edge;
    longint alignments_then;
    longint limit;
    longint before_load;
    longint first_after;
    longint first_valid;
    longint wrong_load;
    int wrong_lane;
    int first_wrong;
    int valid_after;
    int wrong;
    string wrong_note;

    space_markers(period);
    realign_on_spaced_marker($sformatf("%s: every lane, markers %0d crossings apart", name, period));
    traffic(8);
    lane_enable_write(24'hFF_FFFF & ~(24'd1 << lane));
    realign_on_spaced_marker($sformatf("%s: without lane %0d", name, lane));
    traffic(8);

    // The lane enabled again, every frame recorded with the crossing of each lane
    enable_view[lane] = VIEW_EITHER;
    content_any[lane] = 1'b1;
    enabled_lanes = 24'hFF_FFFF;
    start_record(1'b1);
    expect_realign(-1, -1);
    alignments_then = alignments;
    timed_access(1'b1, ADDR_LANE_ENABLE, 32'hFF_FFFF, rdata, error, acked, take_edge);
    if (acked && !error) reference.register_write(ADDR_LANE_ENABLE, 32'hFF_FFFF);
    clocks(16);
    enable_view[lane] = VIEW_ON;
    limit = cycle + 3 * 3 * period + 300;
    while (alignments == alignments_then && cycle < limit) @(posedge clk);
    traffic(12);
    record_on = 1'b0;
    record_lanes = 1'b0;

    // The frame loaded before T + 4, the first one from there, and every valid frame after the write
    before_load = -1;
    first_after = -1;
    first_valid = -1;
    valid_after = 0;
    wrong = 0;
    wrong_load = -1;
    wrong_lane = -1;
    foreach (record_valid[load]) begin
      if (load > take_edge && load < take_edge + LANE_ENABLE_TO_LOAD) before_load = load;
      if (load < take_edge + LANE_ENABLE_TO_LOAD) continue;
      if (first_after < 0) first_after = load;
      if (!record_valid[load]) continue;
      if (first_valid < 0) first_valid = load;
      valid_after++;
      first_wrong = -1;
      for (int n = 0; n < LANE_COUNT; n++) begin
        if (record_lane[n][load] >= 0 && record_lane[n][load] == record_lane[other][load]) continue;
        if (first_wrong < 0 || n == lane) first_wrong = n;
      end
      if (first_wrong < 0) continue;
      if (wrong == 0) begin
        wrong_load = load;
        wrong_lane = first_wrong;
      end
      wrong++;
    end
    wrong_note = "";
    if (wrong_load >= 0) begin
      wrong_note = $sformatf(" (first at load %0d: lane %0d on crossing %s, lane %0d on %s)", wrong_load, wrong_lane,
                             lane_name(record_lane[wrong_lane][wrong_load]), other,
                             lane_name(record_lane[other][wrong_load]));
    end

    miss = !acked || error !== 1'b0 || frame_state(before_load) != "valid" || frame_state(first_after) != "invalid" ||
           alignments == alignments_then || valid_after < 10 || wrong != 0;
    $display("TRIAL %s: markers every %0d crossings, lane %0d left out of a realign, then enabled by a LANE_ENABLE write taken at %0d | expected: reg_error 0, frame of load %s valid, frames invalid from load %s until a realign, then every lane on the crossing of lane %0d in every valid frame | seen: reg_error %b, frame of load %s %s, of load %s %s, %s, %0d valid frames after the write, %0d with a lane on another crossing%s | %s",
             name, period, lane, take_edge, load_name(before_load), load_name(first_after), other, error,
             load_name(before_load), frame_state(before_load), load_name(first_after), frame_state(first_after),
             either(alignments != alignments_then, "a realign", "no realign"), valid_after, wrong, wrong_note,
             either(miss, "MISS", "PASS"));
    trials++;
    if (miss) missed++;
  endtask

  task automatic test_lane_enable_after_realign();
    longint marker;
    int a;
    int b;
    int c;
    int lanes [2];
    int periods [2];
    string names [2];
    int missed;
    int trials;

    // Lane a ends one clock after lane b, and every other lane at or before b, within a spread of 23
    a = $urandom_range(0, LANE_COUNT - 1);
    b = (a + 1 + $urandom_range(0, LANE_COUNT - 2)) % LANE_COUNT;
    c = $urandom_range(0, LANE_COUNT - 1);
    while (c == a || c == b) c = (c + 1) % LANE_COUNT;
    for (int n = 0; n < LANE_COUNT; n++) begin
      if (n == a) set_lane(n, 34, $urandom_range(0, 11));
      else if (n == b) set_lane(n, 33, $urandom_range(0, 11));
      else set_lane(n, 33 - $urandom_range(0, 22), $urandom_range(0, 11));
    end
    for (int n = 0; n < LANE_COUNT; n++) start_training(n, newest_crossing() - 2);
    lanes_in_flux = 1'b1;
    expect_realign(-1, -1);
    command(CMD_ALIGN_RESTART);

    // Every lane enabled while the lanes train, so that any realign that starts collects the first
    // marker of the data
    for (int n = 0; n < LANE_COUNT; n++) begin
      enable_view[n] = VIEW_ON;
      content_any[n] = 1'b0;
    end
    enabled_lanes = 24'hFF_FFFF;
    reg_write_check(ADDR_LANE_ENABLE, 32'hFF_FFFF);
    clocks(30);
    marker = start_data();
    expected_first_valid = marker + 2;
    wait_aligned(3 * 3 * ORBIT + 200, "lanes of the lane enable trials");
    traffic(8);
    if (latest_lane != a) fail($sformatf("lane %0d was meant to be the latest, lane %0d is", a, latest_lane));

    lanes = '{a, c};
    periods = '{36, 40};
    names = '{"lane_enabled_after_realign_latest", "lane_enabled_after_realign_other"};
    missed = 0;
    trials = 0;
    /* verilator unroll_disable */
    for (int i = 0; i < 2; i++) lane_enable_trial(names[i], lanes[i], b, periods[i], missed, trials);
    if (missed > 0) fail($sformatf("lane enabled after a realign without it: %0d of %0d trials missed", missed,
                                   trials));
    traffic(8);
  endtask

  //--------------------------------------------------------------------------
  // A lane enabled while an enabled lane is unlocked
  // With a lane then enabled unlocked, a write that enables a lane starts no realign yet. The loads from
  // T + 4 on go out invalid and STATUS[0] reads 0 until a realign ends, and that realign starts by itself
  // once every enabled lane is locked, so STATUS[1] reads 0 while the lane is still unlocked. From its
  // first crossing on every lane carries the same crossing. The lanes are placed as in
  // lane_enable_after_realign, with the markers 36 crossings apart. In one trial another lane loses lock
  // on four dead frames (sync bits 00) and gets data without training, in the other the lane being
  // enabled does so while it is disabled. The unlocked lane trains again in a stretch clear of markers,
  // so that the realign collects the marker after it.

  // Every lane trains again after an align restart, and sends data from the next marker crossing on
  task automatic train_all_lanes(string what);
    longint marker;
    for (int n = 0; n < LANE_COUNT; n++) start_training(n, newest_crossing() - 2);
    lanes_in_flux = 1'b1;
    expect_realign(-1, -1);
    command(CMD_ALIGN_RESTART);
    if (enabled_lanes != 24'hFF_FFFF) begin
      for (int n = 0; n < LANE_COUNT; n++) begin
        enable_view[n] = VIEW_ON;
        content_any[n] = 1'b0;
      end
      enabled_lanes = 24'hFF_FFFF;
      reg_write_check(ADDR_LANE_ENABLE, 32'hFF_FFFF);
    end
    clocks(30);
    marker = newest_crossing() + 4;
    while (!is_marker_crossing(marker)) marker++;
    for (int n = 0; n < LANE_COUNT; n++) train_until[n] = marker;
    expected_first_valid = marker + 2;
    // Markers come at most 40 crossings apart in these runs
    wait_aligned(3 * 3 * 40 + 300, what);
  endtask

  task automatic lane_enable_unlocked_trial(string name, int lane, int unlocked, int other, inout int missed,
                                            inout int trials);
    logic [31:0] rdata;
    logic [31:0] locked_before;
    logic [31:0] locked_after;
    logic [31:0] status_before;
    logic [31:0] status_after;
    logic [23:0] locked_expected;
    logic error;
    logic acked;
    logic miss;
    logic clear;
    longint dead_from;
    longint train_at;
    longint take_edge;
    longint relock_edge;
    longint alignments_then;
    longint limit;
    longint before_load;
    longint first_after;
    longint first_valid;
    longint wrong_load;
    int wrong_lane;
    int first_wrong;
    int valid_after;
    int lane_wrong;
    int wrong;
    string wrong_note;

    // Aligned with every lane, then with every lane but the one to be enabled
    if (enabled_lanes != 24'hFF_FFFF) lane_enable_write(24'hFF_FFFF);
    traffic(8);
    lane_enable_write(24'hFF_FFFF & ~(24'd1 << lane));
    realign_on_spaced_marker($sformatf("%s: without lane %0d", name, lane));
    traffic(8);

    // Four dead frames and then data: the lane loses lock and stays unlocked
    dead_from = newest_crossing() + 3;
    for (int i = 0; i < 4; i++) fault[fault_key(unlocked, dead_from + i)] = FAULT_DEAD;
    set_lane_view(unlocked, dead_from, VIEW_ANY);
    set_lane_view(unlocked, dead_from + 5, VIEW_OFF);
    traffic(20);
    reg_read(ADDR_LANE_LOCKED, locked_before);
    reg_read(ADDR_STATUS, status_before);

    // The enabling write, with every frame recorded with the crossing of each lane
    enable_view[lane] = VIEW_EITHER;
    content_any[lane] = 1'b1;
    enabled_lanes = 24'hFF_FFFF;
    start_record(1'b1);
    expect_realign(-1, -1);
    alignments_then = alignments;
    timed_access(1'b1, ADDR_LANE_ENABLE, 32'hFF_FFFF, rdata, error, acked, take_edge);
    if (acked && !error) reference.register_write(ADDR_LANE_ENABLE, 32'hFF_FFFF);
    clocks(16);
    enable_view[lane] = VIEW_ON;
    reg_read(ADDR_STATUS, status_after);
    reg_read(ADDR_LANE_LOCKED, locked_after);

    // Training again, ten crossings clear of any marker
    train_at = newest_crossing() + 2;
    clear = 1'b0;
    while (!clear) begin
      clear = 1'b1;
      for (longint i = train_at; i <= train_at + 10; i++) begin
        if (is_marker_crossing(i)) clear = 1'b0;
      end
      if (!clear) train_at++;
    end
    start_training(unlocked, train_at);
    train_until[unlocked] = train_at + 8;
    set_lane_view(unlocked, train_at, VIEW_ANY);
    set_lane_view(unlocked, train_at + 8, VIEW_ON);
    relock_edge = end_edge(unlocked, train_at + 3);
    limit = cycle + 3 * 3 * 36 + 300;
    while (alignments == alignments_then && cycle < limit) @(posedge clk);
    traffic(14);
    record_on = 1'b0;
    record_lanes = 1'b0;

    // The frame loaded before T + 4, the first one from there, and every valid frame after the write
    before_load = -1;
    first_after = -1;
    first_valid = -1;
    valid_after = 0;
    lane_wrong = 0;
    wrong = 0;
    wrong_load = -1;
    wrong_lane = -1;
    foreach (record_valid[load]) begin
      if (load > take_edge && load < take_edge + LANE_ENABLE_TO_LOAD) before_load = load;
      if (load < take_edge + LANE_ENABLE_TO_LOAD) continue;
      if (first_after < 0) first_after = load;
      if (!record_valid[load]) continue;
      if (first_valid < 0) first_valid = load;
      valid_after++;
      if (record_lane[lane][load] < 0 || record_lane[lane][load] != record_lane[other][load]) lane_wrong++;
      first_wrong = -1;
      /* verilator unroll_disable */
      for (int n = 0; n < LANE_COUNT; n++) begin
        if (record_lane[n][load] >= 0 && record_lane[n][load] == record_lane[other][load]) continue;
        if (first_wrong < 0 || n == lane) first_wrong = n;
      end
      if (first_wrong < 0) continue;
      if (wrong == 0) begin
        wrong_load = load;
        wrong_lane = first_wrong;
      end
      wrong++;
    end
    wrong_note = "";
    if (wrong_load >= 0) begin
      wrong_note = $sformatf(" (first at load %0d: lane %0d on crossing %s, lane %0d on %s)", wrong_load, wrong_lane,
                             lane_name(record_lane[wrong_lane][wrong_load]), other,
                             lane_name(record_lane[other][wrong_load]));
    end

    locked_expected = 24'hFF_FFFF & ~(24'd1 << unlocked);
    miss = locked_before[23:0] !== locked_expected || status_before[ST_ALIGNED] !== 1'b1 || !acked || error !== 1'b0 ||
           frame_state(before_load) != "valid" || frame_state(first_after) != "invalid" ||
           status_after[ST_ALIGNED] !== 1'b0 || status_after[ST_REALIGNING] !== 1'b0 ||
           alignments == alignments_then || first_valid <= relock_edge || recorded_count(first_valid) != 2 ||
           valid_after < 10 || wrong != 0;
    $display("TRIAL %s: markers every 36 crossings, lane %0d left out of a realign, lane %0d given dead frames from crossing %0d, LANE_ENABLE write of ffffff taken at %0d, lane %0d trained from crossing %0d and locked by edge %0d | expected: LANE_LOCKED %06h and STATUS[0] 1 before the write, reg_error 0, frame of load %s valid, frames invalid from load %s, STATUS[0] 0 and STATUS[1] 0 after the write, a realign whose first valid frame comes after edge %0d with count 2, then every lane on the crossing of lane %0d in each of at least 10 valid frames | seen: LANE_LOCKED %06h and STATUS[0] %b before the write, reg_error %b, frame of load %s %s, of load %s %s, STATUS[0] %b, STATUS[1] %b and LANE_LOCKED %06h after the write, %s, first valid frame from load %s on at load %s with count %0d, %0d valid frames, %0d with lane %0d on another crossing than lane %0d, %0d with some lane on another crossing%s | %s",
             name, lane, unlocked, dead_from, take_edge, unlocked, train_at, relock_edge, locked_expected,
             load_name(before_load), load_name(first_after), relock_edge, other, locked_before[23:0],
             status_before[ST_ALIGNED], error, load_name(before_load), frame_state(before_load), load_name(first_after),
             frame_state(first_after), status_after[ST_ALIGNED], status_after[ST_REALIGNING], locked_after[23:0],
             either(alignments != alignments_then, "a realign", "no realign"), load_name(first_after),
             load_name(first_valid), recorded_count(first_valid), valid_after, lane_wrong, lane, other, wrong, wrong_note,
             either(miss, "MISS", "PASS"));
    trials++;
    if (miss) missed++;
  endtask

  task automatic test_lane_enable_while_unlocked();
    int a;
    int b;
    int q;
    int missed;
    int trials;

    // Lane a ends one clock after lane b, and every other lane at or before b, within a spread of 24
    a = $urandom_range(0, LANE_COUNT - 1);
    b = (a + 1 + $urandom_range(0, LANE_COUNT - 2)) % LANE_COUNT;
    q = $urandom_range(0, LANE_COUNT - 1);
    while (q == a || q == b) q = (q + 1) % LANE_COUNT;
    for (int n = 0; n < LANE_COUNT; n++) begin
      if (n == a) set_lane(n, 34, $urandom_range(0, 11));
      else if (n == b) set_lane(n, 33, $urandom_range(0, 11));
      else set_lane(n, 33 - $urandom_range(0, 23), $urandom_range(0, 11));
    end
    space_markers(36);
    train_all_lanes("lanes of the trials with an unlocked lane");
    traffic(8);
    if (latest_lane != a) fail($sformatf("lane %0d was meant to be the latest, lane %0d is", a, latest_lane));

    missed = 0;
    trials = 0;
    lane_enable_unlocked_trial("lane_enabled_while_another_lane_unlocked", a, q, b, missed, trials);
    lane_enable_unlocked_trial("lane_enabled_while_itself_unlocked", a, a, b, missed, trials);
    if (missed > 0) fail($sformatf("lane enabled while an enabled lane is unlocked: %0d of %0d trials missed", missed,
                                   trials));
    reg_write_check(ADDR_STATUS, 32'd1 << ST_AGREEMENT_ERROR);
    traffic(8);
  endtask

  //--------------------------------------------------------------------------
  // LANE_ENABLE write during a collection
  // A write that changes the enabled set while a realign runs, up to the clock in which its collection
  // succeeds, starts the collection again with the new set at the next marker, as fast_realign does during
  // a realign. Group E is 20 lanes that end their frames within 4 clocks and group L four lanes that end
  // theirs 24 clocks after the earliest, with the markers 40 crossings apart. fast_realign is sampled 14
  // clocks ahead of the earliest marker write m, group E writes its markers from m to m + 4 and group L at
  // m + 24, and the write acts at an edge from m + 10 to m + 15. It either drops group L, or enables the
  // one lane of group L that was left out, so that the collection still waits for the markers of group L
  // when the write acts. The realign must end at the next marker with the new set: first valid crossing
  // two after it, count 2, latency 9 from then on, and DESKEW_SPREAD the spread of the new set. The
  // request time is chosen first, and the trial starts a marker spacing of its own on the crossing that
  // puts m where T needs it.
  localparam int COLLECTION_SPACING = 40;

  task automatic collection_enable_trial(string name, logic [23:0] old_set, logic [23:0] new_set, int acting,
                                         inout int missed, inout int trials);
    logic [31:0] rdata;
    logic [31:0] spread;
    logic [31:0] status;
    logic error;
    logic acked;
    logic miss;
    logic astray_here;
    longint now_ps;
    longint raise_ps;
    longint planned;
    longint take_edge;
    longint marker;
    longint previous;
    longint first_edge;
    longint realign_edge;
    longint first_load;
    longint alignments_then;
    longint limit;
    longint first_valid;
    longint crossing;
    longint seen_crossing;
    int earliest_delay;
    int latest;
    int valid_early;
    int first_latency;
    int latency;
    int checked;
    int late;
    int astray;

    if (enabled_lanes != old_set) begin
      lane_enable_write(old_set);
      if (!enable_started_realign) realign_on_spaced_marker($sformatf("%s: lanes %06h", name, old_set));
      traffic(8);
    end

    // Request time, and the marker crossing whose earliest write m puts T + 1 at m + acting
    earliest_delay = 1 << 20;
    for (int n = 0; n < LANE_COUNT; n++) begin
      if (old_set[n] && lane_clock_delay(n) < earliest_delay) earliest_delay = lane_clock_delay(n);
    end
    @(negedge sc_clk);
    now_ps = time_ps();
    planned = -1;
    marker = -1;
    first_edge = -1;
    raise_ps = now_ps;
    /* verilator unroll_disable */
    for (int j = 8; j < 300 && planned < 0; j++) begin
      raise_ps = now_ps + longint'(j * SC_PERIOD_NS * 1000.0);
      planned = access_edge_for(raise_ps);
      if (planned < 0) continue;
      first_edge = planned + WRITE_TO_COMMAND_EDGE - acting;
      if ((first_edge - earliest_delay - 3) % 3 != 0) begin
        planned = -1;
        continue;
      end
      marker = (first_edge - earliest_delay - 3) / 3;
      previous = marker - 1;
      while (previous > marker - 2 * COLLECTION_SPACING && !is_marker_crossing(previous)) previous--;
      if (marker < newest_crossing() + 8 || marker - previous < 14) planned = -1;
    end
    if (planned < 0) begin
      fail($sformatf("%s: no request time puts T + 1 at m + %0d", name, acting));
      trials++;
      missed++;
      return;
    end
    spacing_at(marker, COLLECTION_SPACING);
    if (first_write(marker) != first_edge) fail($sformatf("%s: marker crossing %0d written first at %0d, not %0d", name,
                                                          marker, first_write(marker), first_edge));
    realign_edge = first_edge - 14;
    latest = latest_of(new_set);
    crossing = marker + COLLECTION_SPACING + 2;
    first_load = end_edge(latest, crossing) + LATENCY - SOURCE_TO_FRAME;

    // fast_realign and the write, every frame recorded with the crossing of each lane
    /* verilator unroll_disable */
    for (int n = 0; n < LANE_COUNT; n++) begin
      if (old_set[n] != new_set[n]) enable_view[n] = VIEW_EITHER;
      if (new_set[n] && !old_set[n]) content_any[n] = 1'b1;
    end
    enabled_lanes = new_set;
    start_record(1'b1);
    expect_realign(-1, crossing);
    alignments_then = alignments;
    take_edge = -1;
    fork
      fast_pulse(2, realign_edge);
      begin
        while (time_ps() < raise_ps) @(negedge sc_clk);
        timed_access(1'b1, ADDR_LANE_ENABLE, 32'(new_set), rdata, error, acked, take_edge, 1'b1);
      end
    join
    if (acked && !error) reference.register_write(ADDR_LANE_ENABLE, 32'(new_set));
    clocks(16);
    for (int n = 0; n < LANE_COUNT; n++) enable_view[n] = new_set[n] ? VIEW_ON : VIEW_OFF;
    limit = cycle + 3 * 2 * COLLECTION_SPACING + 200;
    while (alignments == alignments_then && cycle < limit) @(posedge clk);
    if (cycle < first_load) wait_edge(first_load);
    traffic(14);
    record_on = 1'b0;
    record_lanes = 1'b0;
    reg_read(ADDR_DESKEW_SPREAD, spread);
    reg_read(ADDR_STATUS, status);

    // Frames from s + 3 on: none valid before the first crossing of the new collection, then twelve valid
    // frames, each with every enabled lane on the latest lane's crossing at latency 9 and the other lanes zero
    valid_early = 0;
    first_valid = -1;
    first_latency = -1;
    seen_crossing = LANE_UNKNOWN;
    checked = 0;
    late = 0;
    astray = 0;
    foreach (record_valid[load]) begin
      if (load < realign_edge + REALIGN_OLD_LOADS + 1 || !record_valid[load]) continue;
      if (load < first_load) valid_early++;
      if (checked == 12) continue;
      latency = -1;
      if (record_lane[latest][load] >= 0) latency = int'(load + SOURCE_TO_FRAME - end_edge(latest, record_lane[latest][load]));
      if (first_valid < 0) begin
        first_valid = load;
        first_latency = latency;
        seen_crossing = record_lane[latest][load];
      end
      checked++;
      if (latency != LATENCY) late++;
      astray_here = 1'b0;
      /* verilator unroll_disable */
      for (int n = 0; n < LANE_COUNT; n++) begin
        if (new_set[n] && record_lane[n][load] != record_lane[latest][load]) astray_here = 1'b1;
        if (!new_set[n] && record_lane[n][load] != LANE_ZERO) astray_here = 1'b1;
      end
      if (astray_here) astray++;
    end

    miss = !acked || error !== 1'b0 || take_edge != planned || alignments == alignments_then || valid_early != 0 ||
           first_valid != first_load || recorded_count(first_load) != 2 || seen_crossing != crossing ||
           first_latency != LATENCY || checked < 12 || late != 0 || astray != 0 ||
           spread[4:0] !== 5'(spread_of(new_set)) || status[ST_ALIGNED] !== 1'b1 || status[ST_DESKEW_ERROR] !== 1'b0;
    $display("TRIAL %s: markers every %0d crossings, lanes %06h aligned, fast_realign at %0d, earliest marker write m = %0d of crossing %0d (group L at m + %0d), LANE_ENABLE write of %06h planned at T = %0d, acting at m + %0d | expected: reg_error 0, frames invalid from load %0d, collection started again at crossing %0d, first valid frame at load %0d with crossing %0d, count 2 and latency %0d, latency %0d and every enabled lane on one crossing in it and the next 11 valid frames, DESKEW_SPREAD %0d, STATUS[0] 1 [7] 0 | seen: take clock %0d, reg_error %b, %s, %0d valid frames before load %0d, first valid frame at load %s with crossing %s, count %0d and latency %0d, %0d of %0d valid frames at another latency, %0d with a lane astray, DESKEW_SPREAD %0d, STATUS[0] %b [7] %b | %s",
             name, COLLECTION_SPACING, old_set, realign_edge, first_edge, marker,
             lane_clock_delay(latest_of(old_set | new_set)) - earliest_delay, new_set, planned, acting,
             realign_edge + REALIGN_OLD_LOADS + 1, marker + COLLECTION_SPACING, first_load, crossing, LATENCY, LATENCY,
             spread_of(new_set), take_edge, error, either(alignments != alignments_then, "a realign", "no realign"),
             valid_early, first_load, load_name(first_valid), lane_name(seen_crossing), recorded_count(first_valid),
             first_latency, late, checked, astray, spread[4:0], status[ST_ALIGNED], status[ST_DESKEW_ERROR],
             either(miss, "MISS", "PASS"));
    trials++;
    if (miss) missed++;
  endtask

  task automatic test_lane_enable_in_collection();
    logic [23:0] late_group;
    logic [23:0] early_group;
    int low;
    int high;
    int left_out;
    int missed;
    int trials;

    // Group L: four lanes 24 clocks after the earliest. Group E: the other 20 within 4 clocks.
    late_group = '0;
    while ($countones(late_group) < 4) late_group[$urandom_range(0, LANE_COUNT - 1)] = 1'b1;
    early_group = 24'hFF_FFFF & ~late_group;
    left_out = latest_of(late_group);
    low = -1;
    high = -1;
    for (int n = 0; n < LANE_COUNT; n++) begin
      if (!early_group[n]) continue;
      if (low < 0) low = n;
      else if (high < 0) high = n;
    end
    for (int n = 0; n < LANE_COUNT; n++) begin
      if (late_group[n]) set_lane(n, 38, $urandom_range(0, 11));
      else if (n == low) set_lane(n, 14, $urandom_range(0, 11));
      else if (n == high) set_lane(n, 18, $urandom_range(0, 11));
      else set_lane(n, 14 + $urandom_range(0, 4), $urandom_range(0, 11));
    end
    space_markers(COLLECTION_SPACING);
    train_all_lanes("lanes of the trials against a collection");
    traffic(8);
    reg_read_check(ADDR_DESKEW_SPREAD, 32'd24, 32'h1F);

    missed = 0;
    trials = 0;
    /* verilator unroll_disable */
    for (int acting = 10; acting <= 15; acting++) begin
      collection_enable_trial($sformatf("lane_enable_drops_lanes_in_collection_at_m_plus_%0d", acting), 24'hFF_FFFF,
                              early_group, acting, missed, trials);
    end
    /* verilator unroll_disable */
    for (int acting = 10; acting <= 15; acting += 5) begin
      collection_enable_trial($sformatf("lane_enable_adds_lane_in_collection_at_m_plus_%0d", acting),
                              24'hFF_FFFF & ~(24'd1 << left_out), 24'hFF_FFFF, acting, missed, trials);
    end
    if (enabled_lanes != 24'hFF_FFFF) lane_enable_write(24'hFF_FFFF);
    if (missed > 0) fail($sformatf("LANE_ENABLE write during a collection: %0d of %0d trials missed", missed, trials));
    traffic(8);
  endtask

  //--------------------------------------------------------------------------
  // LANE_ENABLE write just ahead of a marker crossing's load
  // A LANE_ENABLE write taken in clock T applies to the crossings loaded from T + 4 on. With eight lanes
  // enabled and every lane marking a crossing loaded at T + 1, T + 2 or T + 3, that crossing is judged with
  // the eight: the count restarts at 0, no agreement error is set, and the 16 lanes being enabled still
  // send zero cells. The write enables locked lanes, so it also starts a realign at T + 1, and the crossing
  // two after the next orbit marker is the first valid frame, with count 2. The request time is chosen so
  // that the load falls where wanted, and every lane marks that crossing between two orbit markers.
  task automatic enable_before_marker_trial(string name, int ahead, logic [23:0] few, inout int missed,
                                            inout int trials);
    logic [31:0] rdata;
    logic [31:0] status;
    logic error;
    logic acked;
    logic miss;
    longint now_ps;
    longint raise_ps;
    longint planned;
    longint take_edge;
    longint marker_load;
    longint crossing;
    longint next_marker;
    longint first_load;
    longint alignments_then;
    longint limit;
    int on_crossing;
    int zero;
    int valid_between;
    int invalid_between;

    lane_enable_write(few);
    traffic(8);
    reg_write_check(ADDR_STATUS, 32'd1 << ST_AGREEMENT_ERROR);

    // Request time, with the marker crossing loaded ahead of T by the trial's clocks
    @(negedge sc_clk);
    now_ps = time_ps();
    planned = -1;
    crossing = -1;
    marker_load = -1;
    raise_ps = now_ps;
    for (int j = 6; j < 200 && planned < 0; j++) begin
      raise_ps = now_ps + longint'(j * SC_PERIOD_NS * 1000.0);
      planned = access_edge_for(raise_ps);
      if (planned < 0) continue;
      marker_load = planned + ahead;
      crossing = floor_div(marker_load - (LATENCY - SOURCE_TO_FRAME) - lane_clock_delay(latest_lane), 3);
      if (load_on_grid(marker_load) != marker_load || crossing % ORBIT < 12 || crossing % ORBIT > 20 ||
          crossing % ORBIT == 16) planned = -1;
    end
    for (int n = 0; n < LANE_COUNT; n++) fault[fault_key(n, crossing)] = FAULT_MARKER;
    next_marker = ORBIT * (floor_div(crossing, ORBIT) + 1);
    first_load = end_edge(latest_lane, next_marker + 2) + LATENCY - SOURCE_TO_FRAME;

    // Every lane enabled, with every frame recorded
    for (int n = 0; n < LANE_COUNT; n++) begin
      if (!few[n]) begin
        enable_view[n] = VIEW_EITHER;
        content_any[n] = 1'b1;
      end
    end
    enabled_lanes = 24'hFF_FFFF;
    start_record(1'b1);
    expect_realign(-1, next_marker + 2);
    alignments_then = alignments;
    while (time_ps() < raise_ps) @(negedge sc_clk);
    timed_access(1'b1, ADDR_LANE_ENABLE, 32'hFF_FFFF, rdata, error, acked, take_edge, 1'b1);
    if (acked && !error) reference.register_write(ADDR_LANE_ENABLE, 32'hFF_FFFF);
    clocks(16);
    for (int n = 0; n < LANE_COUNT; n++) enable_view[n] = VIEW_ON;
    limit = cycle + 3 * 4 * ORBIT + 200;
    while (alignments == alignments_then && cycle < limit) @(posedge clk);
    wait_edge(first_load + 3 * 3 + SOURCE_TO_FRAME + 3);
    record_on = 1'b0;
    record_lanes = 1'b0;
    reg_read(ADDR_STATUS, status);

    // The marker crossing's frame with the old lanes, then invalid frames up to the realign's first one
    on_crossing = 0;
    zero = 0;
    if (record_lane[0].exists(marker_load)) begin
      for (int n = 0; n < LANE_COUNT; n++) begin
        if (few[n] && record_lane[n][marker_load] == crossing) on_crossing++;
        if (!few[n] && record_lane[n][marker_load] == LANE_ZERO) zero++;
      end
    end
    valid_between = 0;
    invalid_between = 0;
    foreach (record_valid[load]) begin
      if (load <= marker_load || load >= first_load) continue;
      if (record_valid[load]) valid_between++;
      else invalid_between++;
    end

    miss = !acked || error !== 1'b0 || take_edge != planned || frame_state(marker_load) != "valid" ||
           recorded_count(marker_load) != 0 || on_crossing != 8 || zero != 16 || valid_between != 0 ||
           invalid_between == 0 || frame_state(first_load) != "valid" || recorded_count(first_load) != 2 ||
           status[ST_AGREEMENT_ERROR] !== 1'b0;
    $display("TRIAL %s: eight lanes enabled, every lane marking crossing %0d, loaded at %0d, LANE_ENABLE write of ffffff planned at T = %0d (load at T + %0d) | expected: frame of load %0d valid with count 0, the eight lanes on crossing %0d and the other 16 zero, frames invalid from load %0d to %0d, frame of load %0d valid with count 2, STATUS[8] 0 | seen: take clock %0d, reg_error %b, frame of load %0d %s with count %0d, %0d of the eight on crossing %0d, %0d of the other 16 zero, %0d valid and %0d invalid frames from load %0d to %0d, frame of load %0d %s with count %0d, STATUS[8] %b | %s",
             name, crossing, marker_load, planned, ahead, marker_load, crossing, marker_load + 3, first_load - 3,
             first_load, take_edge, error, marker_load, frame_state(marker_load), recorded_count(marker_load),
             on_crossing, crossing, zero, valid_between, invalid_between, marker_load + 3, first_load - 3, first_load,
             frame_state(first_load), recorded_count(first_load), status[ST_AGREEMENT_ERROR], either(miss, "MISS", "PASS"));
    trials++;
    if (miss) missed++;
  endtask

  task automatic test_enable_before_marker();
    logic [23:0] few;
    int missed;
    int trials;
    few = '0;
    for (int n = 0; n < LANE_COUNT; n += 3) few[n] = 1'b1;
    missed = 0;
    trials = 0;
    /* verilator unroll_disable */
    for (int ahead = 3; ahead >= 1; ahead--) begin
      enable_before_marker_trial($sformatf("lane_enable_%0d_before_marker_load", ahead), ahead, few, missed, trials);
    end
    if (missed > 0) fail($sformatf("LANE_ENABLE write ahead of a marker crossing: %0d of %0d trials missed", missed,
                                   trials));
    traffic(8);
  endtask

  //--------------------------------------------------------------------------
  // Shared by the trials below

  // Register write with its take clock T measured from the port edges, and a fast command (0 capture,
  // 1 playback, 2 realign) sampled at T + offset
  task automatic write_with_pulse(logic [11:0] addr, logic [31:0] data, int which, int offset, output logic error,
                                  output logic acked, output longint take_edge, input logic at_once = 1'b0);
    logic [31:0] rdata;
    longint measured;
    measured = -1;
    fork
      reg_access(1'b1, addr, data, rdata, error, acked, at_once);
      begin
        wait (reg_req === 1'b1);
        repeat (2) @(posedge sc_clk);
        @(posedge clk);
        @(negedge clk);
        measured = cycle + 3;
        while (cycle < measured + offset - 1) @(negedge clk);
        case (which)
          0: fast_capture = 1'b1;
          1: fast_playback = 1'b1;
          default: fast_realign = 1'b1;
        endcase
        @(negedge clk);
        fast_capture = 1'b0;
        fast_playback = 1'b0;
        fast_realign = 1'b0;
      end
    join
    take_edge = measured;
  endtask

  // Whether a slot's rows in SRAMs 0 and 7 hold the crossing of a load, and the load whose lane 0 cells
  // the slot holds, among the valid frames loaded between two edges
  task automatic slot_holds(int slot, longint load, longint from_edge, longint to_edge, output logic equal,
                            output longint seen);
    logic [31:0] values [$];
    equal = source_cells.exists(load + SOURCE_TO_FRAME);
    seen = -1;
    for (int sram = 0; sram < 8; sram += 7) begin
      sram_read_rows(sram, 3 * slot, 3, values);
      if (sram == 0) seen = load_of_row(values[0], from_edge, to_edge);
      for (int j = 0; j < 3 && equal; j++) begin
        if (values[j] !== source_cells[load + SOURCE_TO_FRAME][32 * (3 * sram + j) +: 32]) equal = 1'b0;
      end
    end
  endtask

  function automatic string slot_entry(int slot, longint seen, logic equal);
    return $sformatf("slot %0d load %s%s", slot, load_name(seen), either(equal, "", " (rows differ)"));
  endfunction

  //--------------------------------------------------------------------------
  // Starts against the realign of a LANE_ENABLE write
  // A write that enables a lane while every lane then enabled is locked starts a realign as fast_realign
  // sampled at s = T + 1 would. fast_playback sampled at T starts playback, which that realign stops before
  // its first played load, and one sampled at s or s + 1 is refused and sets STATUS[9]. The loads up to
  // s + 2 are valid and captured, and a running capture is stopped by the realign alone, so its newest
  // slot holds the last load up to T + 3. Each trial first disables lane 5, which starts no realign.
  localparam int LANE_ENABLED_AGAIN = 5;

  task automatic lane_enable_realign_trial(string name, int offset, logic capture, int phase, inout int missed,
                                           inout int trials);
    logic [31:0] locked;
    logic [31:0] status;
    logic [31:0] oldest;
    logic [23:0] fewer;
    logic error;
    logic acked;
    logic refused;
    logic miss;
    longint now_ps;
    longint raise_ps;
    longint planned;
    longint take_edge;
    longint last_load;
    longint alignments_then;
    longint expected_load [3];
    longint seen_load [3];
    logic equal [3];
    int slots [3];
    string expected_capture;
    string seen_capture;

    fewer = 24'hFF_FFFF & ~(24'd1 << LANE_ENABLED_AGAIN);
    if (enabled_lanes != fewer) lane_enable_write(fewer);
    traffic(4);
    reg_write_check(ADDR_PLAYBACK_START, 32'd0);
    reg_write_check(ADDR_PLAYBACK_LENGTH, 32'd4);
    reg_write_check(ADDR_STATUS, 32'd1 << ST_PLAYBACK_REFUSED);
    reg_read(ADDR_LANE_LOCKED, locked);

    // Request time. With capture, the last load up to T + 3 falls at T + phase, and the capture starts
    // 48 sc_clk cycles ahead, so that it has wrapped by then.
    @(negedge sc_clk);
    now_ps = time_ps();
    planned = -1;
    raise_ps = now_ps;
    /* verilator unroll_disable */
    for (int j = capture ? 52 : 4; j < 300 && planned < 0; j++) begin
      raise_ps = now_ps + longint'(j * SC_PERIOD_NS * 1000.0);
      planned = access_edge_for(raise_ps);
      if (capture && planned >= 0 && load_on_grid(planned + 1) != planned + phase) planned = -1;
    end
    // The last load up to s + 2 is the first one at or after s
    last_load = load_on_grid(planned + WRITE_TO_COMMAND_EDGE);
    if (capture) begin
      while (time_ps() < raise_ps - longint'(48 * SC_PERIOD_NS * 1000.0)) @(negedge sc_clk);
      reg_write_check(ADDR_COMMAND, 32'd1 << CMD_CAPTURE_START, 1'b0, 1'b1);
    end

    // The enabling write with fast_playback, every frame recorded
    enable_view[LANE_ENABLED_AGAIN] = VIEW_EITHER;
    content_any[LANE_ENABLED_AGAIN] = 1'b1;
    enabled_lanes = 24'hFF_FFFF;
    start_record(1'b0);
    expect_realign(-1, -1);
    alignments_then = alignments;
    while (time_ps() < raise_ps) @(negedge sc_clk);
    write_with_pulse(ADDR_LANE_ENABLE, 32'hFF_FFFF, 1, offset, error, acked, take_edge, 1'b1);
    if (acked && !error) reference.register_write(ADDR_LANE_ENABLE, 32'hFF_FFFF);
    clocks(16);
    enable_view[LANE_ENABLED_AGAIN] = VIEW_ON;
    wait_aligned(3 * 4 * ORBIT + 200, name);
    traffic(4);
    record_on = 1'b0;
    reg_read(ADDR_STATUS, status);
    reg_read(ADDR_CAPTURE_OLDEST, oldest);
    refused = offset >= WRITE_TO_COMMAND_EDGE;

    // Newest slot, the one before it and the oldest, each named by the load whose lane 0 cells it holds
    expected_capture = "";
    seen_capture = "";
    if (capture) begin
      slots[0] = (int'(oldest[7:0]) + 2 * CAPTURE_SLOTS - 1) % CAPTURE_SLOTS;
      slots[1] = (int'(oldest[7:0]) + 2 * CAPTURE_SLOTS - 2) % CAPTURE_SLOTS;
      slots[2] = int'(oldest[7:0]) % CAPTURE_SLOTS;
      expected_load[0] = last_load;
      expected_load[1] = last_load - 3;
      expected_load[2] = last_load - 3 * (CAPTURE_SLOTS - 1);
      /* verilator unroll_disable */
      for (int i = 0; i < 3; i++) begin
        slot_holds(slots[i], expected_load[i], last_load - 3 * (CAPTURE_SLOTS + 40), last_load + 30, equal[i],
                   seen_load[i]);
      end
      expected_capture = $sformatf(", CAPTURE_OLDEST wrapped, newest slot load %0d, slot before it load %0d, oldest slot load %0d, STATUS[3] 0 [5] 1",
                                   expected_load[0], expected_load[1], expected_load[2]);
      seen_capture = $sformatf(", CAPTURE_OLDEST %03h, %s, %s, %s, STATUS[3] %b [5] %b", oldest[8:0],
                               slot_entry(slots[0], seen_load[0], equal[0]),
                               slot_entry(slots[1], seen_load[1], equal[1]),
                               slot_entry(slots[2], seen_load[2], equal[2]), status[ST_CAPTURE_RUNNING],
                               status[ST_CAPTURE_DONE]);
    end

    // Judgement
    miss = locked[23:0] !== 24'hFF_FFFF || !acked || error !== 1'b0 || take_edge != planned ||
           alignments == alignments_then || frame_state(last_load) != "valid" ||
           frame_state(last_load + 3) != "invalid" || status[ST_PLAYBACK_RUNNING] !== 1'b0 ||
           status[ST_PLAYBACK_REFUSED] !== refused || status[ST_CAPTURE_RUNNING] !== 1'b0;
    if (capture) begin
      if (oldest[8] !== 1'b1 || status[ST_CAPTURE_DONE] !== 1'b1) miss = 1'b1;
      for (int i = 0; i < 3; i++) begin
        if (seen_load[i] != expected_load[i] || !equal[i]) miss = 1'b1;
      end
    end
    $display("TRIAL %s: LANE_ENABLE %06h, every lane locked, write of ffffff planned at T = %0d%s, fast_playback at T%s | expected: reg_error 0, realign from T + 1, frame of load %0d valid and of load %0d invalid, STATUS[6] 0 [9] %b%s | seen: LANE_LOCKED %06h, take clock %0d, reg_error %b, %s, frames %s and %s, STATUS[6] %b [9] %b%s | %s",
             name, fewer, planned, either(capture, " while a wrapped capture runs", ""),
             either(offset > 0, $sformatf(" + %0d", offset), ""), last_load, last_load + 3, refused, expected_capture,
             locked[23:0], take_edge, error, either(alignments != alignments_then, "a realign", "no realign"),
             frame_state(last_load), frame_state(last_load + 3), status[ST_PLAYBACK_RUNNING],
             status[ST_PLAYBACK_REFUSED], seen_capture, either(miss, "MISS", "PASS"));
    trials++;
    if (miss) missed++;

    if (status[ST_PLAYBACK_RUNNING]) command(CMD_PLAYBACK_STOP);
    if (status[ST_CAPTURE_RUNNING]) command(CMD_CAPTURE_STOP);
    if (status[ST_PLAYBACK_REFUSED]) reg_write_check(ADDR_STATUS, 32'd1 << ST_PLAYBACK_REFUSED);
  endtask

  task automatic test_lane_enable_realign();
    int missed;
    int trials;
    missed = 0;
    trials = 0;
    /* verilator unroll_disable */
    for (int offset = 0; offset <= 2; offset++) begin
      lane_enable_realign_trial(either(offset == 0, "lane_enable_realign_playback_at_take",
                                       $sformatf("lane_enable_realign_playback_at_take_plus_%0d", offset)),
                                offset, 1'b0, 0, missed, trials);
    end
    /* verilator unroll_disable */
    for (int phase = 1; phase <= 3; phase++) begin
      lane_enable_realign_trial($sformatf("lane_enable_realign_capture_last_load_at_take_plus_%0d", phase), 1, 1'b1,
                                phase, missed, trials);
    end
    if (missed > 0) fail($sformatf("starts against the realign of a LANE_ENABLE write: %0d of %0d trials missed",
                                   missed, trials));
    traffic(8);
  endtask

  //--------------------------------------------------------------------------
  // fast_capture against a capture restart
  // fast_capture sampled at T + 1 of a capture start, while capture runs untriggered, wins over the write:
  // the first load after T + 1 is the trigger crossing, capture writes it and CAPTURE_POST further crossings
  // and stops, and the start is answered with reg_error. The capture has wrapped by then, so CAPTURE_OLDEST
  // and the slots follow from its first load. The first load after T + 1 falls at T + 2, T + 3 and T + 4.
  localparam int TRIGGER_POST = 100;

  task automatic fast_capture_restart_trial(string name, int phase, inout int missed, inout int trials);
    logic [31:0] rdata;
    logic [31:0] early;
    logic [31:0] status;
    logic [31:0] oldest;
    logic error;
    logic acked;
    logic start_error;
    logic start_acked;
    logic wrapped;
    logic miss;
    longint now_ps;
    longint raise_ps;
    longint planned;
    longint start_take;
    longint take_edge;
    longint first_load;
    longint trigger_load;
    longint expected_load [3];
    longint seen_load [3];
    logic equal [3];
    int trigger_index;
    int last_index;
    int expected_oldest;
    int slots [3];

    reg_write_check(ADDR_CAPTURE_POST, TRIGGER_POST);

    // Request time with the first load after T + 1 at T + 1 + phase, and a capture 48 sc_clk cycles ahead
    @(negedge sc_clk);
    now_ps = time_ps();
    planned = -1;
    raise_ps = now_ps;
    /* verilator unroll_disable */
    for (int j = 52; j < 300 && planned < 0; j++) begin
      raise_ps = now_ps + longint'(j * SC_PERIOD_NS * 1000.0);
      planned = access_edge_for(raise_ps);
      if (planned >= 0 && load_on_grid(planned + WRITE_TO_COMMAND_EDGE + 1) != planned + 1 + phase) planned = -1;
    end
    trigger_load = planned + 1 + phase;
    while (time_ps() < raise_ps - longint'(48 * SC_PERIOD_NS * 1000.0)) @(negedge sc_clk);
    timed_access(1'b1, ADDR_COMMAND, 32'd1 << CMD_CAPTURE_START, rdata, start_error, start_acked, start_take, 1'b1);
    first_load = load_on_grid(start_take + WRITE_TO_COMMAND_EDGE + 1);

    // The restart with fast_capture at T + 1
    while (time_ps() < raise_ps) @(negedge sc_clk);
    write_with_pulse(ADDR_COMMAND, 32'd1 << CMD_CAPTURE_START, 0, WRITE_TO_COMMAND_EDGE, error, acked, take_edge,
                     1'b1);
    reg_read(ADDR_STATUS, early);
    wait_edge(trigger_load + 3 * TRIGGER_POST + 30);
    reg_read(ADDR_STATUS, status);
    reg_read(ADDR_CAPTURE_OLDEST, oldest);

    // Trigger slot, newest slot and oldest slot
    trigger_index = int'((trigger_load - first_load) / 3);
    last_index = trigger_index + TRIGGER_POST;
    wrapped = last_index >= CAPTURE_SLOTS;
    expected_oldest = wrapped ? (last_index + 1) % CAPTURE_SLOTS : 0;
    slots[0] = trigger_index % CAPTURE_SLOTS;
    slots[1] = last_index % CAPTURE_SLOTS;
    slots[2] = expected_oldest;
    expected_load[0] = trigger_load;
    expected_load[1] = trigger_load + 3 * TRIGGER_POST;
    expected_load[2] = wrapped ? expected_load[1] - 3 * (CAPTURE_SLOTS - 1) : first_load;
    /* verilator unroll_disable */
    for (int i = 0; i < 3; i++) begin
      slot_holds(slots[i], expected_load[i], first_load - 30, expected_load[1] + 60, equal[i], seen_load[i]);
    end

    // Judgement
    miss = !start_acked || start_error !== 1'b0 || !acked || error !== 1'b1 || take_edge != planned ||
           early[ST_CAPTURE_RUNNING] !== 1'b1 || early[ST_CAPTURE_TRIGGERED] !== 1'b1 ||
           status[ST_CAPTURE_RUNNING] !== 1'b0 || status[ST_CAPTURE_TRIGGERED] !== 1'b0 ||
           status[ST_CAPTURE_DONE] !== 1'b1 || oldest[8:0] !== {wrapped, 8'(expected_oldest)};
    for (int i = 0; i < 3; i++) begin
      if (seen_load[i] != expected_load[i] || !equal[i]) miss = 1'b1;
    end
    $display("TRIAL %s: capture running untriggered from its first load %0d, CAPTURE_POST %0d, capture start planned at T = %0d with fast_capture at T + 1, trigger load %0d | expected: reg_error 1, STATUS[3] 1 [4] 1 after the write, then [3] 0 [4] 0 [5] 1, CAPTURE_OLDEST %03h, trigger slot %0d load %0d, newest slot %0d load %0d, oldest slot %0d load %0d | seen: take clock %0d, reg_error %b, STATUS[3] %b [4] %b after the write, then [3] %b [4] %b [5] %b, CAPTURE_OLDEST %03h, %s, %s, %s | %s",
             name, first_load, TRIGGER_POST, planned, trigger_load, {wrapped, 8'(expected_oldest)}, slots[0],
             expected_load[0], slots[1], expected_load[1], slots[2], expected_load[2], take_edge, error,
             early[ST_CAPTURE_RUNNING], early[ST_CAPTURE_TRIGGERED], status[ST_CAPTURE_RUNNING],
             status[ST_CAPTURE_TRIGGERED], status[ST_CAPTURE_DONE], oldest[8:0],
             slot_entry(slots[0], seen_load[0], equal[0]), slot_entry(slots[1], seen_load[1], equal[1]),
             slot_entry(slots[2], seen_load[2], equal[2]), either(miss, "MISS", "PASS"));
    trials++;
    if (miss) missed++;

    if (status[ST_CAPTURE_RUNNING]) command(CMD_CAPTURE_STOP);
  endtask

  task automatic test_fast_capture_meets_capture_restart();
    int missed;
    int trials;
    missed = 0;
    trials = 0;
    /* verilator unroll_disable */
    for (int phase = 1; phase <= 3; phase++) begin
      fast_capture_restart_trial($sformatf("fast_capture_meets_capture_restart_trigger_load_at_take_plus_%0d",
                                           phase + 1), phase, missed, trials);
    end
    if (missed > 0) fail($sformatf("fast_capture against a capture restart: %0d of %0d trials missed", missed, trials));
    traffic(8);
  endtask

  //--------------------------------------------------------------------------
  // Capture restart against the write of a marker crossing
  // A crossing loaded at edge L is written in clocks L to L + 2, and a restart that acts at T + 1 leaves
  // the crossings loaded at T - 1 and T in their old rows without counting them. The marker crossing is
  // loaded so that T + 1 is the last clock of its write, or its middle clock. MARKER_ROW is written 0 before
  // the restart, no other crossing from there to the stop carries a marker, and the restarted capture stops
  // two crossings after a trigger, so MARKER_ROW must still read 000.
  task automatic capture_restart_marker_trial(string name, int write_clock, inout int missed, inout int trials);
    logic [31:0] rdata;
    logic [31:0] status;
    logic [31:0] oldest;
    logic [31:0] marker_row;
    logic error;
    logic acked;
    logic start_error;
    logic start_acked;
    logic restarted;
    logic miss;
    longint now_ps;
    longint raise_ps;
    longint planned;
    longint start_take;
    longint take_edge;
    longint first_load;
    longint marker_load;
    longint crossing;
    longint from;
    longint trigger_load;
    longint restart_load;
    longint seen_load [2];
    logic equal [2];
    int old_slot;

    reg_write_check(ADDR_CAPTURE_POST, 32'd2);

    // Request time with T + 1 in the given clock of the marker crossing's write
    @(negedge sc_clk);
    now_ps = time_ps();
    planned = -1;
    marker_load = -1;
    raise_ps = now_ps;
    /* verilator unroll_disable */
    for (int j = 34; j < 300 && planned < 0; j++) begin
      raise_ps = now_ps + longint'(j * SC_PERIOD_NS * 1000.0);
      planned = access_edge_for(raise_ps);
      if (planned < 0) continue;
      marker_load = planned + WRITE_TO_COMMAND_EDGE - write_clock;
      if (load_on_grid(marker_load) != marker_load) planned = -1;
    end
    crossing = floor_div(marker_load - (LATENCY - SOURCE_TO_FRAME) - lane_clock_delay(latest_lane), 3);
    restart_load = load_on_grid(planned + WRITE_TO_COMMAND_EDGE + 1);
    trigger_load = load_on_grid(planned + 13);

    // The marker on every lane at that crossing, and none on the crossings around it
    from = crossing - 70;
    if (from < newest_crossing() + 2) from = newest_crossing() + 2;
    for (longint k = from; k <= crossing + 16; k++) begin
      if ((k == crossing) != is_marker_crossing(k)) begin
        for (int n = 0; n < LANE_COUNT; n++) fault[fault_key(n, k)] = FAULT_MARKER;
      end
    end

    // Capture of the crossings before, MARKER_ROW cleared, then the restart and a trigger soon after it
    while (time_ps() < raise_ps - longint'(30 * SC_PERIOD_NS * 1000.0)) @(negedge sc_clk);
    timed_access(1'b1, ADDR_COMMAND, 32'd1 << CMD_CAPTURE_START, rdata, start_error, start_acked, start_take, 1'b1);
    first_load = load_on_grid(start_take + WRITE_TO_COMMAND_EDGE + 1);
    while (time_ps() < raise_ps - longint'(14 * SC_PERIOD_NS * 1000.0)) @(negedge sc_clk);
    reg_write_check(ADDR_MARKER_ROW, 32'd0, 1'b0, 1'b1);
    while (time_ps() < raise_ps) @(negedge sc_clk);
    fork
      timed_access(1'b1, ADDR_COMMAND, 32'd1 << CMD_CAPTURE_START, rdata, error, acked, take_edge, 1'b1);
      fast_pulse(0, planned + 12);
    join
    wait_edge(trigger_load + 3 * 2 + 30);
    reg_read(ADDR_STATUS, status);
    reg_read(ADDR_CAPTURE_OLDEST, oldest);
    reg_read(ADDR_MARKER_ROW, marker_row);

    // Slot 0 holds the restart's first load, and the marker crossing stays in its old slot
    old_slot = int'((marker_load - first_load) / 3) % CAPTURE_SLOTS;
    slot_holds(0, restart_load, first_load - 30, trigger_load + 30, equal[0], seen_load[0]);
    slot_holds(old_slot, marker_load, first_load - 30, trigger_load + 30, equal[1], seen_load[1]);

    // Judgement
    restarted = 1'b0;
    if (source_restart.exists(marker_load + SOURCE_TO_FRAME)) restarted = source_restart[marker_load + SOURCE_TO_FRAME];
    miss = !start_acked || start_error !== 1'b0 || !acked || error !== 1'b0 || take_edge != planned || !restarted ||
           marker_row[8:0] !== 9'd0 || oldest[8:0] !== 9'd0 || status[ST_CAPTURE_RUNNING] !== 1'b0 ||
           status[ST_CAPTURE_DONE] !== 1'b1 || seen_load[0] != restart_load || !equal[0] ||
           seen_load[1] != marker_load || !equal[1];
    $display("TRIAL %s: capture from its first load %0d, MARKER_ROW written 000, marker crossing %0d loaded at %0d, written in clocks %0d to %0d, restart planned at T = %0d (T + 1 = %0d), fast_capture at %0d, CAPTURE_POST 2 | expected: reg_error 0, the marker crossing restarting the count, MARKER_ROW 000, CAPTURE_OLDEST 000, STATUS[3] 0 [5] 1, slot 0 load %0d, slot %0d load %0d | seen: take clock %0d, reg_error %b, count %s, MARKER_ROW %03h, CAPTURE_OLDEST %03h, STATUS[3] %b [5] %b, %s, %s | %s",
             name, first_load, crossing, marker_load, marker_load, marker_load + CAPTURE_WRITE_LAST, planned,
             planned + WRITE_TO_COMMAND_EDGE, planned + 12, restart_load, old_slot, marker_load, take_edge, error,
             either(restarted, "restarted", "not restarted"), marker_row[8:0], oldest[8:0],
             status[ST_CAPTURE_RUNNING], status[ST_CAPTURE_DONE],
             slot_entry(0, seen_load[0], equal[0]), slot_entry(old_slot, seen_load[1], equal[1]),
             either(miss, "MISS", "PASS"));
    trials++;
    if (miss) missed++;

    if (status[ST_CAPTURE_RUNNING]) command(CMD_CAPTURE_STOP);
  endtask

  task automatic test_capture_restart_in_marker_write();
    int missed;
    int trials;
    missed = 0;
    trials = 0;
    capture_restart_marker_trial("capture_restart_in_marker_write_last_clock", CAPTURE_WRITE_LAST, missed, trials);
    capture_restart_marker_trial("capture_restart_in_marker_write_middle_clock", CAPTURE_WRITE_LAST - 1, missed,
                                 trials);
    if (missed > 0) fail($sformatf("capture restart against a marker crossing's write: %0d of %0d trials missed",
                                   missed, trials));
    traffic(8);
  endtask

  //--------------------------------------------------------------------------
  // Playback over the marker slot with few lanes enabled
  // Playback sets every lane's marker at the slot in MARKER_ROW, and the counter restarts there whatever
  // the lane enables, so the marker slot's frame carries count 0 and the frames after it count on. Played
  // frames are valid whatever the state of the lanes. One trial has no lane enabled, one has lane 0.
  task automatic playback_marker_trial(string name, logic [23:0] lanes, int marker_slot, inout int missed,
                                       inout int trials);
    logic [31:0] status;
    logic miss;
    longint play_edge;
    longint first_load;
    longint load;
    int start_slot;
    int length;
    int frames;
    int slot;
    int count;
    string expected_frames;
    string seen_frames;

    start_slot = marker_slot - 2;
    length = 6;
    if (enabled_lanes != lanes) lane_enable_write(lanes);
    traffic(4);
    reg_write_check(ADDR_MARKER_ROW, {23'd0, 1'b1, 8'(marker_slot)});
    reg_write_check(ADDR_PLAYBACK_START, start_slot);
    reg_write_check(ADDR_PLAYBACK_LENGTH, length);
    reg_write_check(ADDR_STATUS, 32'd1 << ST_PLAYBACK_REFUSED);

    // Playback, every frame recorded by its load
    trial_start_slot = start_slot;
    trial_length = length;
    play_edge = cycle + 12;
    first_load = load_on_grid(play_edge + PLAYBACK_START_DELAY);
    frames = 2 * length + 2;
    start_record(1'b0);
    start_playback_fast(play_edge, start_slot, length, marker_slot);
    wait_edge(first_load + 3 * frames + SOURCE_TO_FRAME + 3);
    record_on = 1'b0;
    reg_read(ADDR_STATUS, status);
    stop_playback_command();

    // Judgement: the slots from the first played load, and the count from the first marker slot on
    miss = status[ST_PLAYBACK_RUNNING] !== 1'b1 || status[ST_PLAYBACK_REFUSED] !== 1'b0;
    expected_frames = "";
    seen_frames = "";
    count = -1;
    for (int k = 0; k < frames; k++) begin
      load = first_load + 3 * k;
      slot = (start_slot + k % length) % CAPTURE_SLOTS;
      if (slot == marker_slot) count = 0;
      else if (count >= 0) count++;
      expected_frames = {expected_frames, " ", watch_entry(1'b1, slot, count)};
      seen_frames = {seen_frames, " ", record_entry(load)};
      if (!record_valid.exists(load) || !record_valid[load] || record_source[load] != slot) miss = 1'b1;
      else if (count >= 0 && int'(record_count[load]) != count % 16) miss = 1'b1;
    end
    $display("TRIAL %s: LANE_ENABLE %06h, MARKER_ROW slot %0d valid, fast_playback at %0d from slot %0d, length %0d | expected: frames from load %0d%s, STATUS[6] 1 [9] 0 | seen: frames%s, STATUS[6] %b [9] %b | %s",
             name, lanes, marker_slot, play_edge, start_slot, length, first_load, expected_frames, seen_frames,
             status[ST_PLAYBACK_RUNNING], status[ST_PLAYBACK_REFUSED], either(miss, "MISS", "PASS"));
    trials++;
    if (miss) missed++;
  endtask

  task automatic test_playback_marker_slot();
    longint trigger_start;
    longint start_request;
    longint first_captured;
    int missed;
    int trials;

    // Known rows from slot 0 on
    for (int slot = 0; slot < CAPTURE_SLOTS; slot++) begin
      for (int n = 0; n < LANE_COUNT; n++) row_known[n / 3][3 * slot + n % 3] = 1'b0;
    end
    capture_around_trigger(20, 10, trigger_start, start_request);
    traffic(26);
    status_check(ST_CAPTURE_DONE, 1'b1, "capture done before the marker slot trials");
    check_capture(trigger_start, 20, start_request, trigger_start, first_captured);

    missed = 0;
    trials = 0;
    playback_marker_trial("playback_marker_slot_with_lane_0", 24'h00_0001, 10, missed, trials);
    playback_marker_trial("playback_marker_slot_without_lanes", 24'h00_0000, 10, missed, trials);
    lane_enable_write(24'hFF_FFFF);
    if (missed > 0) fail($sformatf("playback over the marker slot with few lanes: %0d of %0d trials missed", missed,
                                   trials));
    traffic(8);
  endtask

  //--------------------------------------------------------------------------
  // PLAYBACK_START written against a playback start or a loop's end
  // The sequencer takes PLAYBACK_START at edge T + 2, one clock after the register, so a playback start
  // sampled at T + 1 or earlier plays from the old slot and one sampled at T + 2 or later from the new one.
  // A loop's end reads it when the sequencer fetches the loop's last crossing, in the clock after the load
  // two before that crossing's load L. With unstretched crossings that is clock L - 6, so the next loop
  // takes the new slot with T + 1 at L - 7 or earlier and the old one with T + 1 at L - 6 or later.
  // Every loop plays the rows of one start slot whole, and its count (the wrap after slot 169 and the
  // restart at MARKER_ROW) follows the slot played. The loops are 40 slots long, from slot 0 (old) or
  // slot 150 (new, wrapping to slot 19), and MARKER_ROW holds slot 0, so the count restarts in both.
  localparam int SEQUENCER_TAKE_EDGE = 2;
  localparam int LAST_FETCH_LEAD = 2 * 3;
  localparam int LOOP_SLOTS = 40;
  localparam int OLD_START = 0;
  localparam int NEW_START = 150;
  localparam int LOOP_MARKER_SLOT = 0;
  localparam int LOOP_TRIAL_FRAMES = 2 + 2 * LOOP_SLOTS + 2;

  function automatic string offset_text(string base, int offset);
    if (offset == 0) return base;
    if (offset < 0) return $sformatf("%s - %0d", base, -offset);
    return $sformatf("%s + %0d", base, offset);
  endfunction

  function automatic string offset_name(string base, int offset);
    if (offset == 0) return base;
    if (offset < 0) return $sformatf("%s_minus_%0d", base, -offset);
    return $sformatf("%s_plus_%0d", base, offset);
  endfunction

  // Slot of a loop's frame, for a loop from the old slot (O), from the new one (N), or the rows of the old
  // slot counted from the new one (M)
  function automatic int loop_slot(string outcome, int index);
    if (outcome == "O") return (OLD_START + index) % CAPTURE_SLOTS;
    if (outcome == "N") return (NEW_START + index) % CAPTURE_SLOTS;
    return (OLD_START + index % (CAPTURE_SLOTS - NEW_START)) % CAPTURE_SLOTS;
  endfunction

  // Outcome of the loop whose first frame is watched at the given index
  function automatic string seen_loop(int first);
    string outcomes [3];
    logic same;
    outcomes = '{"O", "N", "M"};
    /* verilator unroll_disable */
    for (int k = 0; k < 3; k++) begin
      same = 1'b1;
      /* verilator unroll_disable */
      for (int i = 0; i < LOOP_SLOTS && same; i++) begin
        if (!watch_seen[first + i] || watch_valid[first + i] !== 1'b1 ||
            watch_source[first + i] != loop_slot(outcomes[k], i)) same = 1'b0;
      end
      if (same) return outcomes[k];
    end
    return "?";
  endfunction

  // Watched frames as runs of slots, with L for a frame from the lanes, x for an invalid one, ? for one of
  // neither and - for none
  function automatic string slot_runs(int sources [$]);
    string text;
    string item;
    int run_from;
    text = "";
    run_from = -1;
    /* verilator unroll_disable */
    for (int i = 0; i < sources.size(); i++) begin
      if (sources[i] >= 0 && i + 1 < sources.size() && sources[i + 1] == (sources[i] + 1) % CAPTURE_SLOTS) begin
        if (run_from < 0) run_from = sources[i];
        continue;
      end
      if (sources[i] >= 0 && run_from >= 0) item = $sformatf("%0d-%0d", run_from, sources[i]);
      else if (sources[i] >= 0) item = $sformatf("%0d", sources[i]);
      else if (sources[i] == FROM_LANES) item = "L";
      else if (sources[i] == FROM_NEITHER) item = "?";
      else if (sources[i] == FROM_NOTHING) item = "x";
      else item = "-";
      run_from = -1;
      if (text.len() == 0) text = item;
      else text = {text, " ", item};
    end
    return text;
  endfunction

  // One trial. With at_loop_end clear, fast_playback is sampled at T + offset and the first loop is judged.
  // With it set, playback starts from the old slot and T + 1 falls at L + offset, L the first loop's last
  // load, and the second loop is judged. Returns the judged loop's outcome.
  task automatic playback_start_write_trial(string name, logic at_loop_end, int offset, inout int missed,
                                            inout int trials, output string outcome);
    logic [31:0] rdata;
    logic [31:0] status;
    logic error;
    logic acked;
    logic miss;
    longint now_ps;
    longint raise_ps;
    longint planned;
    longint take_edge;
    longint play_edge;
    longint first_load;
    longint last_load;
    int loops;
    int frames;
    int base;
    int count;
    int counts_off;
    int first_off;
    int slot;
    int expected_count [LOOP_TRIAL_FRAMES];
    int expected_source [$];
    int seen_source [$];
    string expected [3];
    string seen [3];
    string judged;
    string off_note;

    reg_write_check(ADDR_PLAYBACK_START, OLD_START);
    reg_write_check(ADDR_STATUS, 32'd1 << ST_PLAYBACK_REFUSED);
    loops = at_loop_end ? 2 : 1;
    frames = 2 + loops * LOOP_SLOTS + 2;

    // Request time, and the fast_playback edge that puts the start or the loop's end where wanted
    @(negedge sc_clk);
    now_ps = time_ps();
    planned = -1;
    raise_ps = now_ps;
    play_edge = -1;
    first_load = -1;
    /* verilator unroll_disable */
    for (int j = 14; j < 400 && planned < 0; j++) begin
      raise_ps = now_ps + longint'(j * SC_PERIOD_NS * 1000.0);
      planned = access_edge_for(raise_ps);
      if (planned < 0) continue;
      if (!at_loop_end) begin
        play_edge = planned + offset;
        first_load = load_on_grid(play_edge + PLAYBACK_START_DELAY);
      end else begin
        last_load = planned + WRITE_TO_COMMAND_EDGE - offset;
        first_load = last_load - 3 * (LOOP_SLOTS - 1);
        play_edge = first_load - PLAYBACK_START_DELAY;
        if (load_on_grid(last_load) != last_load || play_edge < cycle + 8) planned = -1;
      end
    end
    if (planned < 0) begin
      fail($sformatf("%s: no request time found", name));
      trials++;
      missed++;
      outcome = "?";
      return;
    end
    last_load = first_load + 3 * (LOOP_SLOTS - 1);

    // Expected loops: the first from the old slot when it is judged at the loop's end, then the judged
    // loop, then the new slot
    expected[0] = "O";
    expected[1] = "N";
    expected[2] = "N";
    if (!at_loop_end) begin
      expected[0] = offset <= WRITE_TO_COMMAND_EDGE ? "O" : "N";
      judged = expected[0];
    end else begin
      expected[1] = last_load - LAST_FETCH_LEAD >= planned + SEQUENCER_TAKE_EDGE ? "N" : "O";
      judged = expected[1];
    end

    // Playback and the write, every frame from two loads before the first played one watched
    trial_start_slot = NEW_START;
    trial_length = CAPTURE_SLOTS - NEW_START + LOOP_SLOTS;
    watch_off_grid = 0;
    for (int k = 0; k < WATCH_FRAMES; k++) watch_seen[k] = 1'b0;
    watch_from = first_load - 6;
    watch_until = 64'h7FFF_FFFF_FFFF;
    watch_on = 1'b1;
    take_edge = -1;
    fork
      fast_pulse(1, play_edge);
      begin
        while (time_ps() < raise_ps) @(negedge sc_clk);
        timed_access(1'b1, ADDR_PLAYBACK_START, NEW_START, rdata, error, acked, take_edge, 1'b1);
      end
    join
    if (acked && !error) reference.register_write(ADDR_PLAYBACK_START, NEW_START);
    wait_edge(first_load + 3 * (frames - 3) + SOURCE_TO_FRAME + 3);
    reg_read(ADDR_STATUS, status);
    command(CMD_PLAYBACK_STOP);
    traffic(8);
    watch_on = 1'b0;
    playback_on = 1'b0;
    if (status[ST_PLAYBACK_REFUSED]) reg_write_check(ADDR_STATUS, 32'd1 << ST_PLAYBACK_REFUSED);

    // Outcome of each loop
    for (int k = 0; k < 3; k++) seen[k] = "?";
    for (int k = 0; k < loops; k++) seen[k] = seen_loop(2 + k * LOOP_SLOTS);
    outcome = seen[loops - 1];
    expected_source.delete();
    seen_source.delete();
    /* verilator unroll_disable */
    for (int i = 0; i < frames; i++) begin
      if (i < 2) expected_source.push_back(FROM_LANES);
      else if (i < 2 + loops * LOOP_SLOTS) expected_source.push_back(loop_slot(expected[(i - 2) / LOOP_SLOTS],
                                                                             (i - 2) % LOOP_SLOTS));
      else expected_source.push_back(loop_slot("N", i - 2 - loops * LOOP_SLOTS));
      if (!watch_seen[i]) seen_source.push_back(-9);
      else if (watch_valid[i] !== 1'b1) seen_source.push_back(FROM_NOTHING);
      else seen_source.push_back(watch_source[i]);
    end

    // Counts from the frame before the first played one: 0 at the marker slot, one more elsewhere
    base = watch_seen[1] && watch_valid[1] === 1'b1 ? int'(watch_count[1]) : -1;
    count = base;
    counts_off = 0;
    first_off = -1;
    /* verilator unroll_disable */
    for (int i = 2; i < frames; i++) begin
      slot = expected_source[i];
      count = slot == LOOP_MARKER_SLOT ? 0 : (count + 1) % 16;
      expected_count[i] = count;
      if (base < 0 || !watch_seen[i] || int'(watch_count[i]) != count) begin
        counts_off++;
        if (first_off < 0) first_off = i;
      end
    end

    off_note = "";
    if (first_off >= 0) begin
      off_note = $sformatf(" (first at frame %0d: %0d, expected %0d)", first_off,
                           watch_seen[first_off] ? int'(watch_count[first_off]) : -1, expected_count[first_off]);
    end

    miss = !acked || error !== 1'b0 || take_edge != planned || watch_off_grid != 0 ||
           status[ST_PLAYBACK_RUNNING] !== 1'b1 || status[ST_PLAYBACK_REFUSED] !== 1'b0 || counts_off != 0;
    /* verilator unroll_disable */
    for (int i = 0; i < frames; i++) begin
      if (seen_source[i] != expected_source[i]) miss = 1'b1;
    end
    $display("TRIAL %s: PLAYBACK_START %0d written with %0d, planned at T = %0d, %s, loops of %0d slots, MARKER_ROW slot %0d valid | expected: reg_error 0, frames from load %0d: %s (%s, then slot %0d on), count 0 at slot %0d and one more at every other played frame, STATUS[6] 1 [9] 0 | seen: take clock %0d, reg_error %b, frames %s (%s), %0d counts off%s, %0d off the grid, STATUS[6] %b [9] %b | %s",
             name, OLD_START, NEW_START, planned,
             either(at_loop_end, $sformatf("fast_playback at %0d from slot %0d, T + 1 at %s (L = %0d)", play_edge,
                                           OLD_START, offset_text("L", offset), last_load),
                    $sformatf("fast_playback at %s", offset_text("T", offset))),
             LOOP_SLOTS, LOOP_MARKER_SLOT, first_load - 6, slot_runs(expected_source),
             either(at_loop_end, {"loops O and ", judged}, {"loop ", judged}), NEW_START,
             LOOP_MARKER_SLOT, take_edge, error, slot_runs(seen_source),
             either(at_loop_end, {"loops ", seen[0], " and ", seen[1]}, {"loop ", seen[0]}), counts_off, off_note,
             watch_off_grid, status[ST_PLAYBACK_RUNNING], status[ST_PLAYBACK_REFUSED], either(miss, "MISS", "PASS"));
    trials++;
    if (miss) missed++;
  endtask

  task automatic test_playback_start_meets_loop();
    longint trigger_start;
    longint start_request;
    longint first_captured;
    int missed;
    int trials;
    string outcome;
    string expected_sweep;
    string seen_sweep;

    // Every slot written by a capture that wraps
    for (int slot = 0; slot < CAPTURE_SLOTS; slot++) begin
      for (int n = 0; n < LANE_COUNT; n++) row_known[n / 3][3 * slot + n % 3] = 1'b0;
    end
    capture_around_trigger(169, 10, trigger_start, start_request);
    traffic(CAPTURE_SLOTS + 6);
    status_check(ST_CAPTURE_DONE, 1'b1, "capture done before the PLAYBACK_START trials");
    check_capture(trigger_start, 169, start_request, trigger_start, first_captured);
    for (int i = 0; i < CAPTURE_SLOTS - NEW_START + LOOP_SLOTS; i++) begin
      if (!played_known((NEW_START + i) % CAPTURE_SLOTS)) fail($sformatf("slot %0d not written by the capture",
                                                                         (NEW_START + i) % CAPTURE_SLOTS));
    end
    reg_write_check(ADDR_MARKER_ROW, {23'd0, 1'b1, 8'(LOOP_MARKER_SLOT)});
    reg_write_check(ADDR_PLAYBACK_LENGTH, LOOP_SLOTS);
    missed = 0;
    trials = 0;

    // fast_playback from T - 4 to T + 5
    expected_sweep = "";
    seen_sweep = "";
    /* verilator unroll_disable */
    for (int offset = -4; offset <= 5; offset++) begin
      playback_start_write_trial({"playback_start_write_fast_playback_at_", offset_name("take", offset)}, 1'b0, offset,
                                 missed, trials, outcome);
      expected_sweep = {expected_sweep, either(offset <= WRITE_TO_COMMAND_EDGE, "O", "N")};
      seen_sweep = {seen_sweep, outcome};
    end
    $display("TRIAL playback_start_write_fast_playback_sweep: fast_playback from T - 4 to T + 5, first loop from slot %0d (O) or %0d (N) | expected: %s | seen: %s | %s",
             OLD_START, NEW_START, expected_sweep, seen_sweep, either(expected_sweep == seen_sweep, "PASS", "MISS"));
    trials++;
    if (expected_sweep != seen_sweep) missed++;

    // The write against a loop's end, T + 1 from L - 14 to L + 1
    expected_sweep = "";
    seen_sweep = "";
    /* verilator unroll_disable */
    for (int offset = -14; offset <= 1; offset++) begin
      playback_start_write_trial({"playback_start_write_at_", offset_name("last_load", offset)}, 1'b1, offset, missed,
                                 trials, outcome);
      expected_sweep = {expected_sweep, either(-LAST_FETCH_LEAD >= offset - WRITE_TO_COMMAND_EDGE + SEQUENCER_TAKE_EDGE,
                                               "N", "O")};
      seen_sweep = {seen_sweep, outcome};
    end
    $display("TRIAL playback_start_write_loop_end_sweep: T + 1 from L - 14 to L + 1, second loop from slot %0d (O) or %0d (N), last crossing fetched in clock %s | expected: %s | seen: %s | %s",
             OLD_START, NEW_START, offset_text("L", -LAST_FETCH_LEAD), expected_sweep, seen_sweep,
             either(expected_sweep == seen_sweep, "PASS", "MISS"));
    trials++;
    if (expected_sweep != seen_sweep) missed++;

    if (missed > 0) fail($sformatf("PLAYBACK_START against a playback start or a loop's end: %0d of %0d trials missed",
                                   missed, trials));
    traffic(8);
  endtask

  //--------------------------------------------------------------------------
  // Slot limits of CAPTURE_POST and PLAYBACK_START
  // Both registers read back as written, but a CAPTURE_POST above 169 acts as 169 and a PLAYBACK_START
  // above 169 as 0. The captures run with 170, 171 and 255 and then with 169, so that the last one, whose
  // image the playback trials use, stays right on a block that gets the limit wrong. Each capture wraps
  // and must leave the trigger crossing in its slot and the newest crossing in the slot before it.
  localparam int LIMIT_UNTRIGGERED = 4;
  localparam int LIMIT_LENGTH = 4;
  localparam int LIMIT_LOOPS = 3;

  task automatic capture_post_limit_trial(logic [7:0] value, inout int missed, inout int trials);
    logic [31:0] readback;
    logic [31:0] status;
    logic [31:0] oldest;
    logic [31:0] rows [$];
    longint trigger_start;
    longint start_request;
    longint first_captured;
    longint expected_load [2];
    longint seen_load [2];
    int post;
    int trigger_index;
    int last_index;
    int slots [2];
    logic [8:0] expected_oldest;
    int errors_before;
    int check_errors;
    logic miss;

    post = capture_post_used(value);
    capture_around_trigger(value, LIMIT_UNTRIGGERED, trigger_start, start_request);
    traffic(CAPTURE_SLOTS + 6);
    reg_read(ADDR_STATUS, status);
    reg_read(ADDR_CAPTURE_POST, readback);
    errors_before = errors;
    check_capture(trigger_start, post, start_request, trigger_start, first_captured);
    check_errors = errors - errors_before;
    reg_read(ADDR_CAPTURE_OLDEST, oldest);

    // Trigger slot and newest slot, each named by the load whose lane 0 cells it holds
    expected_load[0] = trigger_start - SOURCE_TO_FRAME;
    expected_load[1] = expected_load[0] + 3 * post;
    trigger_index = first_captured < 0 ? 0 : int'((trigger_start - first_captured) / 3);
    last_index = trigger_index + post;
    expected_oldest = {last_index >= CAPTURE_SLOTS,
                       8'(last_index >= CAPTURE_SLOTS ? (last_index + 1) % CAPTURE_SLOTS : 0)};
    slots[0] = trigger_index % CAPTURE_SLOTS;
    slots[1] = last_index % CAPTURE_SLOTS;
    /* verilator unroll_disable */
    for (int i = 0; i < 2; i++) begin
      sram_read_rows(0, 3 * slots[i], 1, rows);
      seen_load[i] = load_of_row(rows[0], start_request, expected_load[1] + 60);
    end

    miss = first_captured < 0 || readback !== reference.register_read(ADDR_CAPTURE_POST) ||
           status[ST_CAPTURE_RUNNING] !== 1'b0 || status[ST_CAPTURE_TRIGGERED] !== 1'b0 ||
           status[ST_CAPTURE_DONE] !== 1'b1 || oldest[8:0] !== expected_oldest || check_errors != 0;
    for (int i = 0; i < 2; i++) begin
      if (seen_load[i] != expected_load[i]) miss = 1'b1;
    end
    $display("TRIAL slot_limits_capture_post_%0d: CAPTURE_POST written with %0d, capture start requested at %0d, trigger load %0d | expected: read back %0d, trigger crossing and %0d more captured, STATUS[3] 0 [4] 0 [5] 1, CAPTURE_OLDEST %03h, trigger slot %0d load %0d, newest slot %0d load %0d, no capture check errors | seen: read back %0d, STATUS[3] %b [4] %b [5] %b, CAPTURE_OLDEST %03h, slot %0d load %s, slot %0d load %s, %0d capture check errors | %s",
             value, value, start_request, expected_load[0], value, post, expected_oldest, slots[0],
             expected_load[0], slots[1], expected_load[1], readback, status[ST_CAPTURE_RUNNING],
             status[ST_CAPTURE_TRIGGERED], status[ST_CAPTURE_DONE], oldest[8:0], slots[0], load_name(seen_load[0]),
             slots[1], load_name(seen_load[1]), check_errors, either(miss, "MISS", "PASS"));
    trials++;
    if (miss) missed++;
    if (status[ST_CAPTURE_RUNNING]) command(CMD_CAPTURE_STOP);
  endtask

  // Playback by fast_playback over LIMIT_LENGTH slots, every frame from two loads before the first played
  // one watched, for LIMIT_LOOPS loops. Every loop after the first takes its start slot at a loop's end.
  task automatic playback_start_limit_trial(logic [7:0] value, inout int missed, inout int trials);
    logic [31:0] readback;
    logic [31:0] status;
    longint play_edge;
    longint first_load;
    int first_slot;
    int frames;
    int expected_source [$];
    int seen_source [$];
    logic miss;

    first_slot = playback_start_used(value);
    frames = 2 + LIMIT_LOOPS * LIMIT_LENGTH;
    reg_write_check(ADDR_PLAYBACK_START, value);
    reg_read(ADDR_PLAYBACK_START, readback);

    trial_start_slot = 0;
    trial_length = CAPTURE_SLOTS;
    watch_off_grid = 0;
    for (int k = 0; k < WATCH_FRAMES; k++) watch_seen[k] = 1'b0;
    play_edge = cycle + 8;
    first_load = load_on_grid(play_edge + PLAYBACK_START_DELAY);
    watch_from = first_load - 6;
    watch_until = 64'h7FFF_FFFF_FFFF;
    watch_on = 1'b1;
    fast_pulse(1, play_edge);
    wait_edge(first_load + 3 * (frames - 3) + SOURCE_TO_FRAME + 3);
    reg_read(ADDR_STATUS, status);
    command(CMD_PLAYBACK_STOP);
    traffic(8);
    watch_on = 1'b0;
    playback_on = 1'b0;

    expected_source.delete();
    seen_source.delete();
    /* verilator unroll_disable */
    for (int i = 0; i < frames; i++) begin
      if (i < 2) expected_source.push_back(FROM_LANES);
      else expected_source.push_back((first_slot + (i - 2) % LIMIT_LENGTH) % CAPTURE_SLOTS);
      if (!watch_seen[i]) seen_source.push_back(-9);
      else if (watch_valid[i] !== 1'b1) seen_source.push_back(FROM_NOTHING);
      else seen_source.push_back(watch_source[i]);
    end

    miss = readback !== reference.register_read(ADDR_PLAYBACK_START) || watch_off_grid != 0 ||
           status[ST_PLAYBACK_RUNNING] !== 1'b1 || status[ST_PLAYBACK_REFUSED] !== 1'b0;
    for (int i = 0; i < frames; i++) begin
      if (seen_source[i] != expected_source[i]) miss = 1'b1;
    end
    $display("TRIAL slot_limits_playback_start_%0d: PLAYBACK_START written with %0d, PLAYBACK_LENGTH %0d, fast_playback at %0d | expected: read back %0d, frames from load %0d: %s (%0d loops from slot %0d), STATUS[6] 1 [9] 0 | seen: read back %0d, frames %s, %0d off the grid, STATUS[6] %b [9] %b | %s",
             value, value, LIMIT_LENGTH, play_edge, value, first_load - 6, slot_runs(expected_source), LIMIT_LOOPS,
             first_slot, readback, slot_runs(seen_source), watch_off_grid, status[ST_PLAYBACK_RUNNING],
             status[ST_PLAYBACK_REFUSED], either(miss, "MISS", "PASS"));
    trials++;
    if (miss) missed++;
    if (status[ST_PLAYBACK_REFUSED]) reg_write_check(ADDR_STATUS, 32'd1 << ST_PLAYBACK_REFUSED);
  endtask

  task automatic test_slot_limits();
    logic [7:0] values [4];
    int missed;
    int trials;
    values = '{8'd170, 8'd171, 8'd255, 8'd169};
    missed = 0;
    trials = 0;

    // CAPTURE_POST
    for (int slot = 0; slot < CAPTURE_SLOTS; slot++) begin
      for (int n = 0; n < LANE_COUNT; n++) row_known[n / 3][3 * slot + n % 3] = 1'b0;
    end
    /* verilator unroll_disable */
    for (int i = 0; i < 4; i++) capture_post_limit_trial(values[i], missed, trials);

    // PLAYBACK_START over the slots of the last capture
    for (int slot = 0; slot < CAPTURE_SLOTS; slot++) begin
      if (!played_known(slot)) fail($sformatf("slot %0d not written by the capture", slot));
    end
    reg_write_check(ADDR_PLAYBACK_LENGTH, LIMIT_LENGTH);
    /* verilator unroll_disable */
    for (int i = 0; i < 4; i++) playback_start_limit_trial(values[i], missed, trials);

    if (missed > 0) fail($sformatf("CAPTURE_POST and PLAYBACK_START above slot 169: %0d of %0d trials missed", missed,
                                   trials));
    traffic(8);
  endtask

  //--------------------------------------------------------------------------

  initial begin
    int model_errors;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    verbose = $test$plusargs("verbose");
    void'($urandom(seed));
    stream_seed = mix(32'(seed), 32'h5446_4201);
    sc_phase_ns = $urandom_range(0, 99);
    reference = new();
    for (int n = 0; n < LANE_COUNT; n++) begin
      bit_delay[n] = bits_for(30, 0);
      train_from[n] = -1000000;
      train_until[n] = 64'h7FFF_FFFF_FFFF;
      silent[n] = 1'b0;
      enable_view[n] = VIEW_ON;
      content_any[n] = 1'b0;
      view_changes[n] = 0;
      lag[n] = 0;
    end
    for (int m = 0; m < 8; m++) begin
      for (int r = 0; r < 512; r++) row_known[m][r] = 1'b0;
    end
    for (int l = 0; l < LINKS; l++) valid_count[l] = 0;

    model_errors = self_check();
    if (model_errors != 0) fail("reference model self-check");
    $display("test %s seed %0d period %0.3f ns", test_name, seed, period_ns);

    // Each run is a process of its own, and the frame checks keep their loops rolled, so that the
    // compiled bench is split into functions of a size the C++ compiler handles in minutes.
    case (test_name)
      "workload": fork test_workload(); join
      "latency": fork test_latency(); join
      "deskew": begin
        fork test_deskew(); join
        fork test_lane_enable_after_realign(); join
        fork test_lane_enable_while_unlocked(); join
        fork test_lane_enable_in_collection(); join
      end
      "realign": begin
        fork test_realign(); join
        fork test_playback_realign(1'b0); join
        fork test_realign_after_collection(); join
        fork test_playback_after_realign(); join
        fork test_playback_after_strobe_move(); join
        fork test_realign_against_playback(); join
        fork test_capture_in_stretch(); join
        fork test_playback_unaligned(); join
        fork test_register_start_after_realign(); join
      end
      "remap": fork test_remap(); join
      "capture": begin
        fork test_capture(); join
        fork test_capture_restart(); join
        fork test_capture_restart_in_marker_write(); join
        fork test_playback_marker_slot(); join
        fork test_playback_start_meets_loop(); join
        fork test_slot_limits(); join
      end
      "sram_rules": begin
        fork test_sram_rules(); join
        fork test_realign_ends_capture(); join
      end
      "command_race": begin
        fork test_command_race(); join
        fork test_sram_meets_playback(); join
        fork test_start_meets_realign(); join
        fork test_playback_after_capture_end(); join
        fork test_lane_enable_realign(); join
        fork test_fast_capture_meets_capture_restart(); join
      end
      "sc_reset": fork test_sc_reset(); join
      "main_reset": fork test_main_reset(); join
      "both_reset": fork test_both_reset(); join
      "errors": begin
        fork test_errors(); join
        fork test_enable_before_marker(); join
      end
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    clocks(12);
    finish_run();
  end

endmodule
