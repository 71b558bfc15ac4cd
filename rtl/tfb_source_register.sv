// Source register, crossing counter and lane agreement check
//
// The source register takes one crossing per source_load, from the partitions or from playback, and
// holds it for the crossbar and the capture path. Two stages behind it settle the crossing count: the
// first counts marked and unmarked enabled lanes in each half of the block, the second restarts,
// reloads or advances the counter. The count and valid bit are therefore ready one clock before the
// framer sends word 0 of the crossing.
module tfb_source_register
  import tfb_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         source_load,
  input  logic                         crossing_valid,
  input  logic                         crossing_first,
  input  logic [LANE_COUNT-1:0]        lane_enable,
  input  logic [CELL_COUNT*8-1:0]      partition_cells,
  input  logic [LANE_COUNT-1:0]        partition_markers,
  input  logic                         play_load,
  input  logic                         play_marker,
  input  logic [CELL_COUNT*8-1:0]      play_cells,
  output logic [CELL_COUNT*8-1:0]      cells,
  output logic                         header_valid,
  output logic [COUNT_BITS-1:0]        crossing_count,
  output logic                         crossing_restart,
  output logic                         agreement_error
);

  localparam int HALF = LANE_COUNT / 2;

  function automatic logic [3:0] count_ones(input logic [HALF-1:0] bits);
    logic [3:0] total;
    total = '0;
    for (int i = 0; i < HALF; i++) begin
      total = total + 4'(bits[i]);
    end
    return total;
  endfunction

  // Source register
  logic [LANE_COUNT-1:0] markers;
  logic                  loaded;
  logic                  source_valid;
  logic                  source_first;
  logic                  source_played;

  always_ff @(posedge clk) begin
    if (source_load) begin
      cells <= play_load ? play_cells : partition_cells;
      markers <= play_load ? {LANE_COUNT{play_marker}} : partition_markers;
    end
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
        source_first <= ~play_load & crossing_first;
        source_played <= play_load;
      end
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

  assign marked = markers & lane_enable;
  assign unmarked = ~markers & lane_enable;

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
