// ----------------------------------------------------------------------------
// TIELOx1_ASAP7_75t_R.sv  Model of the kit tie-low cell
// ----------------------------------------------------------------------------
module TIELOx1_ASAP7_75t_R (
  output logic L
);

  assign L = 1'b0;

endmodule
