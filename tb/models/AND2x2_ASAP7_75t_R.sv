// ----------------------------------------------------------------------------
// AND2x2_ASAP7_75t_R.sv  Model of the kit two-input AND gate
// ----------------------------------------------------------------------------
module AND2x2_ASAP7_75t_R (
  output logic Y,
  input  logic A,
  input  logic B
);

  assign Y = A & B;

endmodule
