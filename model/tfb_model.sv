// Reference model of the Keszthely-TFB frame builder
package tfb_model;

  // Sizes
  localparam int LANE_COUNT = 24;
  localparam int CELL_COUNT = 96;
  localparam int LINKS = 6;
  localparam int SLOTS = 16;
  localparam int FRAME_BYTES = 18;
  localparam int DESKEW_MAX_SPREAD = 24;
  localparam int LATENCY = 9;
  localparam int SOURCE_TO_FRAME = 4;
  localparam int CAPTURE_SLOTS = 170;
  localparam int PLAYBACK_START_DELAY = 6;
  localparam logic [35:0] TRAINING_FRAME = 36'h8_3C96_A50F;
  localparam logic [31:0] BLOCK_ID = 32'h5446_4201;

  // Port timing in clk edges, from the take clock T of a register request or the edge s that samples
  // fast_realign
  localparam int WRITE_TO_COMMAND_EDGE = 1;
  localparam int REALIGN_OLD_LOADS = 2;
  localparam int LANE_ENABLE_TO_LOAD = 4;

  // Capture writes the rows of a crossing loaded at edge L in clocks L to L + CAPTURE_WRITE_LAST, so a
  // restart that acts at T + 1 meets the writes of the crossings loaded at T - 1 and T
  localparam int CAPTURE_WRITE_LAST = 2;

  // Register map
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_COMMAND = 12'h001;
  localparam logic [11:0] ADDR_STATUS = 12'h002;
  localparam logic [11:0] ADDR_LANE_ENABLE = 12'h004;
  localparam logic [11:0] ADDR_LANE_LOCKED = 12'h005;
  localparam logic [11:0] ADDR_PARITY_ERROR = 12'h006;
  localparam logic [11:0] ADDR_CROSSING_COUNT = 12'h007;
  localparam logic [11:0] ADDR_DESKEW_SPREAD = 12'h008;
  localparam logic [11:0] ADDR_CAPTURE_POST = 12'h010;
  localparam logic [11:0] ADDR_CAPTURE_OLDEST = 12'h011;
  localparam logic [11:0] ADDR_MARKER_ROW = 12'h012;
  localparam logic [11:0] ADDR_PLAYBACK_START = 12'h013;
  localparam logic [11:0] ADDR_PLAYBACK_LENGTH = 12'h014;
  localparam logic [11:0] ADDR_SRAM_ADDR = 12'h018;
  localparam logic [11:0] ADDR_SRAM_DATA = 12'h019;
  localparam logic [11:0] ADDR_SLOT_MAP = 12'h100;

  localparam int CMD_REALIGN = 0;
  localparam int CMD_ALIGN_RESTART = 1;
  localparam int CMD_COMMIT = 2;
  localparam int CMD_CAPTURE_START = 3;
  localparam int CMD_CAPTURE_STOP = 4;
  localparam int CMD_PLAYBACK_START = 5;
  localparam int CMD_PLAYBACK_STOP = 6;

  localparam int ST_ALIGNED = 0;
  localparam int ST_REALIGNING = 1;
  localparam int ST_COMMIT_PENDING = 2;
  localparam int ST_CAPTURE_RUNNING = 3;
  localparam int ST_CAPTURE_TRIGGERED = 4;
  localparam int ST_CAPTURE_DONE = 5;
  localparam int ST_PLAYBACK_RUNNING = 6;
  localparam int ST_DESKEW_ERROR = 7;
  localparam int ST_AGREEMENT_ERROR = 8;
  localparam int ST_PLAYBACK_REFUSED = 9;
  localparam int ST_PARITY_ANY = 10;

  typedef logic [7:0] frame_bytes_t [FRAME_BYTES];
  typedef logic [6:0] slot_map_t [LINKS][SLOTS];

  // CRC-8, x^8+x^2+x+1, init 0xFF, MSB first
  function automatic logic [7:0] crc8_byte(logic [7:0] crc, logic [7:0] data);
    logic [7:0] value;
    value = crc ^ data;
    /* verilator unroll_disable */
    for (int i = 0; i < 8; i++) begin
      value = value[7] ? ((value << 1) ^ 8'h07) : (value << 1);
    end
    return value;
  endfunction

  function automatic logic [7:0] frame_crc(frame_bytes_t bytes);
    logic [7:0] crc;
    crc = 8'hFF;
    /* verilator unroll_disable */
    for (int i = 0; i < FRAME_BYTES - 1; i++) begin
      crc = crc8_byte(crc, bytes[i]);
    end
    return crc;
  endfunction

  // Lane frames
  function automatic logic [35:0] lane_frame(logic marker, logic [31:0] cells);
    logic parity;
    parity = marker ^ (^cells);
    return {2'b10, marker, parity, cells};
  endfunction

  function automatic logic frame_parity_ok(logic [35:0] frame);
    return ^frame[33:0] == 1'b0;
  endfunction

  function automatic logic [35:0] rotate_frame(logic [35:0] frame, int amount);
    logic [71:0] doubled;
    doubled = {frame, frame};
    return doubled[71 - amount -: 36];
  endfunction

  // Window at bit offset o of the last four words, oldest first
  function automatic logic [35:0] aligner_window(logic [47:0] words, int offset);
    return words[offset + 35 -: 36];
  endfunction

  // Crossbar and framer
  function automatic logic [6:0] default_entry(int link, int slot);
    return 7'(16 * link + slot);
  endfunction

  function automatic logic [7:0] slot_value(logic [767:0] cells, logic [6:0] entry);
    if (entry >= 7'd96) begin
      return 8'h00;
    end
    return cells[8 * entry +: 8];
  endfunction

  function automatic logic [7:0] header_byte(logic valid, int link, logic [11:0] count);
    return {valid, 3'(link), count[3:0]};
  endfunction

  function automatic frame_bytes_t build_frame(logic valid, int link, logic [11:0] count,
                                               logic [767:0] cells, logic [6:0] entries [SLOTS]);
    frame_bytes_t bytes;
    bytes[0] = header_byte(valid, link, count);
    /* verilator unroll_disable */
    for (int s = 0; s < SLOTS; s++) begin
      bytes[1 + s] = slot_value(cells, entries[s]);
    end
    bytes[17] = frame_crc(bytes);
    return bytes;
  endfunction

  function automatic logic [47:0] frame_word(frame_bytes_t bytes, int word);
    logic [47:0] value;
    /* verilator unroll_disable */
    for (int k = 0; k < 6; k++) begin
      value[47 - 8 * k -: 8] = bytes[6 * word + k];
    end
    return value;
  endfunction

  function automatic frame_bytes_t words_to_bytes(logic [47:0] w0, logic [47:0] w1, logic [47:0] w2);
    frame_bytes_t bytes;
    logic [143:0] all;
    all = {w0, w1, w2};
    /* verilator unroll_disable */
    for (int i = 0; i < FRAME_BYTES; i++) begin
      bytes[i] = all[143 - 8 * i -: 8];
    end
    return bytes;
  endfunction

  // Crossing counter: restart on a marker majority, count otherwise
  function automatic logic [11:0] next_count(logic [11:0] count, int markers, int enabled,
                                             output logic disagree);
    disagree = (markers != 0) && (markers != enabled);
    if (2 * markers > enabled) begin
      return 12'd0;
    end
    return count + 12'd1;
  endfunction

  // Deskew collection over the marker write edges of the enabled lanes
  function automatic int deskew_spread(longint marker_edge [LANE_COUNT], logic [23:0] enable);
    longint first;
    longint last;
    first = -1;
    last = -1;
    for (int n = 0; n < LANE_COUNT; n++) begin
      if (enable[n]) begin
        if (first < 0 || marker_edge[n] < first) first = marker_edge[n];
        if (last < 0 || marker_edge[n] > last) last = marker_edge[n];
      end
    end
    return int'(last - first);
  endfunction

  // Capture layout
  function automatic int sram_of_lane(int lane);
    return lane / 3;
  endfunction

  function automatic int row_of(int slot, int lane);
    return 3 * slot + lane % 3;
  endfunction

  function automatic logic [11:0] sram_address(int lane, int slot);
    return {3'(sram_of_lane(lane)), 9'(row_of(slot, lane))};
  endfunction

  // Register fields as the block uses them
  function automatic int capture_post_used(logic [7:0] value);
    return value > 8'd169 ? 169 : int'(value);
  endfunction

  function automatic int playback_start_used(logic [7:0] value);
    return value > 8'd169 ? 0 : int'(value);
  endfunction

  function automatic int playback_length_used(logic [7:0] value);
    if (value == 8'd0) return 1;
    return value > 8'd170 ? 170 : int'(value);
  endfunction

  // Self-check, run once by the testbench
  //
  // CRC of one zero byte: 0xFF ^ 0x00 = 0xFF, then eight shifts with the
  // polynomial folded in while the top bit is set:
  // FF F9 F5 ED DD BD 7D FA F3, so the CRC is 0xF3.
  function automatic int self_check();
    int errors;
    int distance;
    logic [35:0] rotations [36];
    errors = 0;

    if (crc8_byte(8'hFF, 8'h00) != 8'hF3) begin
      $display("MODEL crc8 of 0x00 is %02h, expected f3", crc8_byte(8'hFF, 8'h00));
      errors++;
    end

    if (lane_frame(1'b0, 32'h3C96_A50F) != TRAINING_FRAME) begin
      $display("MODEL training frame is not a valid lane frame");
      errors++;
    end

    for (int r = 0; r < 36; r++) begin
      rotations[r] = rotate_frame(TRAINING_FRAME, r);
    end
    for (int a = 0; a < 36; a++) begin
      for (int b = a + 1; b < 36; b++) begin
        distance = $countones(rotations[a] ^ rotations[b]);
        if (distance < 12) begin
          $display("MODEL training rotations %0d and %0d differ in %0d bits", a, b, distance);
          errors++;
        end
      end
    end

    return errors;
  endfunction

  // Block state that register writes and commands change
  class tfb_reference;
    slot_map_t shadow_map;
    slot_map_t active_map;
    logic [23:0] lane_enable;
    logic [7:0] capture_post;
    logic [8:0] marker_row;
    logic [7:0] playback_start;
    logic [7:0] playback_length;
    logic [11:0] sram_addr;
    logic [11:0] count;

    function new();
      reset();
    endfunction

    function void reset();
      for (int l = 0; l < LINKS; l++) begin
        for (int s = 0; s < SLOTS; s++) begin
          shadow_map[l][s] = default_entry(l, s);
          active_map[l][s] = default_entry(l, s);
        end
      end
      lane_enable = 24'hFF_FFFF;
      capture_post = 8'd85;
      marker_row = 9'd0;
      playback_start = 8'd0;
      playback_length = 8'd170;
      sram_addr = 12'd0;
      count = 12'd0;
    endfunction

    function void register_write(logic [11:0] addr, logic [31:0] data);
      if (addr >= ADDR_SLOT_MAP && addr < ADDR_SLOT_MAP + 12'd96) begin
        shadow_map[(addr - ADDR_SLOT_MAP) / 16][(addr - ADDR_SLOT_MAP) % 16] = data[6:0];
      end
      case (addr)
        ADDR_LANE_ENABLE: lane_enable = data[23:0];
        ADDR_CAPTURE_POST: capture_post = data[7:0];
        ADDR_MARKER_ROW: marker_row = data[8:0];
        ADDR_PLAYBACK_START: playback_start = data[7:0];
        ADDR_PLAYBACK_LENGTH: playback_length = data[7:0];
        ADDR_SRAM_ADDR: sram_addr = data[11:0];
        default: ;
      endcase
    endfunction

    function void commit();
      active_map = shadow_map;
    endfunction

    // Expected reads of the plain configuration registers
    function logic [31:0] register_read(logic [11:0] addr);
      if (addr >= ADDR_SLOT_MAP && addr < ADDR_SLOT_MAP + 12'd96) begin
        return 32'(shadow_map[(addr - ADDR_SLOT_MAP) / 16][(addr - ADDR_SLOT_MAP) % 16]);
      end
      case (addr)
        ADDR_ID: return BLOCK_ID;
        ADDR_COMMAND: return 32'd0;
        ADDR_LANE_ENABLE: return 32'(lane_enable);
        ADDR_CAPTURE_POST: return 32'(capture_post);
        ADDR_MARKER_ROW: return 32'(marker_row);
        ADDR_PLAYBACK_START: return 32'(playback_start);
        ADDR_PLAYBACK_LENGTH: return 32'(playback_length);
        ADDR_SRAM_ADDR: return 32'(sram_addr);
        default: return 32'd0;
      endcase
    endfunction

    function frame_bytes_t frame(logic valid, int link, logic [767:0] cells);
      logic [6:0] entries [SLOTS];
      for (int s = 0; s < SLOTS; s++) begin
        entries[s] = active_map[link][s];
      end
      return build_frame(valid, link, count, cells, entries);
    endfunction

    // One crossing loaded from the lanes; returns the agreement error
    function logic crossing(logic [23:0] markers);
      logic disagree;
      count = next_count(count, $countones(markers & lane_enable), $countones(lane_enable), disagree);
      return disagree;
    endfunction
  endclass

endpackage
