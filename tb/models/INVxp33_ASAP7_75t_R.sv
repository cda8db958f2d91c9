// ----------------------------------------------------------------------------
// INVxp33_ASAP7_75t_R.sv  Model of the kit small inverter
// ----------------------------------------------------------------------------
module INVxp33_ASAP7_75t_R (
  output logic Y,
  input  logic A
);

  assign Y = ~A;

endmodule
