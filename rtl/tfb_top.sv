// Keszthely-TFB trigger-link frame builder
module tfb_top
  import tfb_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           sc_clk,
  input  logic                           sc_rst_n,
  input  logic [LANE_COUNT*WORD_BITS-1:0] lane_data,
  output logic [LINKS*LINK_WORD_BITS-1:0] link_data,
  input  logic                           reg_req,
  input  logic                           reg_write,
  input  logic [11:0]                    reg_addr,
  input  logic [31:0]                    reg_wdata,
  output logic                           reg_ack,
  output logic                           reg_error,
  output logic [31:0]                    reg_rdata,
  input  logic                           fast_capture,
  input  logic                           fast_playback,
  input  logic                           fast_realign,
  input  logic                           scan_en,
  input  logic                           test_mode,
  // The top's own chains are stitched after placement, so their inputs have no load here.
  // verilator lint_off UNUSEDSIGNAL
  input  logic [SCAN_CHAINS-1:0]         scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [SCAN_CHAINS-1:0]         scan_out
);

  localparam int PARTITION_LANE_BITS = LANES * WORD_BITS;
  localparam int PARTITION_CELL_BITS = LANES * CELLS_PER_LANE * 8;
  localparam int CELL_BITS = CELL_COUNT * 8;
  localparam int MAP_BITS = SLOT_MAP_ENTRIES * CELL_INDEX_BITS;

  // Resets
  logic main_rst_n;
  logic control_rst_n;

  tfb_reset_sync u_reset_sync_main (
    .clk      (clk),
    .rst_n    (rst_n),
    .test_mode(test_mode),
    .rst_out_n(main_rst_n)
  );

  tfb_reset_sync u_reset_sync_control (
    .clk      (sc_clk),
    .rst_n    (sc_rst_n),
    .test_mode(test_mode),
    .rst_out_n(control_rst_n)
  );

  // Reset copies for the framers and the partitions
  // The framers at the east end and the partitions at the west edge take the main reset from
  // registers of their own, one clock later, so that its release crosses the die through a
  // register and reaches them on short nets. Nothing they hold is read in that clock.
  logic framer_rst_q;
  logic partition_rst_q;
  logic framer_rst_n;
  logic partition_rst_n;

  always_ff @(posedge clk or negedge main_rst_n) begin
    if (!main_rst_n) begin
      framer_rst_q <= 1'b0;
      partition_rst_q <= 1'b0;
    end else begin
      framer_rst_q <= 1'b1;
      partition_rst_q <= 1'b1;
    end
  end

  // Scan takes these resets straight from the pin, as it takes the synchronized ones.
  assign framer_rst_n = test_mode ? rst_n : framer_rst_q;
  assign partition_rst_n = test_mode ? rst_n : partition_rst_q;

  // Fast command input registers
  logic fast_capture_q;
  logic fast_playback_q;
  logic fast_realign_q;

  always_ff @(posedge clk or negedge main_rst_n) begin
    if (!main_rst_n) begin
      fast_capture_q <= 1'b0;
      fast_playback_q <= 1'b0;
      fast_realign_q <= 1'b0;
    end else begin
      fast_capture_q <= fast_capture;
      fast_playback_q <= fast_playback;
      fast_realign_q <= fast_realign;
    end
  end

  // Partitions
  logic [CELL_BITS-1:0]  partition_cells;
  logic [LANE_COUNT-1:0] partition_markers;
  logic [LANE_COUNT-1:0] lane_locked_pin;
  logic [LANE_COUNT-1:0] marker_seen_pin;
  logic [LANE_COUNT-1:0] parity_error_pin;
  logic [LANE_COUNT-1:0] lane_enable;
  logic                  align_restart;
  logic                  deskew_arm;
  logic                  deskew_set;
  logic                  crossing_strobe;

  tfb_lane_partition u_partition_0 (
    .clk            (clk),
    .rst_n          (partition_rst_n),
    .lane_data      (lane_data[0*PARTITION_LANE_BITS +: PARTITION_LANE_BITS]),
    .cell_data      (partition_cells[0*PARTITION_CELL_BITS +: PARTITION_CELL_BITS]),
    .cell_marker    (partition_markers[0*LANES +: LANES]),
    .lane_enable    (lane_enable[0*LANES +: LANES]),
    .align_restart  (align_restart),
    .deskew_arm     (deskew_arm),
    .deskew_set     (deskew_set),
    .crossing_strobe(crossing_strobe),
    .lane_locked    (lane_locked_pin[0*LANES +: LANES]),
    .marker_seen    (marker_seen_pin[0*LANES +: LANES]),
    .parity_error   (parity_error_pin[0*LANES +: LANES]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[0*PARTITION_CHAINS +: PARTITION_CHAINS]),
    .scan_out       (scan_out[0*PARTITION_CHAINS +: PARTITION_CHAINS])
  );

  tfb_lane_partition u_partition_1 (
    .clk            (clk),
    .rst_n          (partition_rst_n),
    .lane_data      (lane_data[1*PARTITION_LANE_BITS +: PARTITION_LANE_BITS]),
    .cell_data      (partition_cells[1*PARTITION_CELL_BITS +: PARTITION_CELL_BITS]),
    .cell_marker    (partition_markers[1*LANES +: LANES]),
    .lane_enable    (lane_enable[1*LANES +: LANES]),
    .align_restart  (align_restart),
    .deskew_arm     (deskew_arm),
    .deskew_set     (deskew_set),
    .crossing_strobe(crossing_strobe),
    .lane_locked    (lane_locked_pin[1*LANES +: LANES]),
    .marker_seen    (marker_seen_pin[1*LANES +: LANES]),
    .parity_error   (parity_error_pin[1*LANES +: LANES]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[1*PARTITION_CHAINS +: PARTITION_CHAINS]),
    .scan_out       (scan_out[1*PARTITION_CHAINS +: PARTITION_CHAINS])
  );

  tfb_lane_partition u_partition_2 (
    .clk            (clk),
    .rst_n          (partition_rst_n),
    .lane_data      (lane_data[2*PARTITION_LANE_BITS +: PARTITION_LANE_BITS]),
    .cell_data      (partition_cells[2*PARTITION_CELL_BITS +: PARTITION_CELL_BITS]),
    .cell_marker    (partition_markers[2*LANES +: LANES]),
    .lane_enable    (lane_enable[2*LANES +: LANES]),
    .align_restart  (align_restart),
    .deskew_arm     (deskew_arm),
    .deskew_set     (deskew_set),
    .crossing_strobe(crossing_strobe),
    .lane_locked    (lane_locked_pin[2*LANES +: LANES]),
    .marker_seen    (marker_seen_pin[2*LANES +: LANES]),
    .parity_error   (parity_error_pin[2*LANES +: LANES]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[2*PARTITION_CHAINS +: PARTITION_CHAINS]),
    .scan_out       (scan_out[2*PARTITION_CHAINS +: PARTITION_CHAINS])
  );

  tfb_lane_partition u_partition_3 (
    .clk            (clk),
    .rst_n          (partition_rst_n),
    .lane_data      (lane_data[3*PARTITION_LANE_BITS +: PARTITION_LANE_BITS]),
    .cell_data      (partition_cells[3*PARTITION_CELL_BITS +: PARTITION_CELL_BITS]),
    .cell_marker    (partition_markers[3*LANES +: LANES]),
    .lane_enable    (lane_enable[3*LANES +: LANES]),
    .align_restart  (align_restart),
    .deskew_arm     (deskew_arm),
    .deskew_set     (deskew_set),
    .crossing_strobe(crossing_strobe),
    .lane_locked    (lane_locked_pin[3*LANES +: LANES]),
    .marker_seen    (marker_seen_pin[3*LANES +: LANES]),
    .parity_error   (parity_error_pin[3*LANES +: LANES]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[3*PARTITION_CHAINS +: PARTITION_CHAINS]),
    .scan_out       (scan_out[3*PARTITION_CHAINS +: PARTITION_CHAINS])
  );

  // The top's chains are stitched after placement.
  assign scan_out[SCAN_CHAINS-1:PARTITIONS*PARTITION_CHAINS] = '0;

  // Partition status input registers
  logic [LANE_COUNT-1:0] lane_locked;
  logic [LANE_COUNT-1:0] marker_seen;
  logic [LANE_COUNT-1:0] parity_error;

  always_ff @(posedge clk or negedge main_rst_n) begin
    if (!main_rst_n) begin
      lane_locked <= '0;
      marker_seen <= '0;
      parity_error <= '0;
    end else begin
      lane_locked <= lane_locked_pin;
      marker_seen <= marker_seen_pin;
      parity_error <= parity_error_pin;
    end
  end

  // Register port
  logic        access_valid;
  logic        access_write;
  logic [11:0] access_address;
  logic [31:0] access_write_data;
  logic        access_done;
  logic        access_error;
  logic [31:0] access_read_data;

  tfb_register_port u_register_port (
    .sc_clk           (sc_clk),
    .sc_rst_n         (control_rst_n),
    .clk              (clk),
    .rst_n            (main_rst_n),
    .scan_en          (scan_en),
    .reg_req          (reg_req),
    .reg_write        (reg_write),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_ack          (reg_ack),
    .reg_error        (reg_error),
    .reg_rdata        (reg_rdata),
    .access_valid     (access_valid),
    .access_write     (access_write),
    .access_address   (access_address),
    .access_write_data(access_write_data),
    .access_done      (access_done),
    .access_error     (access_error),
    .access_read_data (access_read_data)
  );

  // Register file
  logic [SLOT_BITS-1:0]       capture_post;
  logic [SLOT_BITS-1:0]       playback_start_slot;
  logic [SLOT_BITS-1:0]       playback_length;
  logic                       realign_command;
  logic                       commit_request;
  logic                       capture_start;
  logic                       capture_stop;
  logic                       playback_start;
  logic                       playback_stop;
  logic                       marker_row_write;
  logic [SLOT_BITS:0]         marker_row_value;
  logic [SLOT_BITS:0]         marker_row;
  logic                       map_write;
  logic [CELL_INDEX_BITS-1:0] map_index;
  logic [CELL_INDEX_BITS-1:0] map_value;
  logic [CELL_INDEX_BITS-1:0] map_read_value;
  logic                       sram_accept;
  logic                       sram_request;
  logic                       sram_write;
  logic [2:0]                 sram_select;
  logic [8:0]                 sram_row;
  logic [31:0]                sram_write_data;
  logic                       sram_done;
  logic [31:0]                sram_read_data;
  logic                       aligned;
  logic                       realigning;
  logic                       deskew_error;
  logic [4:0]                 spread;
  logic                       commit_pending;
  logic                       capture_running;
  logic                       capture_triggered;
  logic                       capture_done;
  logic                       playback_running;
  logic                       agreement_error;
  logic                       playback_refused;
  logic                       start_refused;
  logic [SLOT_BITS:0]         capture_oldest;
  logic [COUNT_BITS-1:0]      crossing_count;

  tfb_register_file u_register_file (
    .clk                (clk),
    .rst_n              (main_rst_n),
    .scan_en            (scan_en),
    .access_valid       (access_valid),
    .access_write       (access_write),
    .access_address     (access_address),
    .access_write_data  (access_write_data),
    .access_done        (access_done),
    .access_error       (access_error),
    .access_read_data   (access_read_data),
    .lane_enable        (lane_enable),
    .capture_post       (capture_post),
    .playback_start_slot(playback_start_slot),
    .playback_length    (playback_length),
    .realign_command    (realign_command),
    .align_restart      (align_restart),
    .commit_request     (commit_request),
    .capture_start      (capture_start),
    .capture_stop       (capture_stop),
    .playback_start     (playback_start),
    .playback_stop      (playback_stop),
    .marker_row_write   (marker_row_write),
    .marker_row_value   (marker_row_value),
    .marker_row         (marker_row),
    .map_write          (map_write),
    .map_index          (map_index),
    .map_value          (map_value),
    .map_read_value     (map_read_value),
    .sram_accept        (sram_accept),
    .sram_request       (sram_request),
    .sram_write         (sram_write),
    .sram_select        (sram_select),
    .sram_row           (sram_row),
    .sram_write_data    (sram_write_data),
    .sram_done          (sram_done),
    .sram_read_data     (sram_read_data),
    .aligned            (aligned),
    .realigning         (realigning),
    .deskew_error       (deskew_error),
    .spread             (spread),
    .commit_pending     (commit_pending),
    .capture_running    (capture_running),
    .capture_triggered  (capture_triggered),
    .capture_done       (capture_done),
    .playback_running   (playback_running),
    .agreement_error    (agreement_error),
    .playback_refused   (playback_refused),
    .start_refused      (start_refused),
    .capture_oldest     (capture_oldest),
    .crossing_count     (crossing_count),
    .lane_locked        (lane_locked),
    .parity_error       (parity_error)
  );

  // Deskew controller
  logic realign_request;
  logic realign_trigger;
  logic realign_start;
  logic source_load;
  logic source_load_next;
  logic crossing_valid;
  logic crossing_first;

  assign realign_request = fast_realign_q || realign_command;

  tfb_deskew_controller u_deskew_controller (
    .clk             (clk),
    .rst_n           (main_rst_n),
    .lane_enable     (lane_enable),
    .lane_locked     (lane_locked),
    .marker_seen     (marker_seen),
    .realign_request (realign_request),
    .realign_trigger (realign_trigger),
    .realign_start   (realign_start),
    .deskew_arm      (deskew_arm),
    .deskew_set      (deskew_set),
    .crossing_strobe (crossing_strobe),
    .source_load     (source_load),
    .source_load_next(source_load_next),
    .crossing_valid  (crossing_valid),
    .crossing_first  (crossing_first),
    .aligned         (aligned),
    .realigning      (realigning),
    .deskew_error    (deskew_error),
    .spread          (spread)
  );

  // Source register, lane words and playback staging
  logic [CELL_BITS-1:0]  cells;
  logic                  lane_load;
  logic [1:0]            lane_select;
  logic [SRAMS*32-1:0]   lane_words;
  logic [SRAMS*32-1:0]   read_data;
  logic [1:0]            stage_load;
  logic                  play_load;
  logic                  play_marker;
  logic                  header_valid;
  logic                  crossing_restart;

  tfb_source_register u_source_register (
    .clk              (clk),
    .rst_n            (main_rst_n),
    .scan_en          (scan_en),
    .source_load      (source_load),
    .crossing_valid   (crossing_valid),
    .crossing_first   (crossing_first),
    .lane_enable      (lane_enable),
    .partition_cells  (partition_cells),
    .partition_markers(partition_markers),
    .lane_load        (lane_load),
    .lane_select      (lane_select),
    .port_data        (sram_write_data),
    .lane_words       (lane_words),
    .read_data        (read_data),
    .stage_load       (stage_load),
    .play_load        (play_load),
    .play_marker      (play_marker),
    .cells            (cells),
    .header_valid     (header_valid),
    .crossing_count   (crossing_count),
    .crossing_restart (crossing_restart),
    .agreement_error  (agreement_error)
  );

  // Slot maps and crossbar
  logic [MAP_BITS-1:0]                 active_map;
  logic                                commit_window;
  logic [LINKS*LINK_WORD_BITS-1:0]     link_words;
  logic                                word_first;
  logic                                word_last;

  tfb_slot_map u_slot_map (
    .clk           (clk),
    .rst_n         (main_rst_n),
    .scan_en       (scan_en),
    .map_write     (map_write),
    .map_index     (map_index),
    .map_value     (map_value),
    .map_read_value(map_read_value),
    .commit_request(commit_request),
    .commit_window (commit_window),
    .commit_pending(commit_pending),
    .active_map    (active_map)
  );

  tfb_crossbar u_crossbar (
    .clk             (clk),
    .rst_n           (main_rst_n),
    .source_load     (source_load),
    .source_load_next(source_load_next),
    .cells           (cells),
    .active_map      (active_map),
    .commit_window   (commit_window),
    .link_words      (link_words),
    .word_first      (word_first),
    .word_last       (word_last)
  );

  // Framers
  for (genvar link = 0; link < LINKS; link++) begin : g_framer
    tfb_framer #(
      .LINK(link)
    ) u_framer (
      .clk         (clk),
      .rst_n       (framer_rst_n),
      .word_in     (link_words[link*LINK_WORD_BITS +: LINK_WORD_BITS]),
      .word_first  (word_first),
      .word_last   (word_last),
      .header_valid(header_valid),
      .header_count(crossing_count[3:0]),
      .link_data   (link_data[link*LINK_WORD_BITS +: LINK_WORD_BITS])
    );
  end

  // Capture and playback
  logic [1:0]           phase;
  logic                 playback_begin;
  logic                 playback_end;
  logic                 fetch;
  logic [8:0]           fetch_row;
  logic [SRAMS-1:0]     sram_enable;
  logic                 sram_write_enable;
  logic [8:0]           sram_address;
  logic [SRAMS-1:0]     write_load;
  logic                 read_load;

  tfb_capture u_capture (
    .clk              (clk),
    .rst_n            (main_rst_n),
    .source_load      (source_load),
    .realign_trigger  (realign_trigger),
    .realign_start    (realign_start),
    .realigning       (realigning),
    .crossing_restart (crossing_restart),
    .fast_capture     (fast_capture_q),
    .fast_playback    (fast_playback_q),
    .capture_start    (capture_start),
    .capture_stop     (capture_stop),
    .playback_start   (playback_start),
    .playback_stop    (playback_stop),
    .capture_post     (capture_post),
    .marker_row_write (marker_row_write),
    .marker_row_value (marker_row_value),
    .marker_row       (marker_row),
    .sram_accept      (sram_accept),
    .sram_request     (sram_request),
    .sram_write       (sram_write),
    .sram_select      (sram_select),
    .sram_row         (sram_row),
    .sram_done        (sram_done),
    .sram_read_data   (sram_read_data),
    .playback_running (playback_running),
    .fetch            (fetch),
    .fetch_row        (fetch_row),
    .phase            (phase),
    .playback_begin   (playback_begin),
    .playback_end     (playback_end),
    .capture_running  (capture_running),
    .capture_triggered(capture_triggered),
    .capture_done     (capture_done),
    .playback_refused (playback_refused),
    .start_refused    (start_refused),
    .capture_oldest   (capture_oldest),
    .sram_enable      (sram_enable),
    .sram_write_enable(sram_write_enable),
    .sram_address     (sram_address),
    .write_load       (write_load),
    .lane_load        (lane_load),
    .lane_select      (lane_select),
    .read_load        (read_load),
    .read_data        (read_data)
  );

  // Playback timing from the crossing strobe
  // The sequencer fetches six clocks ahead of the load that takes its crossing, so it counts from
  // the strobe that schedules that load. A realign that moves the strobe stretches the crossing in
  // flight, and for three clocks after deskew_set the old phase's strobe_delay and source_load
  // pulses still come; they are left out here. A fetch also waits while capture still writes the
  // crossing that it took before playback stopped it, which only a stretched crossing allows. That
  // write loads every SRAM's write register, and a register-port write loads one.
  logic       strobe_settling;
  logic       strobe_phase_0;
  logic       strobe_phase_1;
  logic [1:0] playback_phase;
  logic       playback_load;

  assign strobe_settling = aligned & ~crossing_valid;
  assign strobe_phase_0 = (crossing_strobe | deskew_set) & ~(write_load[0] & write_load[1]);
  assign strobe_phase_1 = source_load_next & ~deskew_set;
  assign playback_phase = {~(strobe_phase_0 | strobe_phase_1), strobe_phase_1};
  assign playback_load = source_load | (strobe_settling & ~deskew_set & ~source_load_next);

  tfb_playback u_playback (
    .clk                (clk),
    .rst_n              (main_rst_n),
    .phase              (playback_phase),
    .source_load        (playback_load),
    .playback_begin     (playback_begin),
    .playback_end       (playback_end),
    .playback_start_slot(playback_start_slot),
    .playback_length    (playback_length),
    .marker_row         (marker_row),
    .playback_running   (playback_running),
    .fetch              (fetch),
    .fetch_row          (fetch_row),
    .stage_load         (stage_load),
    .play_load          (play_load),
    .play_marker        (play_marker)
  );

  // SRAMs, lanes 3m to 3m+2 each
  tfb_sram_port u_sram_0 (
    .clk       (clk),
    .scan_en   (scan_en),
    .select    (sram_enable[0]),
    .write     (sram_write_enable),
    .address   (sram_address),
    .write_load(write_load[0]),
    .lane_word (lane_words[0*32 +: 32]),
    .read_load (read_load),
    .read_data (read_data[0*32 +: 32])
  );

  tfb_sram_port u_sram_1 (
    .clk       (clk),
    .scan_en   (scan_en),
    .select    (sram_enable[1]),
    .write     (sram_write_enable),
    .address   (sram_address),
    .write_load(write_load[1]),
    .lane_word (lane_words[1*32 +: 32]),
    .read_load (read_load),
    .read_data (read_data[1*32 +: 32])
  );

  tfb_sram_port u_sram_2 (
    .clk       (clk),
    .scan_en   (scan_en),
    .select    (sram_enable[2]),
    .write     (sram_write_enable),
    .address   (sram_address),
    .write_load(write_load[2]),
    .lane_word (lane_words[2*32 +: 32]),
    .read_load (read_load),
    .read_data (read_data[2*32 +: 32])
  );

  tfb_sram_port u_sram_3 (
    .clk       (clk),
    .scan_en   (scan_en),
    .select    (sram_enable[3]),
    .write     (sram_write_enable),
    .address   (sram_address),
    .write_load(write_load[3]),
    .lane_word (lane_words[3*32 +: 32]),
    .read_load (read_load),
    .read_data (read_data[3*32 +: 32])
  );

  tfb_sram_port u_sram_4 (
    .clk       (clk),
    .scan_en   (scan_en),
    .select    (sram_enable[4]),
    .write     (sram_write_enable),
    .address   (sram_address),
    .write_load(write_load[4]),
    .lane_word (lane_words[4*32 +: 32]),
    .read_load (read_load),
    .read_data (read_data[4*32 +: 32])
  );

  tfb_sram_port u_sram_5 (
    .clk       (clk),
    .scan_en   (scan_en),
    .select    (sram_enable[5]),
    .write     (sram_write_enable),
    .address   (sram_address),
    .write_load(write_load[5]),
    .lane_word (lane_words[5*32 +: 32]),
    .read_load (read_load),
    .read_data (read_data[5*32 +: 32])
  );

  tfb_sram_port u_sram_6 (
    .clk       (clk),
    .scan_en   (scan_en),
    .select    (sram_enable[6]),
    .write     (sram_write_enable),
    .address   (sram_address),
    .write_load(write_load[6]),
    .lane_word (lane_words[6*32 +: 32]),
    .read_load (read_load),
    .read_data (read_data[6*32 +: 32])
  );

  tfb_sram_port u_sram_7 (
    .clk       (clk),
    .scan_en   (scan_en),
    .select    (sram_enable[7]),
    .write     (sram_write_enable),
    .address   (sram_address),
    .write_load(write_load[7]),
    .lane_word (lane_words[7*32 +: 32]),
    .read_load (read_load),
    .read_data (read_data[7*32 +: 32])
  );

endmodule
