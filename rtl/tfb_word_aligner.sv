// Word aligner of one lane.
// While the lane is unlocked, every clock compares the training frame with the twelve 36-bit
// windows of the last four input words, so each offset and frame phase is tried once per crossing.
// A match makes a candidate, and four matches at the candidate offset three clocks apart lock the
// lane. Each aligned word is cut from the previous and current word at the candidate offset, and
// four frames in a row with bad sync bits drop the lock again.
module tfb_word_aligner
  import tfb_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic [WORD_BITS-1:0] lane_data,
  input  logic                 restart,
  input  logic [2:0]           phase,
  input  logic [2:0]           phase_next,
  input  logic                 sync_bad,
  output logic [WORD_BITS-1:0] aligned_word,
  output logic                 frame_tick,
  output logic [2:0]           word_load,
  output logic                 locked
);

  localparam int OFFSETS = WORD_BITS;
  localparam int HISTORY_BITS = FRAME_BITS + OFFSETS - 1;
  localparam int OLDEST_BITS = HISTORY_BITS - 3 * WORD_BITS;
  localparam int MATCH_COUNT_BITS = $clog2(LOCK_MATCHES);
  localparam int LOSS_COUNT_BITS = $clog2(LOSS_FRAMES);

  logic [WORD_BITS-1:0]   word;
  logic [WORD_BITS-1:0]   word_1;
  logic [WORD_BITS-1:0]   word_2;
  logic [OLDEST_BITS-1:0] word_3;
  logic [HISTORY_BITS-1:0] history;
  logic [2*WORD_BITS-1:0] word_pair;

  logic                        search_clk;
  logic [OFFSETS-1:0]          window_match;
  logic [OFFSETS-1:0]          match;
  logic                        match_any;
  logic [OFFSETS-1:0]          candidate;
  logic [2:0]                  candidate_phase;
  logic [MATCH_COUNT_BITS-1:0] match_count;
  logic                        search_tick;
  logic                        candidate_hit;
  logic                        lock_now;
  logic [LOSS_COUNT_BITS-1:0]  loss_count;
  logic [WORD_BITS-1:0]        shifted_word;

  // Input register and word history
  // The history is reset so that no word sampled during reset takes part in a match.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word <= '0;
      word_1 <= '0;
      word_2 <= '0;
      word_3 <= '0;
    end else begin
      word <= lane_data;
      word_1 <= word;
      word_2 <= word_1;
      word_3 <= word_2[OLDEST_BITS-1:0];
    end
  end

  assign history = {word_3, word_2, word_1, word};
  assign word_pair = {word_1, word};

  // Training frame compare
  always_comb begin
    for (int offset = 0; offset < OFFSETS; offset++) begin
      window_match[offset] = history[offset +: FRAME_BITS] == TRAINING_FRAME;
    end
  end

  assign match_any = |match;

  // Candidate check
  // Candidate offset and phase are one-hot. The training frame overlaps no shift of itself, so
  // at most one offset matches at a time and the match vector serves as the new candidate as it is.
  // The match register trails the history by one clock, so the candidate phase is stored as the
  // phase of the following clock, the one in which the gearbox holds the matching frame.
  assign search_tick = |(phase_next & candidate_phase);
  assign candidate_hit = |(match & candidate);
  assign frame_tick = |(phase & candidate_phase);

  // Gearbox word loads: the word taken at the next edge is word 2 of the frame that the gearbox
  // holds in the clock of the candidate phase, word 1 one clock earlier and word 0 two.
  assign word_load[0] = frame_tick;
  assign word_load[1] = |({phase[0], phase[2:1]} & candidate_phase);
  assign word_load[2] = search_tick;
  assign lock_now = !restart && search_tick && candidate_hit
                    && match_count == MATCH_COUNT_BITS'(LOCK_MATCHES - 1);

  // Search state, clocked only while unlocked
  tfb_clock_gate u_search_gate (
    .clk        (clk),
    .enable     (!locked),
    .test_enable(scan_en),
    .gated_clk  (search_clk)
  );

  // The match register clears at lock, so a later search starts from fresh compares only.
  always_ff @(posedge search_clk or negedge rst_n) begin
    if (!rst_n) begin
      match <= '0;
    end else if (lock_now) begin
      match <= '0;
    end else begin
      match <= window_match;
    end
  end

  always_ff @(posedge search_clk or negedge rst_n) begin
    if (!rst_n) begin
      match_count <= '0;
      candidate <= '0;
      candidate_phase <= 3'b001;
    end else if (restart) begin
      match_count <= '0;
    end else if (match_count != '0 && search_tick && candidate_hit) begin
      match_count <= lock_now ? '0 : match_count + 1'b1;
    end else if (match_count == '0 || search_tick) begin
      match_count <= MATCH_COUNT_BITS'(match_any);
      if (match_any) begin
        candidate <= match;
        candidate_phase <= phase_next;
      end
    end
  end

  // Lock and loss of lock
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      locked <= 1'b0;
      loss_count <= '0;
    end else if (restart) begin
      locked <= 1'b0;
      loss_count <= '0;
    end else if (lock_now) begin
      locked <= 1'b1;
    end else if (locked && frame_tick) begin
      if (!sync_bad) begin
        loss_count <= '0;
      end else if (loss_count == LOSS_COUNT_BITS'(LOSS_FRAMES - 1)) begin
        locked <= 1'b0;
        loss_count <= '0;
      end else begin
        loss_count <= loss_count + 1'b1;
      end
    end
  end

  // Aligned word (E1)
  always_comb begin
    shifted_word = '0;
    for (int offset = 0; offset < OFFSETS; offset++) begin
      if (candidate[offset]) begin
        shifted_word = shifted_word | word_pair[offset +: WORD_BITS];
      end
    end
  end

  always_ff @(posedge clk) begin
    aligned_word <= shifted_word;
  end

endmodule
