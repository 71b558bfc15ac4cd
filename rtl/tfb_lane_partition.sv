// Lane partition: LANES lanes with their port registers and the shared frame phase
module tfb_lane_partition #(
  parameter int LANES = tfb_pkg::LANES
) (
  input  logic                                              clk,
  input  logic                                              rst_n,
  input  logic [tfb_pkg::WORD_BITS*LANES-1:0]               lane_data,
  output logic [8*tfb_pkg::CELLS_PER_LANE*LANES-1:0]        cell_data,
  output logic [LANES-1:0]                                  cell_marker,
  input  logic [LANES-1:0]                                  lane_enable,
  input  logic                                              align_restart,
  input  logic                                              deskew_arm,
  input  logic                                              deskew_set,
  input  logic                                              crossing_strobe,
  output logic [LANES-1:0]                                  lane_locked,
  output logic [LANES-1:0]                                  marker_seen,
  output logic [LANES-1:0]                                  parity_error,
  input  logic                                              scan_en,
  input  logic                                              test_mode,
  input  logic [tfb_pkg::PARTITION_CHAINS-1:0]              scan_in,
  output logic [tfb_pkg::PARTITION_CHAINS-1:0]              scan_out
);

  localparam int WORD_BITS = tfb_pkg::WORD_BITS;
  localparam int CELL_BITS = 8 * tfb_pkg::CELLS_PER_LANE;

  logic [LANES-1:0] lane_enable_q;
  logic             align_restart_q;
  logic             deskew_arm_q;
  logic             deskew_set_q;
  logic             crossing_strobe_q;
  logic [2:0]       phase;
  logic [2:0]       phase_next;

  // Control port registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_enable_q <= '0;
      align_restart_q <= 1'b0;
      deskew_arm_q <= 1'b0;
      deskew_set_q <= 1'b0;
      crossing_strobe_q <= 1'b0;
    end else begin
      lane_enable_q <= lane_enable;
      align_restart_q <= align_restart;
      deskew_arm_q <= deskew_arm;
      deskew_set_q <= deskew_set;
      crossing_strobe_q <= crossing_strobe;
    end
  end

  // Frame phase, a one-hot ring of three clocks
  assign phase_next = {phase[1:0], phase[2]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= 3'b001;
    end else begin
      phase <= phase_next;
    end
  end

  // Lanes
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    tfb_lane u_lane (
      .clk            (clk),
      .rst_n          (rst_n),
      .scan_en        (scan_en),
      .lane_data      (lane_data[WORD_BITS*lane +: WORD_BITS]),
      .phase          (phase),
      .phase_next     (phase_next),
      .lane_enable    (lane_enable_q[lane]),
      .align_restart  (align_restart_q),
      .deskew_arm     (deskew_arm_q),
      .deskew_set     (deskew_set_q),
      .crossing_strobe(crossing_strobe_q),
      .cell_data      (cell_data[CELL_BITS*lane +: CELL_BITS]),
      .cell_marker    (cell_marker[lane]),
      .lane_locked    (lane_locked[lane]),
      .marker_seen    (marker_seen[lane]),
      .parity_error   (parity_error[lane])
    );
  end

  // Scan chains are stitched after placement.
  assign scan_out = '0;

  // The reset synchronizer that takes test_mode sits in the top, and the chain inputs are
  // connected by the stitching.
  logic unused_scan;
  assign unused_scan = ^{test_mode, scan_in};

endmodule
