// One crossbar byte selector
//
// Every bit of the byte has a select register of its own, all loaded from the same select_next, so
// that a select bit drives only the mux of its own bit slice. The mux picks the cell within each lane
// by select[1:0] and then the lane by select[6:2]; lanes from 24 up give an empty bit.
module tfb_byte_selector
  import tfb_pkg::*;
(
  input  logic                        clk,
  input  logic [CELL_INDEX_BITS-1:0]  select_next,
  input  logic [CELL_COUNT*8-1:0]     cells,
  output logic [7:0]                  cell_byte
);

  localparam int LANE_INDEX_BITS = CELL_INDEX_BITS - 2;

  for (genvar b = 0; b < 8; b++) begin : g_slice
    logic [CELL_INDEX_BITS-1:0] select;
    logic [LANE_COUNT-1:0]      lane_bits;
    logic [LANE_INDEX_BITS-1:0] lane;
    logic                       byte_bit;

    always_ff @(posedge clk) begin
      select <= select_next;
    end

    // Cell within each lane
    for (genvar n = 0; n < LANE_COUNT; n++) begin : g_lane
      logic [CELLS_PER_LANE-1:0] lane_cells;

      for (genvar c = 0; c < CELLS_PER_LANE; c++) begin : g_cell
        assign lane_cells[c] = cells[(n*CELLS_PER_LANE + c)*8 + b];
      end

      assign lane_bits[n] = lane_cells[select[1:0]];
    end

    // Lane
    assign lane = select[CELL_INDEX_BITS-1:2];

    always_ff @(posedge clk) begin
      byte_bit <= (lane < LANE_INDEX_BITS'(LANE_COUNT)) ? lane_bits[lane] : 1'b0;
    end

    assign cell_byte[b] = byte_bit;
  end

endmodule
