// One lane: word aligner, gearbox and deskew line
module tfb_lane
  import tfb_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic [WORD_BITS-1:0]        lane_data,
  input  logic [2:0]                  phase,
  input  logic [2:0]                  phase_next,
  input  logic                        lane_enable,
  input  logic                        align_restart,
  input  logic                        deskew_arm,
  input  logic                        deskew_set,
  input  logic                        crossing_strobe,
  output logic [8*CELLS_PER_LANE-1:0] cell_data,
  output logic                        cell_marker,
  output logic                        lane_locked,
  output logic                        marker_seen,
  output logic                        parity_error
);

  logic [WORD_BITS-1:0]      aligned_word;
  logic                      frame_tick;
  logic [2:0]                word_load;
  logic                      sync_bad;
  logic [8*CELLS_PER_LANE:0] entry_data;

  tfb_word_aligner u_aligner (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .lane_data   (lane_data),
    .restart     (align_restart),
    .phase       (phase),
    .phase_next  (phase_next),
    .sync_bad    (sync_bad),
    .aligned_word(aligned_word),
    .frame_tick  (frame_tick),
    .word_load   (word_load),
    .locked      (lane_locked)
  );

  tfb_gearbox u_gearbox (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .aligned_word(aligned_word),
    .word_load   (word_load),
    .frame_tick  (frame_tick),
    .locked      (lane_locked),
    .entry_data  (entry_data),
    .sync_bad    (sync_bad),
    .parity_error(parity_error)
  );

  tfb_deskew_line u_deskew (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .write_enable(frame_tick),
    .write_data  (entry_data),
    .lane_enable (lane_enable),
    .arm         (deskew_arm),
    .set         (deskew_set),
    .strobe      (crossing_strobe),
    .cell_data   (cell_data),
    .cell_marker (cell_marker),
    .marker_seen (marker_seen)
  );

endmodule
