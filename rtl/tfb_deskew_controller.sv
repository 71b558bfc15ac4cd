// Deskew controller: crossing strobe, marker collection and realign sequencing.
// A realign drops deskew_arm for one clock, raises it, and waits for the marker of
// every enabled lane. A spread of at most 24 clocks sends deskew_set and restarts the
// strobe count so that the next strobe comes three clocks later. A failed collection
// is repeated once before the realign ends with a deskew error. A lane that is
// enabled while every enabled lane is locked starts a realign, so that it takes part;
// with an enabled lane unlocked the frames go invalid until the realign that follows the
// lock. A change of the lane set during a realign starts the collection again.
module tfb_deskew_controller
  import tfb_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [LANE_COUNT-1:0] lane_enable,
  input  logic [LANE_COUNT-1:0] lane_locked,
  input  logic [LANE_COUNT-1:0] marker_seen,
  input  logic                  realign_request,
  output logic                  realign_trigger,
  output logic                  realign_start,
  output logic                  deskew_arm,
  output logic                  deskew_set,
  output logic                  crossing_strobe,
  output logic                  source_load,
  output logic                  source_load_next,
  output logic                  crossing_valid,
  output logic                  crossing_first,
  output logic                  aligned,
  output logic                  realigning,
  output logic                  deskew_error,
  output logic [4:0]            spread
);

  logic       all_locked;
  logic       all_locked_previous;
  logic [LANE_COUNT-1:0] lane_enable_previous;
  logic       lane_added;
  logic       enable_changed;
  logic       collection_restart;
  logic       added_unlocked;
  logic [1:0] arm_delay;
  logic       listening;
  logic       any_seen;
  logic       all_seen;
  logic [4:0] spread_count;
  logic       spread_exceeded;
  logic       collected;
  logic       second_collection;
  logic [1:0] strobe_count;
  logic       strobe_due;
  logic       strobe_delay;
  logic [2:0] valid_delay;
  logic       first_pending;
  logic       strobe_first;
  logic       first_delay;

  // Realign triggers
  assign all_locked = ((lane_locked | ~lane_enable) == '1) & (lane_enable != '0);
  assign lane_added = (lane_enable & ~lane_enable_previous) != '0;
  assign realign_trigger = realign_request | (all_locked & (~all_locked_previous | lane_added));

  // A collection judged against a lane set that changed under it would place the strobe from
  // the clock of the change, so the change restarts it instead.
  assign enable_changed = lane_enable != lane_enable_previous;
  assign collection_restart = realigning & enable_changed;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      all_locked_previous <= 1'b0;
      lane_enable_previous <= '1;
      realign_start <= 1'b0;
      added_unlocked <= 1'b0;
    end else begin
      all_locked_previous <= all_locked;
      lane_enable_previous <= lane_enable;
      realign_start <= realign_trigger | collection_restart;
      added_unlocked <= lane_added & ~all_locked;
    end
  end

  // Collection
  // marker_seen still shows the previous arm for two clocks after the arm rises
  // again, so the collection waits until both delayed copies are high too.
  assign listening = realigning & deskew_arm & (arm_delay == 2'b11);
  assign any_seen = (marker_seen & lane_enable) != '0;
  assign all_seen = (marker_seen | ~lane_enable) == '1;
  assign spread_exceeded = listening & ~enable_changed & (spread_count > 5'(DESKEW_MAX_SPREAD));
  assign collected = listening & ~enable_changed & any_seen & all_seen & ~spread_exceeded;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      arm_delay <= '0;
      spread_count <= '0;
    end else begin
      arm_delay <= {arm_delay[0], deskew_arm};
      if (listening && any_seen && !spread_exceeded) begin
        spread_count <= spread_count + 5'd1;
      end else begin
        spread_count <= '0;
      end
    end
  end

  // Realign sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      realigning <= 1'b0;
      deskew_arm <= 1'b0;
      second_collection <= 1'b0;
      aligned <= 1'b0;
      deskew_set <= 1'b0;
      deskew_error <= 1'b0;
      spread <= '0;
    end else begin
      deskew_arm <= realigning & ~realign_start & ~spread_exceeded;
      deskew_set <= collected & ~realign_start;
      deskew_error <= spread_exceeded & second_collection & ~realign_start;

      if (realign_start) begin
        realigning <= 1'b1;
        second_collection <= 1'b0;
        aligned <= 1'b0;
      end else if (collected) begin
        realigning <= 1'b0;
        aligned <= 1'b1;
        spread <= spread_count;
      end else if (spread_exceeded) begin
        realigning <= ~second_collection;
        second_collection <= 1'b1;
      end else if (added_unlocked) begin
        aligned <= 1'b0;
      end
    end
  end

  // Crossing strobe
  // A successful collection restarts the count in the clock that sees the last
  // marker, so a strobe due at its end still comes and the next one is three
  // clocks later. The crossing in between is stretched by up to two clocks.
  assign strobe_due = strobe_count == 2'd2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      strobe_count <= '0;
      crossing_strobe <= 1'b0;
      strobe_delay <= 1'b0;
      source_load <= 1'b0;
    end else begin
      if (strobe_due || (collected && !realign_start)) begin
        strobe_count <= '0;
      end else begin
        strobe_count <= strobe_count + 2'd1;
      end
      crossing_strobe <= strobe_due;
      strobe_delay <= crossing_strobe;
      source_load <= strobe_delay;
    end
  end

  // Crossing valid and first, in step with source_load
  // aligned rises at the edge of deskew_set, so three delays keep the old-phase
  // crossing loaded up to three clocks later invalid. The first new-phase load
  // comes five clocks after that edge.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_delay <= '0;
      first_pending <= 1'b0;
      strobe_first <= 1'b0;
      first_delay <= 1'b0;
      crossing_first <= 1'b0;
    end else if (realign_start || added_unlocked) begin
      valid_delay <= '0;
      first_pending <= 1'b0;
      strobe_first <= 1'b0;
      first_delay <= 1'b0;
      crossing_first <= 1'b0;
    end else begin
      valid_delay <= {valid_delay[1:0], aligned};
      if (collected) begin
        first_pending <= 1'b1;
      end else if (strobe_due) begin
        first_pending <= 1'b0;
      end
      strobe_first <= strobe_due & first_pending;
      first_delay <= strobe_first;
      crossing_first <= first_delay;
    end
  end

  assign crossing_valid = valid_delay[2];

  // The crossbar reads its selects one clock ahead of the source register load.
  assign source_load_next = strobe_delay;

endmodule
