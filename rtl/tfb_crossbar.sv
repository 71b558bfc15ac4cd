// Time-shared crossbar
//
// Six selectors per link resolve one frame word per clock: in word w, selector k of link l fills
// frame byte 6w+k with the cell that the active map names for slot 6w+k-1. Each selector reads the
// active map into an early select register two clocks ahead of its byte register, and the select
// registers of the eight bit slices copy it one clock later, so that the wires out to the slices
// have a whole clock. A word tag runs beside the selects, so that clocks past word 2 of a stretched
// crossing select nothing and send idle words. The header and CRC bytes are left empty here and
// filled by the framer.
module tfb_crossbar
  import tfb_pkg::*;
(
  input  logic                                          clk,
  input  logic                                          rst_n,
  input  logic                                          source_load,
  input  logic                                          source_load_next,
  input  logic [CELL_COUNT*8-1:0]                       cells,
  input  logic [SLOT_MAP_ENTRIES*CELL_INDEX_BITS-1:0]   active_map,
  output logic                                          commit_window,
  output logic [LINKS*LINK_WORD_BITS-1:0]               link_words,
  output logic                                          word_first,
  output logic                                          word_last
);

  localparam logic [CELL_INDEX_BITS-1:0] EMPTY = '1;

  typedef enum logic [1:0] {
    WORD_0,
    WORD_1,
    WORD_2,
    IDLE
  } word_t;

  // Word tag of the select registers
  word_t select_word;
  word_t select_word_next;

  always_comb begin
    if (source_load) begin
      select_word_next = WORD_0;
    end else begin
      case (select_word)
        WORD_0:  select_word_next = WORD_1;
        WORD_1:  select_word_next = WORD_2;
        default: select_word_next = IDLE;
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      select_word <= IDLE;
    end else begin
      select_word <= select_word_next;
    end
  end

  // The early selects read word 2 one clock before the select registers load it, so the active map
  // may change at the edge after that read.
  assign commit_window = (select_word == WORD_0);

  // Word tag of the byte registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_first <= 1'b0;
      word_last <= 1'b0;
    end else begin
      word_first <= (select_word == WORD_0);
      word_last <= (select_word == WORD_2);
    end
  end

  // Selectors
  for (genvar link = 0; link < LINKS; link++) begin : g_link
    for (genvar k = 0; k < SELECTORS_PER_LINK; k++) begin : g_selector
      localparam int BASE = link * SLOTS;
      logic [CELL_INDEX_BITS-1:0] select_early;
      logic [7:0]                 cell_byte;

      // Selector 0 carries the header in word 0, selector 5 the CRC in word 2.
      logic [CELL_INDEX_BITS-1:0] word_0_select;
      logic [CELL_INDEX_BITS-1:0] word_1_select;
      logic [CELL_INDEX_BITS-1:0] word_2_select;

      if (k == 0) begin : g_header
        assign word_0_select = EMPTY;
      end else begin : g_word_0
        assign word_0_select = active_map[(BASE + k - 1)*CELL_INDEX_BITS +: CELL_INDEX_BITS];
      end

      assign word_1_select = active_map[(BASE + k + 5)*CELL_INDEX_BITS +: CELL_INDEX_BITS];

      if (k == SELECTORS_PER_LINK - 1) begin : g_crc
        assign word_2_select = EMPTY;
      end else begin : g_word_2
        assign word_2_select = active_map[(BASE + k + 11)*CELL_INDEX_BITS +: CELL_INDEX_BITS];
      end

      // Early select, one clock ahead of the slice select registers
      logic [CELL_INDEX_BITS-1:0] select_early_next;

      always_comb begin
        if (source_load_next) begin
          select_early_next = word_0_select;
        end else if (select_word_next == WORD_0) begin
          select_early_next = word_1_select;
        end else if (select_word_next == WORD_1) begin
          select_early_next = word_2_select;
        end else begin
          select_early_next = EMPTY;
        end
      end

      // No reset: the clocks during reset load EMPTY, as they do into the slice select registers.
      always_ff @(posedge clk) begin
        select_early <= select_early_next;
      end

      tfb_byte_selector u_selector (
        .clk        (clk),
        .select_next(select_early),
        .cells      (cells),
        .cell_byte  (cell_byte)
      );

      assign link_words[link*LINK_WORD_BITS + (SELECTORS_PER_LINK - 1 - k)*8 +: 8] = cell_byte;
    end
  end

endmodule
