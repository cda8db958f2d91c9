// ----------------------------------------------------------------------------
// XOR2xp5_ASAP7_75t_R.sv  Model of the kit two-input XOR gate
// ----------------------------------------------------------------------------
module XOR2xp5_ASAP7_75t_R (
  output logic Y,
  input  logic A,
  input  logic B
);

  assign Y = A ^ B;

endmodule
