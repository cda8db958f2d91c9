// ----------------------------------------------------------------------------
// cell_tie_bit.sv  Constant bit from a kept tie cell
// ----------------------------------------------------------------------------
module cell_tie_bit #(
  parameter bit VALUE = 1'b0
) (
  output logic tie
);

  // Both ties stand side by side, so that a metal-only change can move the
  // bit to the other value.
  (* keep *) logic tie_high;
  (* keep *) logic tie_low;

  (* keep *) TIEHIx1_ASAP7_75t_R u_tie_hi (.H (tie_high));
  (* keep *) TIELOx1_ASAP7_75t_R u_tie_lo (.L (tie_low));

  assign tie = VALUE ? tie_high : tie_low;

endmodule
