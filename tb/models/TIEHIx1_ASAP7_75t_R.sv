// ----------------------------------------------------------------------------
// TIEHIx1_ASAP7_75t_R.sv  Model of the kit tie-high cell
// ----------------------------------------------------------------------------
module TIEHIx1_ASAP7_75t_R (
  output logic H
);

  assign H = 1'b1;

endmodule
