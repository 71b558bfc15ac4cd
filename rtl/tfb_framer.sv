// Link register and framer of one link
//
// The link register takes the crossbar word at the east end. The framer puts the header into byte 0
// of word 0, runs the CRC over words 0 and 1, and finishes it over the five slot bytes of word 2 in
// the clock that sends them, so byte 17 leaves with its own word.
module tfb_framer
  import tfb_pkg::*;
#(
  parameter int LINK = 0
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic [LINK_WORD_BITS-1:0]  word_in,
  input  logic                       word_first,
  input  logic                       word_last,
  input  logic                       header_valid,
  input  logic [3:0]                 header_count,
  output logic [LINK_WORD_BITS-1:0]  link_data
);

  localparam int TAIL_BITS = LINK_WORD_BITS - 8;
  localparam int WORD_TERMS = 8 + LINK_WORD_BITS;
  localparam int TAIL_TERMS = 8 + TAIL_BITS;

  // CRC as XOR masks over {state, data}, so that each bit becomes one balanced XOR tree
  function automatic logic [7:0] crc_serial(input logic [7:0] crc_in, input logic [LINK_WORD_BITS-1:0] data,
                                            input int bits);
    logic [7:0] crc;
    crc = crc_in;
    for (int i = LINK_WORD_BITS - 1; i >= LINK_WORD_BITS - bits; i--) begin
      crc = {crc[6:0], 1'b0} ^ ((crc[7] ^ data[i]) ? CRC_POLY : 8'h00);
    end
    return crc;
  endfunction

  function automatic logic [7:0][WORD_TERMS-1:0] crc_masks(input int bits);
    logic [7:0][WORD_TERMS-1:0] masks;
    logic [7:0]                 state;
    logic [LINK_WORD_BITS-1:0]  data;
    logic [7:0]                 result;
    masks = '0;
    for (int t = 0; t < 8 + bits; t++) begin
      state = '0;
      data = '0;
      if (t < bits) begin
        data[t + LINK_WORD_BITS - bits] = 1'b1;
      end else begin
        state[t - bits] = 1'b1;
      end
      result = crc_serial(state, data, bits);
      for (int b = 0; b < 8; b++) begin
        masks[b][t] = result[b];
      end
    end
    return masks;
  endfunction

  localparam logic [7:0][WORD_TERMS-1:0] WORD_MASKS = crc_masks(LINK_WORD_BITS);
  localparam logic [7:0][WORD_TERMS-1:0] TAIL_MASKS = crc_masks(TAIL_BITS);

  function automatic logic [7:0] crc_word(input logic [7:0] crc, input logic [LINK_WORD_BITS-1:0] data);
    logic [7:0] result;
    for (int b = 0; b < 8; b++) begin
      result[b] = ^({crc, data} & WORD_MASKS[b]);
    end
    return result;
  endfunction

  function automatic logic [7:0] crc_tail(input logic [7:0] crc, input logic [TAIL_BITS-1:0] data);
    logic [7:0] result;
    for (int b = 0; b < 8; b++) begin
      result[b] = ^({crc, data} & TAIL_MASKS[b][TAIL_TERMS-1:0]);
    end
    return result;
  endfunction

  // Link register
  logic [LINK_WORD_BITS-1:0] link_word;
  logic                      link_first;
  logic                      link_last;

  always_ff @(posedge clk) begin
    link_word <= word_in;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      link_first <= 1'b0;
      link_last <= 1'b0;
    end else begin
      link_first <= word_first;
      link_last <= word_last;
    end
  end

  // Header and CRC
  logic [7:0]                header;
  logic [LINK_WORD_BITS-1:0] framed_word;
  logic [7:0]                crc;

  assign header = {header_valid, 3'(LINK), header_count};
  assign framed_word = link_first ? {header, link_word[TAIL_BITS-1:0]} : link_word;

  // The CRC register needs no reset: word 0 of every frame restarts it.
  always_ff @(posedge clk) begin
    crc <= crc_word(link_first ? CRC_INIT : crc, framed_word);
    if (link_last) begin
      link_data <= {link_word[LINK_WORD_BITS-1:8], crc_tail(crc, link_word[LINK_WORD_BITS-1:8])};
    end else begin
      link_data <= framed_word;
    end
  end

endmodule
