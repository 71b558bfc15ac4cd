// Scan shift through every chain of a gate netlist, from an unknown start
`timescale 1ns / 1ps

module tfb_scan_shift_tb;

  // Chain count and the longest chain searched, from the file list
  localparam int CHAINS = `SCAN_CHAINS;
  localparam int BOUND = `SCAN_BOUND;
  localparam int SIGNATURE = 64;
  localparam int HISTORY = 2 * BOUND + 2 * SIGNATURE;
  localparam real PERIOD_NS = 40.0;

  logic clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  // Shift mode throughout, resets released
  // Both clocks of the top shift at 25 MHz, so sc_clk takes the same clock as clk.
`ifdef SCAN_TOP
  tfb_top dut (
    .clk          (clk),
    .rst_n        (1'b1),
    .sc_clk       (clk),
    .sc_rst_n     (1'b1),
    .lane_data    ('0),
    .link_data    (),
    .reg_req      (1'b0),
    .reg_write    (1'b0),
    .reg_addr     ('0),
    .reg_wdata    ('0),
    .reg_ack      (),
    .reg_error    (),
    .reg_rdata    (),
    .fast_capture (1'b0),
    .fast_playback(1'b0),
    .fast_realign (1'b0),
    .scan_en      (1'b1),
    .test_mode    (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );
`else
  tfb_lane_partition dut (
    .clk            (clk),
    .rst_n          (1'b1),
    .lane_data      ('0),
    .cell_data      (),
    .cell_marker    (),
    .lane_enable    ('0),
    .align_restart  (1'b0),
    .deskew_arm     (1'b0),
    .deskew_set     (1'b0),
    .crossing_strobe(1'b0),
    .lane_locked    (),
    .marker_seen    (),
    .parity_error   (),
    .scan_en        (1'b1),
    .test_mode      (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );
`endif

  // Patterns
  // Each chain gets its own pseudo-random sequence. Its first SIGNATURE bits mark its arrival at
  // scan_out, and then the sequence is compared bit by bit until it is longer than the chain.
  bit pattern[CHAINS][HISTORY];
  logic [SIGNATURE-1:0] signature[CHAINS];
  logic [SIGNATURE-1:0] window[CHAINS];
  int length[CHAINS];
  int state[CHAINS];
  string verdict[CHAINS];

  localparam int SEARCHING = 0;
  localparam int COMPARING = 1;
  localparam int DONE = 2;

  function automatic string stuck_value(logic [SIGNATURE-1:0] value);
    if (value === '0) return "stuck at 0";
    if (value === '1) return "stuck at 1";
    if ($isunknown(value)) return "unknown";
    return "toggling";
  endfunction

  initial begin
    logic [31:0] random;
    int open;
    int cycle;
    int position;

    for (int chain = 0; chain < CHAINS; chain++) begin
      random = 32'h9e37_79b9 ^ (chain * 32'h0101_0101 + 1);
      for (int index = 0; index < HISTORY; index++) begin
        random ^= random << 13;
        random ^= random >> 17;
        random ^= random << 5;
        pattern[chain][index] = random[0];
      end
      for (int index = 0; index < SIGNATURE; index++) begin
        signature[chain][SIGNATURE - 1 - index] = pattern[chain][index];
      end
      window[chain] = 'x;
      state[chain] = SEARCHING;
    end

    // Shift
    // The inputs change with the falling edge and the outputs are read just before the rising
    // edge, so a chain of n flops gives out[k] = in[k - n].
    open = CHAINS;
    cycle = 0;
    while (open > 0) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = pattern[chain][cycle];
      end
      #(PERIOD_NS / 2 - 1.0);

      for (int chain = 0; chain < CHAINS; chain++) begin
        window[chain] = {window[chain][SIGNATURE-2:0], scan_out[chain]};
        case (state[chain])
          SEARCHING: begin
            if (window[chain] === signature[chain]) begin
              length[chain] = cycle - (SIGNATURE - 1);
              state[chain] = COMPARING;
            end else if (cycle >= BOUND + SIGNATURE) begin
              verdict[chain] = $sformatf("MISS no pattern after %0d clocks, output %s", cycle + 1,
                                         stuck_value(window[chain]));
              state[chain] = DONE;
              open--;
            end
          end
          COMPARING: begin
            position = cycle - length[chain];
            if (scan_out[chain] !== pattern[chain][position]) begin
              verdict[chain] = $sformatf("MISS %0d flops, then bit %0d of the pattern arrives as %b",
                                         length[chain], position, scan_out[chain]);
              state[chain] = DONE;
              open--;
            end else if (position >= length[chain] + SIGNATURE) begin
              verdict[chain] = $sformatf("ok %0d flops, %0d pattern bits unchanged", length[chain],
                                         position + 1);
              state[chain] = DONE;
              open--;
            end
          end
          default: ;
        endcase
      end

      #1.0 clk = 1'b1;
      #(PERIOD_NS / 2) clk = 1'b0;
      cycle++;
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("result chain_%0d %s", chain, verdict[chain]);
    end
    $display("finished %0d results", CHAINS);
    $finish;
  end

endmodule
