// ----------------------------------------------------------------------------
// NAND2xp33_ASAP7_75t_R.sv  Model of the kit two-input NAND gate
// ----------------------------------------------------------------------------
module NAND2xp33_ASAP7_75t_R (
  output logic Y,
  input  logic A,
  input  logic B
);

  assign Y = ~(A & B);

endmodule
