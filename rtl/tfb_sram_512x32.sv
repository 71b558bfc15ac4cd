// 512 x 32 single-port wrapper around the kit's 1rw1r SRAM, port 1 unused
module tfb_sram_512x32 (
  input  logic        clk,
  input  logic        select,
  input  logic        write,
  input  logic [8:0]  address,
  input  logic [31:0] write_data,
  output logic [31:0] read_data
);

  logic [31:0] unused_read_data;

  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
    .clk0  (clk),
    .csb0  (~select),
    .web0  (~write),
    .wmask0(4'hF),
    .addr0 (address),
    .din0  (write_data),
    .dout0 (read_data),
    .clk1  (1'b0),
    .csb1  (1'b1),
    .addr1 (9'd0),
    .dout1 (unused_read_data)
  );

endmodule
