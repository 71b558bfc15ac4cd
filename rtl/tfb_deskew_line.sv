// Deskew line of one lane.
// Each frame is written into the next of nine entries, and the output register reads one entry at
// every crossing strobe through its own read pointer. While armed, the first marker frame records
// its entry, and deskew_set moves the read pointer to that entry plus DESKEW_SET_CROSSINGS, which
// lines every lane up on the same crossing.
module tfb_deskew_line
  import tfb_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic                        write_enable,
  input  logic [8*CELLS_PER_LANE:0]   write_data,
  input  logic                        lane_enable,
  input  logic                        arm,
  input  logic                        set,
  input  logic                        strobe,
  output logic [8*CELLS_PER_LANE-1:0] cell_data,
  output logic                        cell_marker,
  output logic                        marker_seen
);

  localparam int ENTRY_BITS = 8 * CELLS_PER_LANE + 1;
  localparam int POINTER_BITS = $clog2(DESKEW_ENTRIES);
  localparam int LAST_ENTRY = DESKEW_ENTRIES - 1;
  localparam int START_WRAP = DESKEW_ENTRIES - DESKEW_SET_CROSSINGS;

  logic [DESKEW_ENTRIES-1:0][ENTRY_BITS-1:0] entry;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS-1:0] marker_entry;
  logic [POINTER_BITS-1:0] read_start;
  logic                    record;

  function automatic logic [POINTER_BITS-1:0] advance(input logic [POINTER_BITS-1:0] pointer);
    return (pointer == POINTER_BITS'(LAST_ENTRY)) ? '0 : pointer + 1'b1;
  endfunction

  // Entries (E3), each clocked only when written
  for (genvar index = 0; index < DESKEW_ENTRIES; index++) begin : g_entry
    logic entry_clk;
    logic [ENTRY_BITS-1:0] data;

    tfb_clock_gate u_gate (
      .clk        (clk),
      .enable     (write_enable && write_pointer == POINTER_BITS'(index)),
      .test_enable(scan_en),
      .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data <= write_data;
    end

    assign entry[index] = data;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
    end else if (write_enable) begin
      write_pointer <= advance(write_pointer);
    end
  end

  // Marker recording
  assign record = arm && lane_enable && write_enable && write_data[ENTRY_BITS-1] && !marker_seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      marker_seen <= 1'b0;
      marker_entry <= '0;
    end else if (!arm) begin
      marker_seen <= 1'b0;
    end else if (record) begin
      marker_seen <= 1'b1;
      marker_entry <= write_pointer;
    end
  end

  // Read pointer
  // A set that meets a strobe still lets that strobe read through the old pointer.
  assign read_start = (marker_entry >= POINTER_BITS'(START_WRAP))
                      ? marker_entry - POINTER_BITS'(START_WRAP)
                      : marker_entry + POINTER_BITS'(DESKEW_SET_CROSSINGS);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pointer <= '0;
    end else if (set) begin
      read_pointer <= read_start;
    end else if (strobe) begin
      read_pointer <= advance(read_pointer);
    end
  end

  // Output register (E4), clocked only at the crossing strobe
  // No reset: the line fills with zero frames within a few crossings of reset, before any use.
  logic output_clk;

  tfb_clock_gate u_output_gate (
    .clk        (clk),
    .enable     (strobe),
    .test_enable(scan_en),
    .gated_clk  (output_clk)
  );

  always_ff @(posedge output_clk) begin
    {cell_marker, cell_data} <= lane_enable ? entry[read_pointer] : '0;
  end

endmodule
