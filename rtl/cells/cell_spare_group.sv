// ----------------------------------------------------------------------------
// cell_spare_group.sv  Spare cells for metal-only fixes
// ----------------------------------------------------------------------------
module cell_spare_group (
  input  logic clk_a,
  input  logic clk_b
);

  // Group ties
  // Every spare input is held by the group's own tie, so that a later fix
  // moves one pin off it without touching a supply rail.
  (* keep *) logic tie_high;
  (* keep *) logic tie_low;

  (* keep *) TIEHIx1_ASAP7_75t_R u_tie_hi (.H (tie_high));
  (* keep *) TIELOx1_ASAP7_75t_R u_tie_lo (.L (tie_low));

  // Flip-flops
  (* keep *) DFFHQNx1_ASAP7_75t_R u_flop_a (.CLK (clk_a), .D (tie_low), .QN ());
  (* keep *) DFFHQNx1_ASAP7_75t_R u_flop_b (.CLK (clk_b), .D (tie_low), .QN ());

  // Inverters and buffers
  (* keep *) INVxp33_ASAP7_75t_R u_inv_0 (.A (tie_low), .Y ());
  (* keep *) INVxp33_ASAP7_75t_R u_inv_1 (.A (tie_low), .Y ());
  (* keep *) INVxp33_ASAP7_75t_R u_inv_2 (.A (tie_low), .Y ());
  (* keep *) BUFx2_ASAP7_75t_R   u_buf_0 (.A (tie_low), .Y ());
  (* keep *) BUFx2_ASAP7_75t_R   u_buf_1 (.A (tie_low), .Y ());
  (* keep *) HB1xp67_ASAP7_75t_R u_hold_0 (.A (tie_low), .Y ());
  (* keep *) HB1xp67_ASAP7_75t_R u_hold_1 (.A (tie_low), .Y ());

  // Two-input gates
  (* keep *) NAND2xp33_ASAP7_75t_R u_nand2_0 (.A (tie_low), .B (tie_low), .Y ());
  (* keep *) NAND2xp33_ASAP7_75t_R u_nand2_1 (.A (tie_low), .B (tie_low), .Y ());
  (* keep *) NAND2xp33_ASAP7_75t_R u_nand2_2 (.A (tie_low), .B (tie_low), .Y ());
  (* keep *) NOR2xp33_ASAP7_75t_R  u_nor2_0 (.A (tie_low), .B (tie_low), .Y ());
  (* keep *) NOR2xp33_ASAP7_75t_R  u_nor2_1 (.A (tie_low), .B (tie_low), .Y ());
  (* keep *) NOR2xp33_ASAP7_75t_R  u_nor2_2 (.A (tie_low), .B (tie_low), .Y ());
  (* keep *) AND2x2_ASAP7_75t_R    u_and2_0 (.A (tie_low), .B (tie_low), .Y ());
  (* keep *) AND2x2_ASAP7_75t_R    u_and2_1 (.A (tie_low), .B (tie_low), .Y ());
  (* keep *) OR2x2_ASAP7_75t_R     u_or2_0 (.A (tie_low), .B (tie_low), .Y ());
  (* keep *) OR2x2_ASAP7_75t_R     u_or2_1 (.A (tie_low), .B (tie_low), .Y ());

  // Complex gates
  (* keep *) AOI22xp33_ASAP7_75t_R u_aoi22_0 (.A1 (tie_low), .A2 (tie_low), .B1 (tie_low), .B2 (tie_low), .Y ());
  (* keep *) OAI22xp33_ASAP7_75t_R u_oai22_0 (.A1 (tie_low), .A2 (tie_low), .B1 (tie_low), .B2 (tie_low), .Y ());
  (* keep *) AOI22xp33_ASAP7_75t_R u_aoi22_1 (.A1 (tie_low), .A2 (tie_low), .B1 (tie_low), .B2 (tie_low), .Y ());
  (* keep *) OAI22xp33_ASAP7_75t_R u_oai22_1 (.A1 (tie_low), .A2 (tie_low), .B1 (tie_low), .B2 (tie_low), .Y ());
  (* keep *) AO21x1_ASAP7_75t_R    u_ao21_0 (.A1 (tie_low), .A2 (tie_low), .B (tie_low), .Y ());
  (* keep *) AO21x1_ASAP7_75t_R    u_ao21_1 (.A1 (tie_low), .A2 (tie_low), .B (tie_low), .Y ());
  (* keep *) OA21x2_ASAP7_75t_R    u_oa21_0 (.A1 (tie_low), .A2 (tie_low), .B (tie_low), .Y ());
  (* keep *) OA22x2_ASAP7_75t_R    u_oa22_0 (.A1 (tie_low), .A2 (tie_low), .B1 (tie_low), .B2 (tie_low), .Y ());
  (* keep *) AO32x1_ASAP7_75t_R    u_ao32_0 (.A1 (tie_low), .A2 (tie_low), .A3 (tie_low), .B1 (tie_low), .B2 (tie_low), .Y ());
  (* keep *) XOR2xp5_ASAP7_75t_R   u_xor2_0 (.A (tie_low), .B (tie_low), .Y ());

endmodule
