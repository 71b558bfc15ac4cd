// One crossbar byte selector: select register and byte register
module tfb_byte_selector
  import tfb_pkg::*;
(
  input  logic                        clk,
  input  logic [CELL_INDEX_BITS-1:0]  select_next,
  input  logic [CELL_COUNT*8-1:0]     cells,
  output logic [7:0]                  cell_byte
);

  logic [CELL_INDEX_BITS-1:0] select;
  logic [7:0]                 cell_bytes [CELL_COUNT];

  for (genvar index = 0; index < CELL_COUNT; index++) begin : g_cell
    assign cell_bytes[index] = cells[index*8 +: 8];
  end

  // Select values from 96 up give an empty byte
  always_ff @(posedge clk) begin
    select <= select_next;
    cell_byte <= (select < CELL_INDEX_BITS'(CELL_COUNT)) ? cell_bytes[select] : '0;
  end

endmodule
