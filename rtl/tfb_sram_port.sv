// One SRAM with its write-data, read-data and playback staging registers
module tfb_sram_port (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         select,
  input  logic         write,
  input  logic [8:0]   address,
  input  logic         write_load,
  input  logic [1:0]   write_lane,
  input  logic [95:0]  lane_cells,
  input  logic [31:0]  port_data,
  input  logic         read_load,
  input  logic [1:0]   stage_load,
  output logic [31:0]  read_data,
  output logic [31:0]  stage_0,
  output logic [31:0]  stage_1
);

  logic [31:0] write_data;
  logic [31:0] macro_data;
  logic        write_clk;
  logic        read_clk;
  logic        stage_0_clk;
  logic        stage_1_clk;

  // Write data, lanes 3m to 3m+2 or the register port
  tfb_clock_gate u_write_gate (
    .clk        (clk),
    .enable     (write_load),
    .test_enable(scan_en),
    .gated_clk  (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_data <= (write_lane == 2'd3) ? port_data : lane_cells[write_lane*32 +: 32];
  end

  tfb_sram_512x32 u_sram (
    .clk       (clk),
    .select    (select),
    .write     (write),
    .address   (address),
    .write_data(write_data),
    .read_data (macro_data)
  );

  // Read data leaves the macro after the falling edge and is taken at the next rising edge.
  tfb_clock_gate u_read_gate (
    .clk        (clk),
    .enable     (read_load),
    .test_enable(scan_en),
    .gated_clk  (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_data <= macro_data;
  end

  // Playback staging of rows 0 and 1
  tfb_clock_gate u_stage_0_gate (
    .clk        (clk),
    .enable     (stage_load[0]),
    .test_enable(scan_en),
    .gated_clk  (stage_0_clk)
  );

  tfb_clock_gate u_stage_1_gate (
    .clk        (clk),
    .enable     (stage_load[1]),
    .test_enable(scan_en),
    .gated_clk  (stage_1_clk)
  );

  always_ff @(posedge stage_0_clk) begin
    stage_0 <= read_data;
  end

  always_ff @(posedge stage_1_clk) begin
    stage_1 <= read_data;
  end

endmodule
