// ---------------------------------------------------------------------------
// cell_check_bad.v : netlist with two cells off the approved list
// ---------------------------------------------------------------------------
module cell_check_bad (
  input  wire a,
  input  wire b,
  input  wire c,
  output wire x,
  output wire sum,
  output wire carry
);

  wire buffered;

  sky130_fd_sc_hd__buf_12 u_strong_buffer (
    .A (a),
    .X (buffered)
  );

  sky130_fd_sc_hd__fa_1 u_full_adder (
    .A    (buffered),
    .B    (b),
    .CIN  (c),
    .SUM  (sum),
    .COUT (carry)
  );

  sky130_fd_sc_hd__buf_8 u_allowed_buffer (
    .A (buffered),
    .X (x)
  );

endmodule
