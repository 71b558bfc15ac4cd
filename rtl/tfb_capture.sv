// Capture controller and SRAM port arbiter
//
// Phases count clocks from the source register's load (phase 0 is the clock after the load edge L).
// Capture decides in phase 0 whether it takes the crossing loaded at L. The lane words beside the
// source register take rows 3k to 3k+2 of slot k at L, L+1 and L+2, the address register and the
// write-data registers at the macros load at L+1, L+2 and L+3, so the SRAMs write at L+2, L+3 and
// L+4, and the slot advances at L+3. Playback uses the same three address loads to fetch the
// crossing that the source register takes at L+6. A register-port access waits until no row is in
// flight, its read data is in the read register three clocks after issue, and it is passed on
// to the register file one clock later.
// Fast commands and their register-port twins are resolved here by the same rules, in the clock in
// which they arrive. A realign refuses starts from the clock of its trigger, and stops capture one
// clock after it begins, so that capture takes the last crossing that goes out valid.
module tfb_capture
  import tfb_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          source_load,
  input  logic                          realign_trigger,
  input  logic                          realign_start,
  input  logic                          realigning,
  input  logic                          crossing_restart,
  // commands
  input  logic                          fast_capture,
  input  logic                          fast_playback,
  input  logic                          capture_start,
  input  logic                          capture_stop,
  input  logic                          playback_start,
  input  logic                          playback_stop,
  input  logic [SLOT_BITS-1:0]          capture_post,
  // MARKER_ROW
  input  logic                          marker_row_write,
  input  logic [SLOT_BITS:0]            marker_row_value,
  output logic [SLOT_BITS:0]            marker_row,
  // register-port access
  input  logic                          sram_accept,
  input  logic                          sram_request,
  input  logic                          sram_write,
  input  logic [2:0]                    sram_select,
  input  logic [8:0]                    sram_row,
  output logic                          sram_done,
  output logic [31:0]                   sram_read_data,
  // playback sequencer
  input  logic                          playback_running,
  input  logic                          fetch,
  input  logic [8:0]                    fetch_row,
  output logic [1:0]                    phase,
  output logic                          playback_begin,
  output logic                          playback_end,
  // status
  output logic                          capture_running,
  output logic                          capture_triggered,
  output logic                          capture_done,
  output logic                          playback_refused,
  output logic                          start_refused,
  output logic [SLOT_BITS:0]            capture_oldest,
  // SRAM ports
  output logic [SRAMS-1:0]              sram_enable,
  output logic                          sram_write_enable,
  output logic [8:0]                    sram_address,
  output logic [SRAMS-1:0]              write_load,
  output logic                          lane_load,
  output logic [1:0]                    lane_select,
  output logic                          read_load,
  input  logic [SRAMS*32-1:0]           read_data
);

  // Phase after the source load
  // A playback fetch comes in the strobe's phase 0, which is phase 1 or 2 here in a crossing that a
  // realign stretched, so the rows that it reads count their phases from the fetch.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= 2'd3;
    end else if (source_load) begin
      phase <= 2'd0;
    end else if (fetch) begin
      phase <= 2'd1;
    end else if (phase != 2'd3) begin
      phase <= phase + 1'b1;
    end
  end

  // Register-port access state
  logic       port_pending;
  logic       port_issued;
  logic       port_sampled;
  logic       port_busy;
  logic [8:0] port_row;
  logic [2:0] port_select;
  logic       port_read;
  logic       port_write;
  logic       port_filled;

  // An access counts from the clock in which the register file takes it, so that a fast_playback in
  // that clock cannot start a fetch that takes the SRAM cycle of the access.
  assign port_busy = sram_accept || sram_request || port_pending || port_issued || port_sampled || port_read;

  // Realign
  logic realign_blocking;
  logic realign_stop;

  assign realign_blocking = realign_trigger || realign_start || realigning;

  // The load in the clock in which realigning rises still takes a valid crossing.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      realign_stop <= 1'b0;
    end else begin
      realign_stop <= realigning;
    end
  end

  // Commands
  logic capture_trigger;
  logic capture_end;
  logic capture_begin;
  logic play_request;
  logic play_blocked;
  logic take;
  logic take_last;
  logic [SLOT_BITS-1:0] post_remaining;

  assign capture_trigger = fast_capture && capture_running && !capture_triggered && !realigning
                           && !capture_stop;
  assign play_request = (fast_playback || playback_start) && !realign_blocking && !playback_running
                        && !playback_stop;
  assign play_blocked = (capture_running && (capture_triggered || capture_trigger)) || capture_start || port_busy;
  assign playback_begin = play_request && !play_blocked;
  assign playback_refused = (play_request && play_blocked) || ((fast_playback || playback_start) && realign_blocking);
  assign playback_end = playback_running && (playback_stop || realigning);

  assign capture_end = capture_running && (capture_stop || realign_stop || playback_begin);
  assign capture_begin = capture_start && !realign_blocking && !playback_running && !capture_trigger;

  // A written start refused here is answered with an error by the register file.
  assign start_refused = (capture_start && !capture_begin)
                         || (playback_start && (realign_blocking || (play_request && play_blocked)));

  // A restart takes nothing in its own clock, as a start from idle does.
  assign take = (phase == 2'd0) && capture_running && !capture_end && !capture_begin;
  assign take_last = take && capture_triggered && (post_remaining == SLOT_BITS'(1));

  // Capture state
  logic [SLOT_BITS-1:0] capture_slot;
  logic                 capture_full;
  logic                 write_active;
  logic                 read_active;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_running <= 1'b0;
      capture_triggered <= 1'b0;
      capture_done <= 1'b0;
    end else if (capture_begin) begin
      capture_running <= 1'b1;
      capture_triggered <= 1'b0;
      capture_done <= 1'b0;
    end else if (capture_end || take_last) begin
      capture_running <= 1'b0;
      capture_triggered <= 1'b0;
      capture_done <= 1'b1;
    end else if (capture_trigger) begin
      capture_triggered <= 1'b1;
    end
  end

  // Crossings still to take after the trigger, the trigger crossing included
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      post_remaining <= '0;
    end else if (capture_trigger) begin
      post_remaining <= capture_post + 1'b1;
    end else if (capture_triggered && (phase == 2'd0)) begin
      post_remaining <= post_remaining - 1'b1;
    end
  end

  // Slot and first row of the crossing being written, advanced after its last row
  // A restart leaves a write in flight, which ends in the old rows without counting.
  logic [8:0] capture_row;
  logic       write_counted;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_counted <= 1'b0;
    end else if (capture_begin) begin
      write_counted <= 1'b0;
    end else if (take) begin
      write_counted <= 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_slot <= '0;
      capture_row <= '0;
      capture_full <= 1'b0;
    end else if (capture_begin) begin
      capture_slot <= '0;
      capture_row <= '0;
      capture_full <= 1'b0;
    end else if (write_active && write_counted && (phase == 2'd2)) begin
      if (capture_slot == SLOT_BITS'(CAPTURE_SLOTS - 1)) begin
        capture_slot <= '0;
        capture_row <= '0;
        capture_full <= 1'b1;
      end else begin
        capture_slot <= capture_slot + 1'b1;
        capture_row <= capture_row + 9'd3;
      end
    end
  end

  assign capture_oldest = {capture_full, capture_full ? capture_slot : SLOT_BITS'(0)};

  // MARKER_ROW follows the crossing written in phase 2, whose restart flag arrives then.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      marker_row <= '0;
    end else if (marker_row_write) begin
      marker_row <= marker_row_value;
    end else if (write_active && write_counted && !capture_begin && (phase == 2'd2)) begin
      if (crossing_restart) begin
        marker_row <= {1'b1, capture_slot};
      end else if (marker_row[SLOT_BITS-1:0] == capture_slot) begin
        marker_row[SLOT_BITS] <= 1'b0;
      end
    end
  end

  // SRAM sequencer
  logic port_issue;

  // Capture and playback never start while an access waits, so only rows in flight hold it back.
  assign port_issue = port_pending && (port_filled || !port_write) && !write_active && !read_active;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sram_enable <= '0;
      sram_write_enable <= 1'b0;
      sram_address <= '0;
      write_active <= 1'b0;
      read_active <= 1'b0;
    end else if (take || fetch) begin
      sram_enable <= '1;
      sram_write_enable <= take;
      sram_address <= take ? capture_row : fetch_row;
      write_active <= take;
      read_active <= !take;
    end else if (write_active || read_active) begin
      sram_address <= sram_address + 1'b1;
      if (phase == 2'd2) begin
        write_active <= 1'b0;
        read_active <= 1'b0;
      end
    end else if (port_issue) begin
      sram_enable <= SRAMS'(1) << port_select;
      sram_write_enable <= port_write;
      sram_address <= port_row;
    end else begin
      sram_enable <= '0;
    end
  end

  // Lane words: row 0 with the source load, rows 1 and 2 after it, else a port write's data
  logic row_0_load;
  logic row_1_load;
  logic row_2_load;
  logic port_fill;

  assign row_0_load = source_load && (capture_running || capture_begin);
  assign row_1_load = take;
  assign row_2_load = write_active && (phase == 2'd1);
  assign port_fill = ((sram_request && sram_write) || (port_pending && port_write && !port_filled))
                     && !row_0_load && !row_1_load && !row_2_load;

  assign lane_load = row_0_load || row_1_load || row_2_load || port_fill;

  always_comb begin
    if (row_0_load) begin
      lane_select = 2'd0;
    end else if (row_1_load) begin
      lane_select = 2'd1;
    end else if (row_2_load) begin
      lane_select = 2'd2;
    end else begin
      lane_select = 2'd3;
    end
  end

  for (genvar m = 0; m < SRAMS; m++) begin : g_write_load
    assign write_load[m] = take || write_active || (port_issue && port_write && (port_select == 3'(m)));
  end

  // Read registers load in the clock after an SRAM read edge.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_load <= 1'b0;
    end else begin
      read_load <= (sram_enable != '0) && !sram_write_enable;
    end
  end

  // Register-port access
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_pending <= 1'b0;
      port_issued <= 1'b0;
      port_sampled <= 1'b0;
      port_filled <= 1'b0;
      port_read <= 1'b0;
      sram_done <= 1'b0;
    end else begin
      port_pending <= sram_request || (port_pending && !port_issue);
      port_filled <= (port_filled || port_fill) && !port_issue;
      port_issued <= port_issue;
      port_sampled <= port_issued;
      port_read <= port_sampled;
      sram_done <= port_read;
    end
  end

  always_ff @(posedge clk) begin
    if (sram_request) begin
      port_row <= sram_row;
      port_select <= sram_select;
      port_write <= sram_write;
    end
  end

  // The read registers lie across the SRAM field, so the selected word is held
  // here for a clock before it goes on to the register file.
  always_ff @(posedge clk) begin
    if (port_read) begin
      sram_read_data <= read_data[port_select*32 +: 32];
    end
  end

endmodule
