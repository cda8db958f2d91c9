// ----------------------------------------------------------------------------
// AO21x1_ASAP7_75t_R.sv  Model of the kit two-one AND-OR gate
// ----------------------------------------------------------------------------
module AO21x1_ASAP7_75t_R (
  output logic Y,
  input  logic A1,
  input  logic A2,
  input  logic B
);

  assign Y = (A1 & A2) | B;

endmodule
