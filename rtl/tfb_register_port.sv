// Register port between the host on sc_clk and the register file on clk.
// A new request is held in the field registers and flips the request toggle, the
// clk side performs the access when the synchronized toggle differs from its
// acknowledge toggle, and that toggle flips back once the response is held.
// Each domain's reset reaches the other through two flops and clears the handshake
// there, one flop ahead of the three-flop toggle paths. The fields are copied into
// clk registers in the clock that raises access_valid.
// Latency at 100 ns sc_clk and 8.316 ns clk, counted from the edge that first
// samples reg_req high to the edge that raises reg_ack: 5 cycles for a plain
// register, at most 6 for SRAM_DATA while sram_done comes within 16 clocks of
// sram_request, and at most 8 up to 40 clocks. While the main domain is in reset
// the refusal comes after 1 cycle.
module tfb_register_port
  import tfb_pkg::*;
(
  // Each reset is also data into the other domain's reset synchronizer.
  /* verilator lint_off SYNCASYNCNET */
  input  logic        sc_clk,
  input  logic        sc_rst_n,
  input  logic        clk,
  input  logic        rst_n,
  /* verilator lint_on SYNCASYNCNET */
  input  logic        scan_en,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic        reg_error,
  output logic [31:0] reg_rdata,
  output logic        access_valid,
  output logic        access_write,
  output logic [11:0] access_address,
  output logic [31:0] access_write_data,
  input  logic        access_done,
  input  logic        access_error,
  input  logic [31:0] access_read_data
);

  // Each reset as seen from the other domain
  logic main_ready;
  logic main_in_reset;
  logic control_ready;
  logic control_in_reset;

  tfb_sync #(
    .STAGES     (RESET_CROSS_STAGES),
    .RESET_VALUE(1'b1)
  ) u_main_reset_sync (
    .clk  (sc_clk),
    .rst_n(sc_rst_n),
    .clear(1'b0),
    .d    (rst_n),
    .q    (main_ready)
  );

  tfb_sync #(
    .STAGES     (RESET_CROSS_STAGES),
    .RESET_VALUE(1'b1)
  ) u_control_reset_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .clear(1'b0),
    .d    (sc_rst_n),
    .q    (control_ready)
  );

  assign main_in_reset = ~main_ready;
  assign control_in_reset = ~control_ready;

  // sc_clk side
  logic        request_sampled;
  logic        request_armed;
  logic        request_pending;
  logic        request_toggle;
  logic        request_taken;
  logic        request_refused;
  logic        acknowledge_synced;
  logic        acknowledge_arrived;
  logic        held_error;
  logic [31:0] held_read_data;
  logic        request_synced;
  logic        request_new;
  logic        access_busy;
  logic        acknowledge_toggle;
  logic        hold_enable;
  logic        hold_clk;
  logic        request_write;
  logic [11:0] request_address;
  logic [31:0] request_write_data;
  logic        capture_clk;

  tfb_sync #(
    .STAGES     (TOGGLE_STAGES),
    .RESET_VALUE(1'b0)
  ) u_acknowledge_sync (
    .clk  (sc_clk),
    .rst_n(sc_rst_n),
    .clear(main_in_reset),
    .d    (acknowledge_toggle),
    .q    (acknowledge_synced)
  );

  assign request_taken = request_sampled & request_armed;
  assign request_refused = main_in_reset & (request_taken | request_pending);
  assign acknowledge_arrived = request_pending & (acknowledge_synced == request_toggle) & main_ready;

  // The field port registers also hold the request, so they stop loading
  // once the toggle has flipped. The host keeps the fields steady with
  // reg_req, so the last load equals the first sample.
  always_ff @(posedge sc_clk) begin
    if (!request_pending) begin
      request_write <= reg_write;
      request_address <= reg_addr;
      request_write_data <= reg_wdata;
    end
  end

  always_ff @(posedge sc_clk or negedge sc_rst_n) begin
    if (!sc_rst_n) begin
      request_sampled <= 1'b0;
      request_armed <= 1'b1;
      request_pending <= 1'b0;
      request_toggle <= 1'b0;
      reg_ack <= 1'b0;
      reg_error <= 1'b0;
      reg_rdata <= '0;
    end else begin
      request_sampled <= reg_req;

      if (request_taken) begin
        request_armed <= 1'b0;
      end else if (!request_sampled) begin
        request_armed <= 1'b1;
      end

      if (main_in_reset) begin
        request_pending <= 1'b0;
        request_toggle <= 1'b0;
      end else if (request_taken) begin
        request_pending <= 1'b1;
        request_toggle <= ~request_toggle;
      end else if (acknowledge_arrived) begin
        request_pending <= 1'b0;
      end

      reg_ack <= request_refused | acknowledge_arrived;
      reg_error <= request_refused | (acknowledge_arrived & held_error);
      reg_rdata <= acknowledge_arrived ? held_read_data : '0;
    end
  end

  // clk side
  tfb_sync #(
    .STAGES     (TOGGLE_STAGES),
    .RESET_VALUE(1'b0)
  ) u_request_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .clear(control_in_reset),
    .d    (request_toggle),
    .q    (request_synced)
  );

  assign request_new = (request_synced != acknowledge_toggle) & ~access_busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_valid <= 1'b0;
      access_busy <= 1'b0;
      acknowledge_toggle <= 1'b0;
    end else if (control_in_reset) begin
      access_valid <= 1'b0;
      access_busy <= 1'b0;
      acknowledge_toggle <= 1'b0;
    end else begin
      access_valid <= request_new;
      if (access_busy && access_done) begin
        access_busy <= 1'b0;
        acknowledge_toggle <= ~acknowledge_toggle;
      end else if (request_new) begin
        access_busy <= 1'b1;
      end
    end
  end

  // The held fields are copied into the clk domain with access_valid, so the
  // register file decodes them from clk registers and the crossing is one wire.
  tfb_clock_gate u_capture_gate (
    .clk        (clk),
    .enable     (request_new),
    .test_enable(scan_en),
    .gated_clk  (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    access_write <= request_write;
    access_address <= request_address;
    access_write_data <= request_write_data;
  end

  // Response held for the sc_clk side
  assign hold_enable = access_busy & access_done;

  tfb_clock_gate u_hold_gate (
    .clk        (clk),
    .enable     (hold_enable),
    .test_enable(scan_en),
    .gated_clk  (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    held_error <= access_error;
    held_read_data <= access_read_data;
  end

  // Handshake invariants
  // They hold from each domain's first reset on. A simulation may start from a random state and
  // run before that reset, so each domain notes when it has seen its reset.
`ifndef SYNTHESIS
  logic control_reset_seen = 1'b0;
  logic main_reset_seen = 1'b0;

  always @(posedge sc_clk) begin
    if (!sc_rst_n) begin
      control_reset_seen <= 1'b1;
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      main_reset_seen <= 1'b1;
    end
  end

  assert property (@(posedge sc_clk) disable iff (!sc_rst_n || !control_reset_seen) reg_ack || (reg_rdata == '0 && !reg_error));
  assert property (@(posedge sc_clk) disable iff (!sc_rst_n || !control_reset_seen) !(reg_ack && request_pending));
  assert property (@(posedge sc_clk) disable iff (!sc_rst_n || !control_reset_seen) !(request_taken && request_pending));
  assert property (@(posedge clk) disable iff (!rst_n || !main_reset_seen) !(access_valid && !access_busy));
`endif

endmodule
