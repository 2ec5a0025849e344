// ---------------------------------------------------------------------------
// maps_clock_mux.sv : static clock select for test mode
// ---------------------------------------------------------------------------
module maps_clock_mux (
  input  logic clk0,
  input  logic clk1,
  input  logic select,
  output logic clk_out
);

  // The select is static in each mode, so a plain mux cell is glitch-free.
  sky130_fd_sc_hd__mux2_4 u_mux (
    .A0 (clk0),
    .A1 (clk1),
    .S  (select),
    .X  (clk_out)
  );

endmodule
