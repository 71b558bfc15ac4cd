// One SRAM with its write-data and read-data registers
module tfb_sram_port (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         select,
  input  logic         write,
  input  logic [8:0]   address,
  input  logic         write_load,
  input  logic [31:0]  lane_word,
  input  logic         read_load,
  output logic [31:0]  read_data
);

  logic [31:0] write_data;
  logic [31:0] macro_data;
  logic        write_clk;
  logic        read_clk;

  // Write data, carried from the lane word beside the source register
  tfb_clock_gate u_write_gate (
    .clk        (clk),
    .enable     (write_load),
    .test_enable(scan_en),
    .gated_clk  (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_data <= lane_word;
  end

  // Macro clock, in selected clocks only
  // The macro's Liberty charges its clock power on every edge, selected or not, and an edge
  // without select does nothing, so the gate saves that power and changes no access.
  logic macro_clk;

  tfb_clock_gate u_macro_gate (
    .clk        (clk),
    .enable     (select),
    .test_enable(scan_en),
    .gated_clk  (macro_clk)
  );

  tfb_sram_512x32 u_sram (
    .clk       (macro_clk),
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

endmodule
