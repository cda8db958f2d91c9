// ----------------------------------------------------------------------------
// HB1xp67_ASAP7_75t_R.sv  Model of the kit hold buffer
// ----------------------------------------------------------------------------
module HB1xp67_ASAP7_75t_R (
  output logic Y,
  input  logic A
);

  assign Y = A;

endmodule
