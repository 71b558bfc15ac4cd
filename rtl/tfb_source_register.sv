// Source register, capture lane words, playback staging, crossing counter and lane agreement check
//
// The source register takes one crossing per source_load, from the partitions or from playback, and
// holds it for the crossbar. Beside it, one lane word per SRAM carries capture rows and register-port
// data towards the write-data registers at the macros, and two staging registers per SRAM keep rows 0
// and 1 of a played crossing. Two stages behind the source register settle the crossing count: the
// first counts marked and unmarked enabled lanes in each half of the block, the second restarts,
// reloads or advances the counter, so the count is ready one clock before the framer sends word 0.
module tfb_source_register
  import tfb_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,
  input  logic                         source_load,
  input  logic                         crossing_valid,
  input  logic                         crossing_first,
  input  logic [LANE_COUNT-1:0]        lane_enable,
  input  logic [CELL_COUNT*8-1:0]      partition_cells,
  input  logic [LANE_COUNT-1:0]        partition_markers,
  // capture lane words
  input  logic                         lane_load,
  input  logic [1:0]                   lane_select,
  input  logic [31:0]                  port_data,
  output logic [SRAMS*32-1:0]          lane_words,
  // playback
  input  logic [SRAMS*32-1:0]          read_data,
  input  logic [1:0]                   stage_load,
  input  logic                         play_load,
  input  logic                         play_marker,
  output logic [CELL_COUNT*8-1:0]      cells,
  output logic                         header_valid,
  output logic [COUNT_BITS-1:0]        crossing_count,
  output logic                         crossing_restart,
  output logic                         agreement_error
);

  localparam int HALF = LANE_COUNT / 2;
  localparam int SRAM_BITS = CELL_COUNT * 8 / SRAMS;

  function automatic logic [3:0] count_ones(input logic [HALF-1:0] bits);
    logic [3:0] total;
    total = '0;
    for (int i = 0; i < HALF; i++) begin
      total = total + 4'(bits[i]);
    end
    return total;
  endfunction

  // Capture lane words
  // Row 0 is taken from the partitions at the source register's own load, so that the SRAMs write at
  // the same edges as without this stage. Capture never runs while a played crossing is loaded.
  logic lane_clk;

  tfb_clock_gate u_lane_gate (
    .clk        (clk),
    .enable     (lane_load),
    .test_enable(scan_en),
    .gated_clk  (lane_clk)
  );

  for (genvar m = 0; m < SRAMS; m++) begin : g_lane_word
    always_ff @(posedge lane_clk) begin
      case (lane_select)
        2'd0:    lane_words[m*32 +: 32] <= partition_cells[m*SRAM_BITS +: 32];
        2'd1:    lane_words[m*32 +: 32] <= cells[m*SRAM_BITS + 32 +: 32];
        2'd2:    lane_words[m*32 +: 32] <= cells[m*SRAM_BITS + 64 +: 32];
        default: lane_words[m*32 +: 32] <= port_data;
      endcase
    end
  end

  // Playback staging of rows 0 and 1
  logic [SRAMS*32-1:0] stage_0;
  logic [SRAMS*32-1:0] stage_1;
  logic                stage_0_clk;
  logic                stage_1_clk;

  tfb_clock_gate u_stage_0_gate (
    .clk        (clk),
    .enable     (stage_load[0]),
    .test_enable(scan_en),
    .gated_clk  (stage_0_clk)
  );

  tfb_clock_gate u_stage_1_gate (
    .clk        (clk),
    .enable     (stage_load[1]),
    .test_enable(scan_en),
    .gated_clk  (stage_1_clk)
  );

  always_ff @(posedge stage_0_clk) begin
    stage_0 <= read_data;
  end

  always_ff @(posedge stage_1_clk) begin
    stage_1 <= read_data;
  end

  // Played crossing, row 2 straight from the read registers
  logic [CELL_COUNT*8-1:0] play_cells;

  for (genvar m = 0; m < SRAMS; m++) begin : g_play
    assign play_cells[m*SRAM_BITS +: SRAM_BITS] = {read_data[m*32 +: 32], stage_1[m*32 +: 32], stage_0[m*32 +: 32]};
  end

  // Source register
  logic [LANE_COUNT-1:0] markers;
  logic                  loaded;
  logic                  source_valid;
  logic                  source_first;
  logic                  source_played;

  // Cells and markers are clocked only at a load, through one gate per crossbar slice and one for
  // the markers, so that each gate sits with the flops that it clocks.
  logic [CELL_COUNT*8-1:0] source_cells;

  assign source_cells = play_load ? play_cells : partition_cells;

  for (genvar b = 0; b < 8; b++) begin : g_source_slice
    logic slice_clk;

    tfb_clock_gate u_gate (
      .clk        (clk),
      .enable     (source_load),
      .test_enable(scan_en),
      .gated_clk  (slice_clk)
    );

    for (genvar c = 0; c < CELL_COUNT; c++) begin : g_cell
      always_ff @(posedge slice_clk) begin
        cells[c*8 + b] <= source_cells[c*8 + b];
      end
    end
  end

  logic marker_clk;

  tfb_clock_gate u_marker_gate (
    .clk        (clk),
    .enable     (source_load),
    .test_enable(scan_en),
    .gated_clk  (marker_clk)
  );

  always_ff @(posedge marker_clk) begin
    markers <= play_load ? {LANE_COUNT{play_marker}} : partition_markers;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      loaded <= 1'b0;
      source_valid <= 1'b0;
      source_first <= 1'b0;
      source_played <= 1'b0;
    end else begin
      loaded <= source_load;
      if (source_load) begin
        source_valid <= play_load | crossing_valid;
        source_first <= crossing_first;
        source_played <= play_load;
      end
    end
  end


  // Enabled lanes of the loaded crossing
  // The partitions apply lane_enable through their input register at the strobe, so the crossing
  // counted here was made with the enable of three clocks before.
  logic [LANE_COUNT-1:0] enable_delay_1;
  logic [LANE_COUNT-1:0] enable_delay_2;
  logic [LANE_COUNT-1:0] load_enable;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable_delay_1 <= '1;
      enable_delay_2 <= '1;
      load_enable <= '1;
    end else begin
      enable_delay_1 <= lane_enable;
      enable_delay_2 <= enable_delay_1;
      load_enable <= enable_delay_2;
    end
  end

  // Marked lanes per half
  logic [LANE_COUNT-1:0] marked;
  logic [LANE_COUNT-1:0] unmarked;
  logic [3:0]            marked_low;
  logic [3:0]            marked_high;
  logic [3:0]            unmarked_low;
  logic [3:0]            unmarked_high;
  logic                  update;
  logic                  update_valid;
  logic                  update_first;
  logic                  update_played;

  // A played crossing carries the marker on every lane, enabled or not.
  assign marked = markers & (load_enable | {LANE_COUNT{source_played}});
  assign unmarked = ~markers & load_enable;

  always_ff @(posedge clk) begin
    marked_low <= count_ones(marked[HALF-1:0]);
    marked_high <= count_ones(marked[LANE_COUNT-1:HALF]);
    unmarked_low <= count_ones(unmarked[HALF-1:0]);
    unmarked_high <= count_ones(unmarked[LANE_COUNT-1:HALF]);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      update <= 1'b0;
      update_valid <= 1'b0;
      update_first <= 1'b0;
      update_played <= 1'b0;
    end else begin
      update <= loaded;
      update_valid <= source_valid;
      update_first <= source_first;
      update_played <= source_played;
    end
  end

  // Crossing counter
  logic [4:0] marked_total;
  logic [4:0] unmarked_total;
  logic       majority;
  logic       mixed;

  assign marked_total = 5'(marked_low) + 5'(marked_high);
  assign unmarked_total = 5'(unmarked_low) + 5'(unmarked_high);
  assign majority = marked_total > unmarked_total;
  assign mixed = (marked_total != '0) && (unmarked_total != '0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      header_valid <= 1'b0;
      crossing_count <= '0;
      crossing_restart <= 1'b0;
      agreement_error <= 1'b0;
    end else begin
      crossing_restart <= update & update_valid & ~update_first & majority;
      agreement_error <= update & update_valid & ~update_played & mixed;
      if (update) begin
        header_valid <= update_valid;
        if (update_valid) begin
          if (update_first) begin
            crossing_count <= COUNT_BITS'(DESKEW_SET_CROSSINGS);
          end else if (majority) begin
            crossing_count <= '0;
          end else begin
            crossing_count <= crossing_count + 1'b1;
          end
        end
      end
    end
  end

endmodule
