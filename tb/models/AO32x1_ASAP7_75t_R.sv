// ----------------------------------------------------------------------------
// AO32x1_ASAP7_75t_R.sv  Model of the kit three-two AND-OR gate
// ----------------------------------------------------------------------------
module AO32x1_ASAP7_75t_R (
  output logic Y,
  input  logic A1,
  input  logic A2,
  input  logic A3,
  input  logic B1,
  input  logic B2
);

  assign Y = (A1 & A2 & A3) | (B1 & B2);

endmodule
