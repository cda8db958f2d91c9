// ----------------------------------------------------------------------------
// cell_clock_mux.sv  Synthesis view of the scan clock multiplexer
// ----------------------------------------------------------------------------
// gatesyn gates no register with a synchronous reset whose clock passes a
// cell with more than one input, so synthesis reads the multiplexer as one
// buffer from clk0. expand_views.py puts the multiplexer's own cells back in
// the netlist. In function mode (scan_mode low) the two are equal.
module cell_clock_mux (
  input  logic clk0,
  input  logic clk1,
  input  logic select,
  output logic clk_out
);

  BUFx2_ASAP7_75t_R u_view (
    .A (clk0),
    .Y (clk_out)
  );

endmodule
