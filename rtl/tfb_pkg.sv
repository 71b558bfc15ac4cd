// Keszthely-TFB shared constants
package tfb_pkg;

  // Sizes
  localparam int LANES = 6;
  localparam int PARTITIONS = 4;
  localparam int LANE_COUNT = 24;
  localparam int CELLS_PER_LANE = 4;
  localparam int CELL_COUNT = 96;
  localparam int LINKS = 6;
  localparam int SLOTS = 16;
  localparam int SELECTORS_PER_LINK = 6;
  localparam int WORD_BITS = 12;
  localparam int FRAME_BITS = 36;
  localparam int LINK_WORD_BITS = 48;
  localparam int CELL_INDEX_BITS = 7;

  // Lane framing
  localparam logic [35:0] TRAINING_FRAME = 36'h8_3C96_A50F;
  localparam logic [1:0] SYNC_BITS = 2'b10;
  localparam int LOCK_MATCHES = 4;
  localparam int LOSS_FRAMES = 4;

  // Deskew
  localparam int DESKEW_ENTRIES = 9;
  localparam int DESKEW_MAX_SPREAD = 24;
  // Clocks from the latest lane's marker write to the read pointer load:
  // partition marker_seen register, top input register, top deskew_set
  // register, partition input register.
  localparam int DESKEW_ROUND_TRIP = 4;
  // The first strobe of the new phase reads this many crossings after the marker.
  localparam int DESKEW_SET_CROSSINGS = DESKEW_ROUND_TRIP / 3 + 1;

  // Framer
  localparam logic [7:0] CRC_POLY = 8'h07;
  localparam logic [7:0] CRC_INIT = 8'hFF;
  localparam int COUNT_BITS = 12;

  // Capture and playback
  localparam int SRAMS = 8;
  localparam int SRAM_ROWS = 512;
  localparam int CAPTURE_SLOTS = 170;
  localparam int SLOT_BITS = 8;
  // Edges from the one sampling fast_playback to the earliest played source load.
  localparam int PLAYBACK_START_DELAY = 6;

  // Scan
  localparam int PARTITION_CHAINS = 4;
  localparam int TOP_CHAINS = 7;
  localparam int SCAN_CHAINS = PARTITIONS * PARTITION_CHAINS + TOP_CHAINS + 1;

  // Register map
  localparam logic [31:0] BLOCK_ID = 32'h5446_4201;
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
  localparam int SLOT_MAP_ENTRIES = LINKS * SLOTS;

  // COMMAND bits
  localparam int CMD_REALIGN = 0;
  localparam int CMD_ALIGN_RESTART = 1;
  localparam int CMD_COMMIT = 2;
  localparam int CMD_CAPTURE_START = 3;
  localparam int CMD_CAPTURE_STOP = 4;
  localparam int CMD_PLAYBACK_START = 5;
  localparam int CMD_PLAYBACK_STOP = 6;

  // STATUS bits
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

  // Register port
  localparam int REG_ACK_BOUND = 8;
  localparam int TOGGLE_STAGES = 3;
  localparam int RESET_CROSS_STAGES = 2;

endpackage
