// Playback sequencer
//
// Each crossing is fetched in the period between two source loads and staged in the next one: the
// SRAM reads its three rows at the edges that end phases 1, 2 and 0, stage registers keep rows 0 and 1,
// and the source register takes the whole crossing, row 2 straight from the read registers, at the
// load that ends the staging period. Slots run from PLAYBACK_START over PLAYBACK_LENGTH slots and loop.
module tfb_playback
  import tfb_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [1:0]            phase,
  input  logic                  source_load,
  input  logic                  playback_begin,
  input  logic                  playback_end,
  input  logic [SLOT_BITS-1:0]  playback_start_slot,
  input  logic [SLOT_BITS-1:0]  playback_length,
  input  logic [SLOT_BITS:0]    marker_row,
  output logic                  playback_running,
  output logic                  fetch,
  output logic [8:0]            fetch_row,
  output logic [1:0]            stage_load,
  output logic                  play_load,
  output logic                  play_marker
);

  logic [SLOT_BITS-1:0] slot;
  logic [SLOT_BITS-1:0] start_slot;
  logic [SLOT_BITS-1:0] fetch_slot;
  logic [8:0]           row;
  logic [8:0]           start_row;
  logic [SLOT_BITS-1:0] remaining;
  logic [SLOT_BITS-1:0] fetch_remaining;
  logic                 fetched;
  logic                 fetched_marker;
  logic                 staged;
  logic                 staged_marker;

  // Fetch decision, in the clock after a source load
  assign fetch = (phase == 2'd0) && (playback_running || playback_begin) && !playback_end;
  assign fetch_slot = playback_running ? slot : start_slot;
  assign fetch_row = playback_running ? row : start_row;
  assign fetch_remaining = playback_running ? remaining : playback_length;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      playback_running <= 1'b0;
      slot <= '0;
      row <= '0;
      start_slot <= '0;
      start_row <= '0;
      remaining <= '0;
    end else begin
      // The start slot is taken a clock late together with its row, which keeps the multiply
      // off the SRAM address path, so a start or a loop end reads both from one value.
      start_slot <= playback_start_slot;
      start_row <= 9'(playback_start_slot) * 9'd3;

      if (playback_end) begin
        playback_running <= 1'b0;
      end else if (playback_begin) begin
        playback_running <= 1'b1;
      end

      if (fetch) begin
        if (fetch_remaining == SLOT_BITS'(1)) begin
          slot <= start_slot;
          row <= start_row;
          remaining <= playback_length;
        end else if (fetch_slot == SLOT_BITS'(CAPTURE_SLOTS - 1)) begin
          slot <= '0;
          row <= '0;
          remaining <= fetch_remaining - 1'b1;
        end else begin
          slot <= fetch_slot + 1'b1;
          row <= fetch_row + 9'd3;
          remaining <= fetch_remaining - 1'b1;
        end
      end else if (playback_begin) begin
        slot <= start_slot;
        row <= start_row;
        remaining <= playback_length;
      end
    end
  end

  // Fetched and staged crossings
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetched <= 1'b0;
      fetched_marker <= 1'b0;
      staged <= 1'b0;
      staged_marker <= 1'b0;
    end else if (playback_end) begin
      fetched <= 1'b0;
      staged <= 1'b0;
    end else begin
      if (phase == 2'd0) begin
        fetched <= fetch;
        fetched_marker <= marker_row[SLOT_BITS] && (marker_row[SLOT_BITS-1:0] == fetch_slot);
      end
      if (source_load) begin
        staged <= fetched;
        staged_marker <= fetched_marker;
      end
    end
  end

  assign stage_load[0] = staged && (phase == 2'd0);
  assign stage_load[1] = staged && (phase == 2'd1);
  // A realign that starts in the clock of a load ends playback there, so the load takes the lanes.
  assign play_load = staged && !playback_end;
  assign play_marker = staged_marker;

endmodule
