// ----------------------------------------------------------------------------
// BUFx2_ASAP7_75t_R.sv  Model of the kit buffer
// ----------------------------------------------------------------------------
module BUFx2_ASAP7_75t_R (
  output logic Y,
  input  logic A
);

  assign Y = A;

endmodule
