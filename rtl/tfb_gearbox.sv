// Gearbox of one lane: frame assembly and checks
module tfb_gearbox
  import tfb_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,
  input  logic [WORD_BITS-1:0]      aligned_word,
  input  logic [2:0]                word_load,
  input  logic                      frame_tick,
  input  logic                      locked,
  output logic [8*CELLS_PER_LANE:0] entry_data,
  output logic                      sync_bad,
  output logic                      parity_error
);

  localparam int CELL_BITS = 8 * CELLS_PER_LANE;
  localparam int MARKER_BIT = CELL_BITS + 1;
  localparam int SYNC_LOW_BIT = CELL_BITS + 2;

  logic [FRAME_BITS-1:0] frame;

  // Frame register (E2)
  // Each word is clocked only at its own load, so the register holds a whole frame in the clock of
  // frame_tick, the only clock in which it is read, and a part frame in the others.
  for (genvar w = 0; w < 3; w++) begin : g_word
    logic word_clk;

    tfb_clock_gate u_gate (
      .clk        (clk),
      .enable     (word_load[w]),
      .test_enable(scan_en),
      .gated_clk  (word_clk)
    );

    always_ff @(posedge word_clk) begin
      frame[FRAME_BITS - (w + 1) * WORD_BITS +: WORD_BITS] <= aligned_word;
    end
  end

  // Checks
  assign sync_bad = frame[SYNC_LOW_BIT +: 2] != SYNC_BITS;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      parity_error <= 1'b0;
    end else begin
      parity_error <= locked && frame_tick && ^frame[MARKER_BIT:0];
    end
  end

  // Deskew entry: marker and cells, zero while unlocked
  assign entry_data = locked ? {frame[MARKER_BIT], frame[CELL_BITS-1:0]} : '0;

endmodule
