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
    return crossing >= 0 && crossing % ORBIT == 0;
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

  task automatic lane_enable_write(logic [23:0] value);
    for (int n = 0; n < LANE_COUNT; n++) begin
      if (value[n] && !enabled_lanes[n]) begin
        enable_view[n] = VIEW_EITHER;
        content_any[n] = 1'b1;
      end else if (!value[n] && enabled_lanes[n]) begin
        enable_view[n] = VIEW_EITHER;
      end
    end
    enabled_lanes = value;
    reg_write_check(ADDR_LANE_ENABLE, 32'(value));
    clocks(16);
    for (int n = 0; n < LANE_COUNT; n++) begin
      enable_view[n] = enabled_lanes[n] ? VIEW_ON : VIEW_OFF;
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
    for (int l = 0; l < LINKS; l++) begin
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
    for (int n = 0; n < LANE_COUNT; n++) content_any[n] = 1'b0;
    found = -1;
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
    if (crossing % ORBIT != 2) fail($sformatf("first valid crossing %0d is not two after a marker", crossing));
    if (expected_first_valid >= 0 && crossing != expected_first_valid) begin
      fail($sformatf("first valid crossing %0d, expected %0d", crossing, expected_first_valid));
    end
    if (count !== 4'd2) fail($sformatf("first valid frame carries count %0d, expected 2", count));
    if (idle_since_realign > 2) fail($sformatf("crossing stretched by %0d clocks", idle_since_realign));
    model_count = 12'd2;
  endfunction

  function automatic void check_valid_frame(longint start, frame_bytes_t observed [LINKS], logic [3:0] count);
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
      restart_low = slot == playback_marker_slot;
      restart_high = restart_low;
      source_cells[start] = cells;
      source_restart[start] = restart_low;
      if (played_ok) check_count(count, restart_low, restart_high, start);
      else model_count = {model_count[11:4], count};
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

  function automatic void check_frame(longint start, int idle_before);
    frame_bytes_t observed [LINKS];
    logic valid;
    logic [3:0] count;
    frames_seen++;
    if (verbose) $display("frame %0d: %012h %012h %012h", start, words[1][0], words[1][1], words[1][2]);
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

    if (!aligned) begin
      lanes_in_flux = 1'b0;
      if (playback_on && start - SOURCE_TO_FRAME >= playback_first_load) begin
        // Playback started in the clock after a realign takes the realign's first crossing. That
        // frame counts on from the count the realign held instead of carrying 2, so its count is
        // taken as it comes and only the slots are checked.
        take_lags();
        for (int n = 0; n < LANE_COUNT; n++) content_any[n] = 1'b0;
        alignments++;
        if (verbose) $display("played first valid frame at %0d carries count %0d, count before %0d", start, count,
                              model_count[3:0]);
        model_count = {model_count[11:4], count} - 12'd1;
        check_valid_frame(start, observed, count);
      end else begin
        check_first_valid(start, observed, count);
        source_restart[start] = 1'b0;
      end
      aligned = 1'b1;
      realign_expected = 1'b0;
      expected_first_valid = -1;
      invalid_deadline = -1;
    end else begin
      check_valid_frame(start, observed, count);
    end
    last_valid = 1'b1;
    valid_frames++;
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
    for (int step = 0; step < 4; step++) begin
      if (masks[step] != enabled_lanes) begin
        lane_enable_write(masks[step]);
      end
      fast_realign_clean(marker);
      wait_aligned(3 * 3 * ORBIT + 200, $sformatf("realign step %0d", step));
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

    // The realign ends the capture as its count would: the last crossing written is the one
    // loaded at the edge that samples fast_realign, since the realign runs from that edge on,
    // unless the count ended first. CAPTURE_OLDEST then follows from the number of crossings
    // written since the capture start, wrapped or not.
    captured_post = 0;
    for (longint start = trigger_start + 1; start <= realign_edge + SOURCE_TO_FRAME; start++) begin
      if (source_cells.exists(start)) captured_post++;
    end
    if (captured_post > post) captured_post = post;
    if (verbose) $display("capture stopped %0d crossings after the trigger at %0d, %s", captured_post, trigger_start,
                          captured_post < post ? "by the realign" : "by its count");
    check_capture(trigger_start, captured_post, start_request, trigger_start, first_captured);

    // The crossing loaded after the edge that samples fast_realign is not written. The strobe keeps
    // its phase until the realign collects, so that load comes three clocks after the last one written.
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
      for (longint start = first_captured; start <= realign_edge + SOURCE_TO_FRAME; start++) begin
        if (source_cells.exists(start)) begin
          written++;
          next_start = start + 3;
        end
      end
      if (live_source(next_start, cells, maybe_zero, unchecked, markers_low, markers_high, enabled_low,
                      enabled_high, crossing) && unchecked[3:0] == 4'h0 && maybe_zero[3:0] == 4'h0) begin
        sram_read_rows(0, 3 * int'(written % CAPTURE_SLOTS), 1, values);
        if (values[0] === cells[31:0]) begin
          fail($sformatf("capture wrote the crossing loaded after fast_realign into slot %0d",
                         written % CAPTURE_SLOTS));
        end
      end else begin
        fail($sformatf("no crossing known for the load after fast_realign at %0d", next_start));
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

  // Fast commands against a realign
  // A register read takes about 60 clocks, too long for STATUS[1] to place a pulse, so the window
  // comes from the bench's own marker timing. realigning rises at the capture unit two clocks after
  // the edge that samples fast_realign, and falls at last_write(marker) + 2, the edge after the one
  // that loads the top's copy of the latest marker_seen. A fast command sampled at edge E reaches
  // the capture unit in the clock after E, so E from realign_edge + 2 to last_write(marker) + 1
  // meets the realign. The "before" and "after" pulses check both ends of that window.
  task automatic realign_meets_fast(int which, string position, output longint command_edge);
    longint marker;
    longint realign_edge;
    longint first;
    longint last;
    marker = next_marker_after(cycle + 30);
    realign_edge = first_write(marker) - 14;
    first = realign_edge + 2;
    last = last_write(marker) + 1;
    case (position)
      "before": command_edge = first - 1;
      "first": command_edge = first;
      "middle": command_edge = (first + last) / 2;
      "last": command_edge = last;
      "after": command_edge = last + 1;
      default: fail($sformatf("no realign position %s", position));
    endcase
    if (verbose) $display("realign sampled at %0d, seen from %0d to %0d, %s command at %0d", realign_edge, first,
                          last, which == 0 ? "fast_capture" : "fast_playback", command_edge);
    expect_realign(realign_edge + 30, marker + 2);
    if (which == 1 && position == "after") begin
      playback_index = 0;
      playback_first_load = command_edge + PLAYBACK_START_DELAY;
      playback_stopping = 1'b0;
      playback_on = 1'b1;
    end

    // Both pulses from one loop, since fast_pulse would clear the other command's pulse
    @(negedge clk);
    while (cycle < command_edge) begin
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

    case (test_name)
      "workload": test_workload();
      "latency": test_latency();
      "deskew": test_deskew();
      "realign": begin
        test_realign();
        test_playback_realign(1'b0);
        test_realign_after_collection();
      end
      "remap": test_remap();
      "capture": test_capture();
      "sram_rules": test_sram_rules();
      "command_race": test_command_race();
      "sc_reset": test_sc_reset();
      "main_reset": test_main_reset();
      "both_reset": test_both_reset();
      "errors": test_errors();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    clocks(12);
    finish_run();
  end

endmodule
