// ---------------------------------------------------------------------------
// maps_sram_512x32.sv : 512x32 two-port SRAM macro wrapper
// ---------------------------------------------------------------------------
module maps_sram_512x32 (
  input  logic        clk,

  // port 0, read-write
  input  logic        p0_enable,
  input  logic        p0_write,
  input  logic [3:0]  p0_byte_mask,
  input  logic [8:0]  p0_address,
  input  logic [31:0] p0_write_data,
  output logic [31:0] p0_read_data,

  // port 1, read only
  input  logic        p1_enable,
  input  logic [8:0]  p1_address,
  output logic [31:0] p1_read_data
);

  // Read data is valid from after the falling edge that follows the
  // address edge until the next rising edge, so it must be captured at
  // the next rising edge.
  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
    .clk0   (clk),
    .csb0   (~p0_enable),
    .web0   (~p0_write),
    .wmask0 (p0_byte_mask),
    .addr0  (p0_address),
    .din0   (p0_write_data),
    .dout0  (p0_read_data),
    .clk1   (clk),
    .csb1   (~p1_enable),
    .addr1  (p1_address),
    .dout1  (p1_read_data)
  );

endmodule
