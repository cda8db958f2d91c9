// ----------------------------------------------------------------------------
// NOR2xp33_ASAP7_75t_R.sv  Model of the kit two-input NOR gate
// ----------------------------------------------------------------------------
module NOR2xp33_ASAP7_75t_R (
  output logic Y,
  input  logic A,
  input  logic B
);

  assign Y = ~(A | B);

endmodule
