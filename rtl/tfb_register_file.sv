// Register file behind the register port.
// An access is decoded and checked in the clock of access_valid. Plain registers
// answer four clocks later, SRAM_DATA after the capture unit's sram_done, and a
// refused access changes nothing. Capture and playback starts go on to the capture
// unit, which judges them in the next clock with the fast commands, and a start that
// it refuses is answered with an error. Configuration registers sit on clock gates
// that open only for their own writes.
module tfb_register_file
  import tfb_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  access_valid,
  input  logic                  access_write,
  input  logic [11:0]           access_address,
  input  logic [31:0]           access_write_data,
  output logic                  access_done,
  output logic                  access_error,
  output logic [31:0]           access_read_data,
  output logic [LANE_COUNT-1:0] lane_enable,
  output logic [7:0]            capture_post,
  output logic [7:0]            playback_start_slot,
  output logic [7:0]            playback_length,
  output logic                  realign_command,
  output logic                  align_restart,
  output logic                  commit_request,
  output logic                  capture_start,
  output logic                  capture_stop,
  output logic                  playback_start,
  output logic                  playback_stop,
  output logic                  marker_row_write,
  output logic [8:0]            marker_row_value,
  input  logic [8:0]            marker_row,
  output logic                  map_write,
  output logic [6:0]            map_index,
  output logic [6:0]            map_value,
  input  logic [6:0]            map_read_value,        // registered in the slot map, two clocks after map_index
  output logic                  sram_accept,
  output logic                  sram_request,
  output logic                  sram_write,
  output logic [2:0]            sram_select,
  output logic [8:0]            sram_row,
  output logic [31:0]           sram_write_data,
  input  logic                  sram_done,
  input  logic [31:0]           sram_read_data,
  input  logic                  aligned,
  input  logic                  realigning,
  input  logic                  deskew_error,
  input  logic [4:0]            spread,
  input  logic                  commit_pending,
  input  logic                  capture_running,
  input  logic                  capture_triggered,
  input  logic                  capture_done,
  input  logic                  playback_running,
  input  logic                  agreement_error,
  input  logic                  playback_refused,
  input  logic                  start_refused,
  input  logic [8:0]            capture_oldest,
  input  logic [11:0]           crossing_count,
  input  logic [LANE_COUNT-1:0] lane_locked,
  input  logic [LANE_COUNT-1:0] parity_error
);

  localparam logic [7:0] LAST_SLOT = 8'(CAPTURE_SLOTS - 1);
  localparam logic [7:0] MAX_LENGTH = 8'(CAPTURE_SLOTS);

  // Address decode
  logic select_id;
  logic select_command;
  logic select_status;
  logic select_lane_enable;
  logic select_lane_locked;
  logic select_parity_error;
  logic select_crossing_count;
  logic select_deskew_spread;
  logic select_capture_post;
  logic select_capture_oldest;
  logic select_marker_row;
  logic select_playback_start;
  logic select_playback_length;
  logic select_sram_addr;
  logic select_sram_data;
  logic select_slot_map;
  logic mapped;
  logic read_only;

  assign select_id = access_address == ADDR_ID;
  assign select_command = access_address == ADDR_COMMAND;
  assign select_status = access_address == ADDR_STATUS;
  assign select_lane_enable = access_address == ADDR_LANE_ENABLE;
  assign select_lane_locked = access_address == ADDR_LANE_LOCKED;
  assign select_parity_error = access_address == ADDR_PARITY_ERROR;
  assign select_crossing_count = access_address == ADDR_CROSSING_COUNT;
  assign select_deskew_spread = access_address == ADDR_DESKEW_SPREAD;
  assign select_capture_post = access_address == ADDR_CAPTURE_POST;
  assign select_capture_oldest = access_address == ADDR_CAPTURE_OLDEST;
  assign select_marker_row = access_address == ADDR_MARKER_ROW;
  assign select_playback_start = access_address == ADDR_PLAYBACK_START;
  assign select_playback_length = access_address == ADDR_PLAYBACK_LENGTH;
  assign select_sram_addr = access_address == ADDR_SRAM_ADDR;
  assign select_sram_data = access_address == ADDR_SRAM_DATA;
  // 0x100 to 0x15F: index bits 6:5 never both set
  assign select_slot_map = (access_address[11:7] == ADDR_SLOT_MAP[11:7]) & ~(&access_address[6:5]);

  assign mapped = select_id | select_command | select_status | select_lane_enable | select_lane_locked
                | select_parity_error | select_crossing_count | select_deskew_spread | select_capture_post
                | select_capture_oldest | select_marker_row | select_playback_start | select_playback_length
                | select_sram_addr | select_sram_data | select_slot_map;
  assign read_only = select_id | select_lane_locked | select_crossing_count | select_deskew_spread
                   | select_capture_oldest;

  // Refusals
  logic [3:0] unit_command;
  logic       command_conflict;
  logic       sram_busy;
  logic       refused;
  logic       accepted;
  logic       write_accepted;
  logic       command_write;

  assign unit_command = access_write_data[CMD_PLAYBACK_STOP:CMD_CAPTURE_START];
  assign command_conflict = (unit_command[0] & (unit_command[1] | unit_command[2] | unit_command[3]))
                          | (unit_command[1] & (unit_command[2] | unit_command[3]))
                          | (unit_command[2] & unit_command[3]);
  assign sram_busy = capture_running | playback_running;

  assign refused = ~mapped
                 | (access_write & read_only)
                 | (access_write & select_command & command_conflict)
                 | (select_sram_data & sram_busy);
  assign accepted = access_valid & ~refused;
  assign write_accepted = accepted & access_write;
  assign command_write = write_accepted & select_command;

  // Commands and write strobes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      realign_command <= 1'b0;
      align_restart <= 1'b0;
      commit_request <= 1'b0;
      capture_start <= 1'b0;
      capture_stop <= 1'b0;
      playback_start <= 1'b0;
      playback_stop <= 1'b0;
      marker_row_write <= 1'b0;
      map_write <= 1'b0;
      sram_request <= 1'b0;
    end else begin
      realign_command <= command_write & access_write_data[CMD_REALIGN];
      align_restart <= command_write & access_write_data[CMD_ALIGN_RESTART];
      commit_request <= command_write & access_write_data[CMD_COMMIT];
      capture_start <= command_write & access_write_data[CMD_CAPTURE_START];
      capture_stop <= command_write & access_write_data[CMD_CAPTURE_STOP];
      playback_start <= command_write & access_write_data[CMD_PLAYBACK_START];
      playback_stop <= command_write & access_write_data[CMD_PLAYBACK_STOP];
      marker_row_write <= write_accepted & select_marker_row;
      map_write <= write_accepted & select_slot_map;
      sram_request <= sram_accept;
    end
  end

  // The request fields stay held until the port acknowledges, so these pass straight through.
  assign marker_row_value = access_write_data[8:0];
  // The slot map lies in the logic column, away from the register port, so its
  // index and write value are registered, beside map_write.
  always_ff @(posedge clk) begin
    if (access_valid) begin
      map_index <= access_address[6:0];
      map_value <= access_write_data[6:0];
    end
  end
  assign sram_accept = accepted & select_sram_data;
  assign sram_write = access_write;
  assign sram_write_data = access_write_data;

  // Configuration registers
  logic       lane_enable_write;
  logic       lane_enable_clk;
  logic       capture_post_write;
  logic       capture_post_clk;
  logic [7:0] capture_post_value;
  logic       capture_post_over;
  logic       playback_start_write;
  logic       playback_start_clk;
  logic [7:0] playback_start_value;
  logic       playback_start_over;
  logic       playback_length_write;
  logic       playback_length_clk;
  logic [7:0] playback_length_value;
  logic       playback_length_over;
  logic       playback_length_zero;

  // The gates also open during reset. A simulation that starts with reset
  // already low sees no falling edge, so the reset value is taken at a clock.
  assign lane_enable_write = (write_accepted & select_lane_enable) | ~rst_n;
  assign capture_post_write = (write_accepted & select_capture_post) | ~rst_n;
  assign playback_start_write = (write_accepted & select_playback_start) | ~rst_n;
  assign playback_length_write = (write_accepted & select_playback_length) | ~rst_n;

  tfb_clock_gate u_lane_enable_gate (
    .clk        (clk),
    .enable     (lane_enable_write),
    .test_enable(scan_en),
    .gated_clk  (lane_enable_clk)
  );

  tfb_clock_gate u_capture_post_gate (
    .clk        (clk),
    .enable     (capture_post_write),
    .test_enable(scan_en),
    .gated_clk  (capture_post_clk)
  );

  tfb_clock_gate u_playback_start_gate (
    .clk        (clk),
    .enable     (playback_start_write),
    .test_enable(scan_en),
    .gated_clk  (playback_start_clk)
  );

  tfb_clock_gate u_playback_length_gate (
    .clk        (clk),
    .enable     (playback_length_write),
    .test_enable(scan_en),
    .gated_clk  (playback_length_clk)
  );

  always_ff @(posedge lane_enable_clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_enable <= '1;
    end else begin
      lane_enable <= access_write_data[LANE_COUNT-1:0];
    end
  end

  // The written value reads back as written. A flag taken at the write
  // applies the limit, which keeps the comparison off the outputs.
  always_ff @(posedge capture_post_clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_post_value <= 8'd85;
      capture_post_over <= 1'b0;
    end else begin
      capture_post_value <= access_write_data[7:0];
      capture_post_over <= access_write_data[7:0] > LAST_SLOT;
    end
  end

  always_ff @(posedge playback_start_clk or negedge rst_n) begin
    if (!rst_n) begin
      playback_start_value <= '0;
      playback_start_over <= 1'b0;
    end else begin
      playback_start_value <= access_write_data[7:0];
      playback_start_over <= access_write_data[7:0] > LAST_SLOT;
    end
  end

  always_ff @(posedge playback_length_clk or negedge rst_n) begin
    if (!rst_n) begin
      playback_length_value <= MAX_LENGTH;
      playback_length_over <= 1'b0;
      playback_length_zero <= 1'b0;
    end else begin
      playback_length_value <= access_write_data[7:0];
      playback_length_over <= access_write_data[7:0] > MAX_LENGTH;
      playback_length_zero <= access_write_data[7:0] == 8'd0;
    end
  end

  assign capture_post = capture_post_over ? LAST_SLOT : capture_post_value;
  assign playback_start_slot = playback_start_over ? 8'd0 : playback_start_value;
  assign playback_length = playback_length_over ? MAX_LENGTH
                         : playback_length_zero ? 8'd1
                         : playback_length_value;

  // SRAM address, advanced after each accepted SRAM_DATA access
  logic        sram_address_load;
  logic        sram_address_clk;
  logic [11:0] sram_address;

  assign sram_address_load = (write_accepted & select_sram_addr) | sram_done | ~rst_n;

  tfb_clock_gate u_sram_address_gate (
    .clk        (clk),
    .enable     (sram_address_load),
    .test_enable(scan_en),
    .gated_clk  (sram_address_clk)
  );

  // The data input is chosen by the held address alone, never by a strobe,
  // so that it is steady at the gated edge.
  always_ff @(posedge sram_address_clk or negedge rst_n) begin
    if (!rst_n) begin
      sram_address <= '0;
    end else if (select_sram_addr) begin
      sram_address <= access_write_data[11:0];
    end else begin
      sram_address <= sram_address + 12'd1;
    end
  end

  assign sram_select = sram_address[11:9];
  assign sram_row = sram_address[8:0];

  // Sticky status
  logic [2:0]            status_clear;
  logic                  deskew_error_flag;
  logic                  agreement_error_flag;
  logic                  playback_refused_flag;
  logic [LANE_COUNT-1:0] parity_clear;
  logic [LANE_COUNT-1:0] parity_flags;

  assign status_clear = (write_accepted & select_status)
                      ? access_write_data[ST_PLAYBACK_REFUSED:ST_DESKEW_ERROR] : 3'b000;
  assign parity_clear = (write_accepted & select_parity_error)
                      ? access_write_data[LANE_COUNT-1:0] : '0;

  // A new event wins over a clear in the same clock.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      deskew_error_flag <= 1'b0;
      agreement_error_flag <= 1'b0;
      playback_refused_flag <= 1'b0;
      parity_flags <= '0;
    end else begin
      deskew_error_flag <= deskew_error | (deskew_error_flag & ~status_clear[0]);
      agreement_error_flag <= agreement_error | (agreement_error_flag & ~status_clear[1]);
      playback_refused_flag <= playback_refused | (playback_refused_flag & ~status_clear[2]);
      parity_flags <= parity_error | (parity_flags & ~parity_clear);
    end
  end

  // Read data
  // The slot map registers its index, each link's entry and its read word, so the
  // read value is taken three clocks after access_valid.
  logic [10:0] status;
  logic [31:0] read_value;
  logic        read_stage;
  logic        read_stage_error;
  logic        read_link_stage;
  logic        read_link_stage_error;
  logic        read_ready;
  logic        read_ready_error;


  assign status = {
    |parity_flags,
    playback_refused_flag,
    agreement_error_flag,
    deskew_error_flag,
    playback_running,
    capture_done,
    capture_triggered,
    capture_running,
    commit_pending,
    realigning,
    aligned
  };

  always_comb begin
    read_value = '0;
    case (access_address)
      ADDR_ID: read_value = BLOCK_ID;
      ADDR_STATUS: read_value[10:0] = status;
      ADDR_LANE_ENABLE: read_value[LANE_COUNT-1:0] = lane_enable;
      ADDR_LANE_LOCKED: read_value[LANE_COUNT-1:0] = lane_locked;
      ADDR_PARITY_ERROR: read_value[LANE_COUNT-1:0] = parity_flags;
      ADDR_CROSSING_COUNT: read_value[11:0] = crossing_count;
      ADDR_DESKEW_SPREAD: read_value[4:0] = spread;
      ADDR_CAPTURE_POST: read_value[7:0] = capture_post_value;
      ADDR_CAPTURE_OLDEST: read_value[8:0] = capture_oldest;
      ADDR_MARKER_ROW: read_value[8:0] = marker_row;
      ADDR_PLAYBACK_START: read_value[7:0] = playback_start_value;
      ADDR_PLAYBACK_LENGTH: read_value[7:0] = playback_length_value;
      ADDR_SRAM_ADDR: read_value[11:0] = sram_address;
      default: begin
        if (select_slot_map) begin
          read_value[6:0] = map_read_value;
        end
      end
    endcase
  end

  // Response
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_stage <= 1'b0;
      read_stage_error <= 1'b0;
      read_link_stage <= 1'b0;
      read_link_stage_error <= 1'b0;
      read_ready <= 1'b0;
      read_ready_error <= 1'b0;
      access_done <= 1'b0;
      access_error <= 1'b0;
    end else begin
      read_stage <= access_valid & ~(accepted & select_sram_data);
      read_stage_error <= access_valid & refused;
      read_link_stage <= read_stage;
      read_link_stage_error <= read_stage_error | start_refused;
      read_ready <= read_link_stage;
      read_ready_error <= read_link_stage_error;
      access_done <= read_ready | sram_done;
      access_error <= read_ready & read_ready_error;
    end
  end

  // Read data goes out only with access_done, so it needs no reset. A write
  // returns zero.
  always_ff @(posedge clk) begin
    if (read_ready || sram_done) begin
      access_read_data <= access_write ? '0 : sram_done ? sram_read_data : read_value;
    end
  end

endmodule
