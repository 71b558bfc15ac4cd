// Outputs of the top after reset, in four states from an unknown start
`timescale 1ns / 1ps

module tfb_four_state_tb;

  localparam real CLK_PERIOD_NS = 8.316;
  localparam real SC_PERIOD_NS = 100.0;
  localparam real RESET_NS = 300.0;
  localparam real AFTER_NS = 4 * SC_PERIOD_NS;
  localparam int OUTPUTS = 5;
  localparam int WIDEST = 288;

  // Ports
  logic clk = 1'b0;
  logic sc_clk = 1'b0;
  logic rst_n = 1'b1;
  logic sc_rst_n = 1'b1;
  logic [287:0] lane_data = '0;
  logic [287:0] link_data;
  logic reg_req = 1'b0;
  logic reg_write = 1'b0;
  logic [11:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic reg_ack;
  logic reg_error;
  logic [31:0] reg_rdata;
  logic [23:0] scan_in = '0;
  logic [23:0] scan_out;

  tfb_top dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .sc_clk       (sc_clk),
    .sc_rst_n     (sc_rst_n),
    .lane_data    (lane_data),
    .link_data    (link_data),
    .reg_req      (reg_req),
    .reg_write    (reg_write),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_error    (reg_error),
    .reg_rdata    (reg_rdata),
    .fast_capture (1'b0),
    .fast_playback(1'b0),
    .fast_realign (1'b0),
    .scan_en      (1'b0),
    .test_mode    (1'b0),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // The clocks start once both resets are asserted, at phases that no reset edge meets.
  initial begin
    #1.3;
    forever #(CLK_PERIOD_NS / 2) clk = ~clk;
  end

  initial begin
    #2.9;
    forever #(SC_PERIOD_NS / 2) sc_clk = ~sc_clk;
  end

  // Output samples
  string names[OUTPUTS] = '{"reg_ack", "reg_error", "reg_rdata", "link_data", "scan_out"};
  int widths[OUTPUTS] = '{1, 1, 32, 288, 24};
  int samples = 0;
  int unknown_samples[OUTPUTS];
  realtime first_time[OUTPUTS];
  int first_bit[OUTPUTS];
  int first_count[OUTPUTS];
  realtime release_time;
  bit sampling = 1'b0;

  function automatic logic [WIDEST-1:0] output_value(int index);
    case (index)
      0: return WIDEST'(reg_ack);
      1: return WIDEST'(reg_error);
      2: return WIDEST'(reg_rdata);
      3: return WIDEST'(link_data);
      default: return WIDEST'(scan_out);
    endcase
  endfunction

  task automatic sample();
    logic [WIDEST-1:0] value;
    int count;
    int lowest;
    samples++;
    for (int index = 0; index < OUTPUTS; index++) begin
      value = output_value(index);
      count = 0;
      lowest = -1;
      for (int bit_index = widths[index] - 1; bit_index >= 0; bit_index--) begin
        if ($isunknown(value[bit_index])) begin
          count++;
          lowest = bit_index;
        end
      end
      if (count > 0) begin
        if (unknown_samples[index] == 0) begin
          first_time[index] = $realtime;
          first_bit[index] = lowest;
          first_count[index] = count;
        end
        unknown_samples[index]++;
      end
    end
  endtask

  always @(negedge clk) if (sampling) sample();
  always @(negedge sc_clk) if (sampling) sample();

  // Unknown start
  // Registers must start unknown, or a missing reset could not show.
  initial begin
    int count;
    #0.2;
    count = 0;
    for (int index = 0; index < OUTPUTS; index++) begin
      for (int bit_index = 0; bit_index < widths[index]; bit_index++) begin
        count += $isunknown(output_value(index)[bit_index]);
      end
    end
    if (count > 0) begin
      $display("result start ok %0d output bits unknown before reset", count);
    end else begin
      $display("result start MISS every output is known before reset, so the run is not in four states");
    end
  end

  // Resets from an unknown state
  // Both resets are asserted before the first clock edge, because the handshake assertions would
  // fail on the unknown state of a design that runs before reset. They are held for the minimum of
  // the specification and released together. Sampling starts at the end of that minimum, just
  // before the release.
  initial begin
    #0.5;
    rst_n = 1'b0;
    sc_rst_n = 1'b0;
    #(RESET_NS - 0.5);
    sampling = 1'b1;
    sample();
    #0.5;
    rst_n = 1'b1;
    sc_rst_n = 1'b1;
    release_time = $realtime;
    #0.1;
    sample();
    #(AFTER_NS);
    sampling = 1'b0;

    for (int index = 0; index < OUTPUTS; index++) begin
      if (unknown_samples[index] == 0) begin
        $display("result %s ok known in %0d samples", names[index], samples);
      end else begin
        $display("result %s MISS unknown at %.3f ns with release at %.3f ns, %0d of %0d bits (lowest %0d), in %0d of %0d samples",
                 names[index], first_time[index], release_time, first_count[index], widths[index],
                 first_bit[index], unknown_samples[index], samples);
      end
    end
    $display("finished %0d results", OUTPUTS);
    $finish;
  end

endmodule
